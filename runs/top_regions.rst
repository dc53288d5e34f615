Top: the key fence's bypass, the repairs' cells in their regions and denser M9 bands (top-29)
=============================================================================================

Top-29 is the top built from synthesis on the RTL of commit 534c724, by the
flow of commit 9265b70 on partition-14's views. Its scratch build, top-29s,
ran the flow of commit 0225fa8 on views from a placed partition. It carries
three changes against top-27.

Key fence
---------

With both verdict outputs held low through a loss of power-good, a new key
written in OFF and a power-up, the hash stage's two pairs had been hashed
with the old key and went to the new session's table as soon as
``bypass_enable`` fell. The bench's new phase of run ``power`` (key change)
holds eight SYNs so, powers up on a new key and sends each again. At commit
9dbc0e8 it failed on every round::

    ERROR 132949.740 ns: key change, round 0: held SYN 9b80 and its retransmission 9b8e both answered INSERT in one session
    key change, round 0: ... 8 held, 8 answered INSERT and 0 BYPASS, retransmissions 4 ACCEPT and 4 INSERT
    BENCH FAIL (24 errors)

The hash stage now brings out ``key_pending`` and dispatch treats it as
``bypass_enable`` (commit 534c724). On that RTL each round reads
``8 held, 4 answered INSERT and 4 BYPASS, retransmissions 4 ACCEPT and 4
INSERT``, and run ``power`` passes on seeds 1 to 20. The four that get
INSERT again are the pairs that had been bypassed, as the state table
gives for a SYN of a connection that the table does not hold.

Regions
-------

The floorplan gives five units a region (eviction merge, control, verdict
merge and the two copies of the lane registers) and makes the region's
cells its group's members. A scratch placement of the top on the RTL of
commit 534c724 (global placement on 2 threads, detailed placement on 4,
with the partition's views from its detailed placement, since the final
views did not yet exist, and a trial grid) counted the cells of no group
that lay inside each region:

=========== ======= ======================== =========================
Region      Members After global placement   After detailed placement
=========== ======= ======================== =========================
evict       5,416   191                      0
control     2,208   133                      0
verdict     14,055  475                      0
lane_west   296     151                      0
lane_east   296     141                      0
=========== ======= ======================== =========================

The legalizer keeps every cell of no group out of every region (maximum
displacement 80.5 um). The placement's buffers for the lane registers, the
detailed placement's repair buffers, the clock tree's buffers and the
repairs' hold buffers are all of no group, so those that the tools put
beside a region's registers ended outside it. That fits top-27's worst
path: two hold buffers of its last repair in front of the verdict merge's
entry registers drove 4.8 fF in 149.7 ps routed against 1.1 fF and 89.0 ps
estimated.

From commit 649b7cb every legalization of the top (its own detailed
placement script, the clock tree, the global-route repair, the repair and
the last repair) is preceded by ``join_unit_regions``
(``flow/conntrack_top/regions.tcl``), which adds a placed cell of no group
to the region that holds its centre. A legal cell of no group never lies
in a region, so only cells placed since the last legalization join. On the
same scratch placement:

======================= =========== =========== ==============
Detailed placement      WNS         TNS         Cells joining
======================= =========== =========== ==============
library script          -16.7 ps    -53.4 ps
top's script, joined    +2.1 ps     0           1,183
======================= =========== =========== ==============

The scratch clock tree stage then joined 1,462 cells. Its timing rests on
the partition's views from a placed database and is not compared.

M9 bands
--------

pdngen drops every other strap of a band drawn one strap to a stripe at gaps
under 3 um (scratch floorplans at gaps of 1.1, 1.5 and 2 um), so each
partition column's band had 2 um straps 3 um apart. Drawn as one stripe of
several straps, the band keeps every strap at a 3.1 um pitch (commit
0225fa8). The static-drop estimate (``scripts/top_ir_estimate.py
--lumped``, the partitions drawn as sign-off draws them, on floorplans
with the same views) gives:

====================================== ========= =========
Floorplan                              VDD_TRK   VSS
====================================== ========= =========
bands 3 um apart (top-27's grid)       1.99%     2.48%
bands 1.1 um apart                     1.82%     2.25%
the same, M9, V8, V9 at no resistance  not run   1.39%
the same, M8 at no resistance          not run   0.80%
the same, V6, M7, V7 at no resistance  not run   1.76%
====================================== ========= =========

The first row matches top-27's sign-off. The last three rows set the named
layers' resistance to 1 milliohm in a copy of the estimate's script. With
M8 at no resistance VSS meets the share. Sign-off draws each partition's
current at the centres of its M6 pins, all on the partition's centre
column, and the nearest pad of each net lies 15 to 35 um to the side. M9
runs only north and south, so the current crosses to the pad's column on
the M8 straps, 2 um of each net in every 6 um. That crossing, not the M9
bands, carries most of the drop, so denser bands alone do not meet the
1.6% share.

Dense M7 and M9 rungs
---------------------

Two changes to the grid over the partitions followed from that finding
(commit 9265b70). M9 rungs, 2 um tall and 6 um apart, now cross each band
from its east strap to its west one, so that the band carries current
sideways from the strap under the bump. M7 over the partitions went from a
pair of straps every 5.4 um to one every 1.28 um (0.544 um wide, 0.096 um
apart), so that the current spreads along the centre column before it
crosses. Scratch floorplans of top-29s at this commit, with the same views and
the same estimate, give:

==================================== ========= =========
Floorplan                            VDD_TRK   VSS
==================================== ========= =========
bands 1.1 um apart (as above)        1.82%     2.25%
M7 at 1.28 um                        not run   1.61%
rungs 6 um apart                     not run   1.64%
both (commit 9265b70)                1.17%     1.18%
==================================== ========= =========

Each change alone leaves VSS at about the share. Together they meet it with
0.4 points to spare on both nets. The worst points are partition 4's centre
on VDD_TRK (8.21 mV) and partition 1's on VSS (8.26 mV). The rungs keep every
M9 shape 2 um wide (the kit's M9.W.5 rule, shrunk by 1 um twice, leaves
nothing of a test cross of two 2 um straps or of a band with rungs 4 um
apart), and the holes are 1.1 um wide against 1 um of spacing. Not checked:
the DRC deck and the router on a layout with this grid, and the dense M7's
effect on the top's routing over the partitions, which top-29 will show.

Checks on the scratch build
---------------------------

The scratch build (top-29s) took its clock tree stage and global route on
the flow of commit 649b7cb; the global-route repair joined 9 cells. Its
timing rests on the partition's views from a placed database and is not
compared. Its netlists served the checks that need no final layout:

- ``signoff run --only size`` on the synthesized netlist, which the main
  build's synthesis gave byte for byte: 39,592 logic cells, buffers and
  ties aside (top-27: 39,676), against 42,000.
- ``make scan-shift SCAN_LEVELS=top`` on the global-route database: 13,780
  top flops and the eight partition chains, each of 4,699 flops by the
  partition's model, ``SCAN-SHIFT PASS`` in 3 min 36 s.
- ``make power-sequence-netlist`` on the global-route netlist with the
  partition's synthesized netlist in all eight placements, in 6 min 16 s::

      accepted 3631, verdicts 3631 (BYPASS 1918, off 1109, table while on 1671), evictions 0, alarms pending ff
      unknown samples: core outputs 0, AHB outputs 0; clamp samples in error 0
      POWER-SEQUENCE PASS

Neither simulation has run on a final netlist of this RTL.

Top-29
------

Top-29 is the flow at commit 9265b70 on the RTL of commit 534c724, with
partition-14's final views (``runs/partition_route.rst``). Its placement,
clock tree and global route ran on 4 threads in 46 min, beside partition-14's
sign-off run. The regions took
1,193 cells at detailed placement, 1,487 at the clock tree's repair and 20
at the global route's.

================ ============= ============ ============= ============
Stage            Top-27 setup  Top-27 hold  Top-29 setup  Top-29 hold
================ ============= ============ ============= ============
detailed place   not recorded  none         -7.2 ps       none
clock tree       -116.9 ps     -94.1 ps     -104.1 ps     -88.1 ps
global route     -104.1 ps     -85.9 ps     -67.0 ps      -70.4 ps
================ ============= ============ ============= ============

The global route ended without overflow, with 60,669 cells and 8.2% SLVT.
The grid over the partitions took M7 from 4,764,822 to 4,712,435 tracks
against top-29s' floorplan, so the dense straps cost the router little.
The worst setup path at the global route is the OR tree that gathers the
eviction stages' empty flags into ``evict_empty`` across the row (-67.0 ps),
then the ingress buffer's spare valid flag to the hash stage (-58.6 ps).

The first detailed route ran on 4 threads in place of 14, since the chain
gave ``FLOW_THREADS=4`` on make's command line, which overrode the route's
own thread count. It was 30% into its first iteration after an hour and was
stopped. Commit adf91ff makes the route's count an override. The second
start, on 14 threads, began at 04:04 beside a CI run.

Its vias make the grid heavy for the router: the router's region query
held 12.2 million V7 cuts, 4.1 million V8 and 2.1 million V6 (top-29's route
log).

The second start cut the markers to 27,561 after its first iteration
(52 min, beside a CI run; top-27: 24,783), 3,589 after its third, 461
after its fourth and 225 after its sixth, 2 h 40 min after it began. It
was stopped there at the end of a working session.

A third start from the same global route (07:44, 14 threads, nothing else
running in its first hour) repeated the counts step for step: 27,561
markers after its first iteration, again 52 min, 3,589 after its third and
173 after its eighth. So the first iteration's time is the router's own on
this grid, not the load beside it.

The grid under the flow's DRC deck
----------------------------------

Before the repairs, the grid of commit 9265b70 went through the flow's
KLayout deck (the one that sign-off runs on ASAP7) on clips of a GDS
streamed from top-29's global-route database by ``flow/lib/gds.py``, with
partition-14's GDS in its eight places. The database has no signal wires
and no fill, so markers on the lower layers and at the clips' edges say
nothing; markers more than 0.6 um inside a clip were read.

========================================= ============================================
Clip (um)                                 Markers more than 0.6 um inside the clip
========================================= ============================================
x 100 to 120, full height, all layers     none on V5 to V9 or M6 to M9
x 192 to 222, full height, all layers     none on V5 to V9 or M6 to M9
x 1,596 to 1,620, full height, all layers M9.S.8 at x = 1,615.896, y = 49.08
x 0 to 420, M5 to M9 and V5 to V9 only    M5.S.5 (190), all on partition-14's own
                                          wires
x 1,400 to 1,620, M5 to M9 and V5 to V9   M9.S.8 at x = 1,615.896, y = 49.08
========================================= ============================================

The M9.S.8 marker is the east channel's VDD strap 0.52 um from a VSS
strap, which the final stage moves by the shortfall (``flow/lib/
strap_spacing.tcl``). The M5.S.5 markers (parallel run on adjacent tracks)
lie on wires of the partition's own GDS, whose sign-off run passed its DRC
item; the clip over partition 7 shows none of them, which this probe does
not explain. The dense M7, its V6 and V7 cuts and the M9 rungs raised no
marker in these clips. This is a probe on about a third of the die, not the
sign-off's DRC item.

Changes for top-29's last repair and final stage
------------------------------------------------

Both run after this route, so top-29 takes them (commits 77a7abe and
1fe80d8):

- The last repair's own step legalizes the cells that its hold repair
  added, times them again on their legal places, takes out each new buffer
  whose output lies within 40 ps of setup, and repairs hold again with
  ``-setup_margin 40``. The buffers come out in the database, since
  ``remove_buffers`` cannot merge two nets' global routes under incremental
  routing (GRT-0703 in the first trial). On a scratch session of
  partition-14's repaired database, with a 40 ps hold margin to force new
  buffers, it took out 11 of 12 (setup from -9.6 to +34.0 ps on their legal
  places), and hold repair at 10 ps then found no miss. The incremental
  global route after it failed on congestion with the step and without it
  (GRT-0116 in both sessions), which comes from the forced margin.
- The final stage extracts the routed layout and swaps each cell on a path
  that misses setup at the slow corner to the SLVT master of the same
  footprint, so places and wires stay; a swap that leaves its output under
  5 ps of hold at the fast corner is taken back. On a scratch session of
  partition-14's final database with a 10 ps target it swapped 16 cells and
  took setup from +6.4 ps to +10.2 ps, hold unchanged.

Top-29's detailed route
-----------------------

The third start ended with no marker after 3 h 33 min of detailed routing
(14 threads; its first two iterations took 52 and 64 min, and it held a
single marker from the 14th iteration to the last). Wire 2,111,890 um, 741,544
vias. On the extraction (``build/top/5_route.summary``):

================= ============ ============
Top-29, routed    Setup at SS  Hold at FF
================= ============ ============
WNS               -88.2 ps     -68.0 ps
TNS               -1.08 ns     -30.5 ns
================= ============ ============

One OpenROAD session on the routed database and its extraction listed the
80 worst setup endpoints and 60 worst hold endpoints:

- ``evict_empty`` from ``u_evict_stage_3_0.path_empty``, -88.2 ps. The stage's
  flag at x = 855 um runs east through six buffers to an OR5 at x = 1,504 um
  (the merge's queue flags' end), then west through six more to an OR5 at
  x = 770 um and ``evict_empty`` at x = 805 um, by the dispatch unit: 1,093 ps
  from the register's output, of which about 850 ps is wire and repeaters.
- The eviction merge's return queues from partition 1's path stage
  (``east_evict_data[183]`` at x = 548 um, nine buffers to x = 1,408 um),
  -80.6 ps, and from other bits of the same stage down to -9.7 ps.
- The ingress buffer's ``spare_valid[0]`` to the hash stage's input
  registers, -24.5 ps over about 20 gates within 120 um.
- The verdict merge's output buffer read pointer to its ``fifo_head``
  registers, -12.6 ps.
- Hold: the ingress buffer's input registers from ``desc0_data``, -68.0 ps,
  all 59 of the worst 60.

The registers of the eviction paths lay as follows (x in um, one session on
the routed database; the partitions' evict pins centre at x = 145, 347, 549
and 751 um for partitions 0 to 3, the merge's region starts at 1,506 um):

=========== ================= ================= =================
Partition   Return slice      First stage       Second stage
=========== ================= ================= =================
0           689 to 787        693 to 792        699 to 794
1           433 to 489        440 to 601
2           536 to 601        542 to 604
3           746 to 827        750 to 833
=========== ================= ================= =================

So partition 0's three registers sat together 550 um from its pins, and
each path's last hop to the merge ran 700 to 1,070 um in one cycle. Trial
top-28 (``runs/top_closure.rst``) had given the stages' data registers
regions and was judged at global route only, where the estimates do not
show this class.

Top-29's repair, stopped
------------------------

The repair (``make top-final``, 14 threads) started at 11:27 from the routed
extraction.

- No pad came out of the partitions' clock chains; 4 clock nets were split
  ahead of the strips' balance and 12 after it.
- The feed rounds moved 15, 5, 1 and 0 pads and the group rounds 49, 1 and
  0, leaving the strip groups from 786.3 to 818.2 ps against a target of
  801.5 ps (top-27: 763.7 to 826.5 ps against 779.3 ps).
- On the repair's estimates after the balance, setup read -138.1 ps (TNS
  -4.8 ns) and hold -103.8 ps (``6_eco_rebalanced.summary``). Setup repair
  worked on 1 of 186 endpoints and swapped 361 cells to a faster threshold
  voltage; its table ends at -189.9 ps WNS with the endpoint TNS from
  -4.78 to -0.64 ns. Hold repair went from -131.0 to -57.0 ps with 91
  buffers, stopped by its 100 iterations.
- It placed 6,419 new or resized cells and took out the wires of 12,826
  nets of changed cells and 11,150 of their neighbours, then every wire.

Its detailed route went from 27,000 markers to 4,879 and 3,311 in three
iterations (2 h 41 min after the repair began) and was stopped there at the
end of a working session, with no repaired database. The next build
(top-30, ``runs/top_evict_levels.rst``) changes the floorplan, so this repair
was not taken up again.

Not done: top-29's repairs, sign-off, its clock and flat-timing checks and
the netlist simulations on a final netlist.
