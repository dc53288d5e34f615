Partition: second route
=======================

Run partition-5 (commit daece03) rebuilt the partition from its detailed
placement with three changes against partition-4: clock nets whose loads see
more than 45 ps of slew at SS are split after the tree, with a buffer at the
centre of each group of far loads; the repair on the global routes aims 15 ps
past zero; and the repair on the routed database aims 20 ps past zero, with
15 ps of hold margin.

============================ =========== ========== ========
Stage                        Setup WNS   Setup TNS  Hold WNS
============================ =========== ========== ========
clock tree                   -4.1 ps     -9.2 ps    +7.6 ps
global route                 -1.0 ps     -1.0 ps    +9.4 ps
global route, repaired       +15.0 ps    0          +15.1 ps
routed, extracted            -56.3 ps    -2,919 ps  +6.0 ps
============================ =========== ========== ========

The router left 0 markers. The worst routed path runs from
``u_sweep.position_way[1]`` to the SRAM of way 5. As in partition-4, where
global routing read -5.0 ps and the extracted layout -64.1 ps, the extracted
parasitics cost about 70 ps against the estimates of the global routes. The
repair's 15 ps of margin is not enough; either the estimates need the layers'
own resistance and capacitance, or the margin must cover the gap.

The repair on the routed database reached +20.6 ps setup and +15.0 ps hold
on its estimates, with 70 hold buffers, 60 resized cells and 275 nets routed
again. Its detailed routing then stopped in the third pass with
``DRT-1231``: the scan input of ``u_request_queue.g_entry[6].entry[106]``
had no access point. The run has no repaired layout, GDS or sign-off run; the
partition's sign-off figures stay those of partition-4.

The project's clock check (``scripts/clock_check.sh``) ran on the routed
database of partition-5 with its extracted parasitics. At TT the worst
clock-pin slew is 76.4 ps, on 8 pins over the limit of 60, at
``g_way[1].read_register[61]``. The same check on partition-4 gave 160.7 ps on
103 pins. Skew is 155.3 ps at SS, 119.7 ps at TT and 98.4 ps at FF.

Two more tries at the repair on the routed database ran in a later session,
with commit 20165fe's and 3653607's scripts. Both made the same 70 hold
buffers and 60 resizes.

- The first rerouted, besides the 275 nets of changed cells, 4,809 nets of
  the cells within two rows and 2 um of them. It ran on 4 threads beside
  the top's detailed route and was stopped by its one-hour time-out in the
  router's third pass.
- The second rerouted only the nets of the 718 cells that abut a changed
  cell, on 8 threads. It stopped again with DRT-1231 on the same pin,
  ``u_request_queue.g_entry[6].entry[106]/SI``, in the third pass. The
  script then took every signal wire out to route the whole block along its
  guides; that route was stopped by hand 12 minutes in, when the machine was
  down to 2 GB of free memory beside the top's repair.

What takes the pin's access point was not traced. The next try should pad
new cells by a site on each side in the repair's placement, or run the
whole-block route alone.

A fourth try (commit abac803) placed each of the repair's 126 new or resized
cells with a free site on either side, so that none abutted an untouched
cell. It rerouted 275 nets of changed cells and 603 of their neighbours on 8
threads, alone on the machine but for the top's global route: 0 markers after
the router's passes, in 42 min 25 s with a peak of 19.7 GB. No DRT-1231. The
final stage, extraction, GDS and the three views followed.

On the extracted final layout (OpenROAD with the kit's rules) setup missed by
219.4 ps at SS, against 56.3 ps before the repair; hold was +14.4 ps at FF.
The worst path runs from ``stage5[59]`` through the hold buffer ``hold8954``
and ``clone11948``, an INVx1 that the setup repair cloned: it drives 32.2 fF
with 501 ps of slew and takes 245.8 ps. The repair had timed the nets that it
changed on wire-load models (EST-0027), which do not see such a load. Both
levels' repairs now time changed nets on placement estimates instead. This
layout was not made the built partition.

Fifth repair: the built partition
---------------------------------

The fifth repair ran with commit bf91d59's scripts on partition-5's routed
database, through ``make partition-eco`` and the later make targets, whose
stamps matched every stage before the repair. Two starts stopped at once:

- EST-0104 (inconsistent parasitics state) at the first ``repair_design``:
  the fill had come out of the database after the parasitics were read.
  Estimates and the extracted parasitics are now read again after that.
- GRT-0703 at the setup repair's first move, a buffer removal, whose merge
  of the two nets' global routes found no segment at a pin. The setup repair
  now removes no buffers.

The third start ran on 8 threads beside the top's DRC deck: 41 min 14 s, a
peak of 20.1 GB. The setup repair resized 30 cells (25 to a faster
threshold), put in 8 buffers and swapped pins on 9 cells (+20.5 ps on its
estimates); the hold repair put in 26 buffers (+15.0 ps). The 99 new or
resized cells were placed with a free site on either side, and 211 nets of
changed cells and 522 of their neighbours were routed again: 0 markers. The
final stage, extraction, GDS and the three views followed in under three
minutes. The views' LEF is identical to partition-4's.

On the extracted final layout (OpenROAD with the kit's rules) setup is
+2.5 ps at SS and hold +12.2 ps at FF, 29,697 cells, 55.3%.

The sign-off run (``signoff run signoff/conntrack_partition.toml -j 4
--record``, 28 min 27 s, peak 6.6 GB) gave setup +5.6 ps and hold +8.0 ps.
Slack failed only on the pending row for setup, which nothing failed under
any more; the row was removed and the run repeated (figures in
``runs/signoff.csv``). Open: clock-pin slew at TT, 76.4 ps against 60 on 8
pins of ``g_way[1].read_register``, against 117.4 ps on 45 pins for
partition-4. Every other check passed, DRC among them.

``make clock-check CLOCK_LEVELS=partition`` on the final layout: skew
155.0 ps at SS, 119.6 ps at TT and 98.4 ps at FF; worst clock-pin slew
80.2 ps at SS, 76.4 ps at TT and 76.0 ps at FF, on the same pin, so the
leaf net's wire sets it rather than its driver.

``make scan-shift SCAN_LEVELS=partition`` on the final netlist passed: one
chain of 4,699 flops, 5,211 shift cycles, 512 bits compared.

Partition-5 is now the built partition (``build/partition``), and the one
that the committed flow rebuilds. The top's run top-12 uses its views.

Sixth repair: clock nets split on extracted slew (partition-6)
---------------------------------------------------------------

Partition-5's one open item was clock-pin slew: a leaf net of
``g_way[1].read_clk``, a BUFx12 with 9 loads over 40 um, read 80.2 ps at SS
on the kit's extraction, where the clock tree stage, splitting nets at 45 ps
on placement estimates, had left it whole. The repair on the routed
database now reads the extracted slew at every load of every clock net and
gives a net over a limit a second driver: a copy of its buffer, fed from the
buffer's own input and placed beside the half of the loads farther from it,
so that the moved loads keep their number of stages from the root.

The whole partition was rebuilt from the committed flow on a new machine
(stages to the routed layout took the same figures as partition-5: global
route -1.0 ps, repaired +15.0 ps, routed and extracted -56.3 ps). At a limit
of 50 ps at SS, 9 nets were split, among them the clock root's first leaf
(51.4 ps). Two tries stopped:

- The first, in the router's second iteration, on a pin without access
  point (DRT-1231) on the scan enable of a flop whose cell and nets the
  repair had not touched. Its fallback, every signal wire out and the block
  routed again along its guides, came to 1,224 markers that did not fall in
  20 iterations, and was stopped.
- The second, with the wires of every net within 2 um of such a pin taken
  out before the router runs again, came to 1,223 markers after its first
  iteration and stopped on the same pin; it was stopped while the router
  ran again. The global router had dropped the
  clock root's double spacing to route it again among the kept wires
  (GRT-0273); the split now takes the non-default rule off every net that it
  reroutes.

The third try routed with 9,550 markers after the first pass, then 1,092,
745, 42, 14, 13, 13 and 0, in 40 min 29 s (peak 19.9 GB) on 8 threads, with no
stop. 382 new or resized cells, 802 nets of changed cells and 1,621 of
their neighbours routed again. The extracted final layout came out at
setup -44.9 ps (TNS -633.9 ps) at SS and hold -10.4 ps at FF, against +2.5
and +12.2 ps for partition-5: the worst path is launched through the copy
of the root's first leaf, and ends at an SRAM input behind a hold buffer of
163 ps that the repair put in. Splitting nets that met the limit cost more
than it gained.

Partition-6's sign-off run (``signoff run signoff/conntrack_partition.toml
-j 4 --record``, on 4 threads beside the next repair) found clock-pin slew
within the limit at every corner, and failed on setup (-44.9 ps, 33
endpoints), hold (-10.4 ps at FF, 4 endpoints) and data slew (351.6 ps
against 320 at SS on 29 pins); DRC, LVS and the rest passed, IR 0.49%.

Seventh repair: two nets split (partition-7)
--------------------------------------------

Sign-off judges clock-pin slew at TT, where partition-5's worst pin read
0.95 of its SS slew, so the limit of the split went to 62 ps at SS on the
kit's extraction. Two nets were over it: the leaf of ``g_way[1].read_clk``
(80.1 ps, 9 loads, 4 moved) and a leaf of ``stage5_clk`` (62.1 ps, 3 loads,
2 moved). The repair resized or put in 106 cells and routed 227 nets of
changed cells and 559 of their neighbours again: 5,078 markers after the
first pass, then 728, 568, 42, 6, 2 (five times) and 0, in 39 min 47 s
(peak 19.5 GB) on 8 threads beside other runs. Final, extraction, GDS and
the three views followed in 2 minutes.

On the extracted final layout (OpenROAD) setup is -9.5 ps at SS (TNS
-29.5 ps) and hold +1.9 ps at FF, 29,704 cells, 55.4%, SLVT 8.2%. The worst
path, ``stage2_way_z[5]`` to ``stage3[126]``, touches neither new driver;
it ends in a hold buffer of 82.7 ps. Partition-5's repair of the same
routed layout met it.

``make clock-check CLOCK_LEVELS=partition`` on the final layout: skew
155.2 ps at SS, 119.7 ps at TT and 98.5 ps at FF; clock network slew
100.7 ps at SS, 92.7 ps at TT (5 pins over 60) and 89.7 ps at FF, all at
the input of ``clkbuf_slew_0``. The new driver sits beside its far loads,
at the end of a wire from its parent net, so the split moved the long wire
ahead of the driver rather than removing it. Placing the copy half way, or
beside the original driver, is the next step; it has not been tried.

``make scan-shift SCAN_LEVELS=partition`` on the final netlist passed.

Partition-7 is now the built partition (``build/partition``) and the one
that the committed flow rebuilds. No top has been built on its views.

Eighth repair: the new driver half way (partition-8)
----------------------------------------------------

Partition-8 (commit 4eec65f) repaired partition-7's routed layout again with
two changes: the split's new driver went half way between the old driver
and its far loads, and hold cells on paths within 20 ps of setup were to be
made faster after the hold repair. The same two nets were split. The repair
changed 106 cells and routed 227 nets and 563 neighbours again, to 0 markers
in 37 min on 8 threads beside other runs. On its estimates no path within
20 ps of setup held a hold cell, so the second change did nothing.

On the extracted final layout (OpenROAD) setup is +1.7 ps at SS and hold
-3.6 ps at FF on one endpoint. The repair's own view, with placement
estimates on the nets that it changed, had put the hold cells' paths more
than 20 ps clear; once extracted, 13 of them were within 20 ps.

The clock check (slow and typical corners only) reads 102.9 ps at TT at the
input of ``clkbuf_slew_0`` (1 pin over 60), worse than partition-7. The half
way point of the ``stage5_clk`` leaf lay over an SRAM, and the legalizer put
the copy at (113.0, 88.0) um, 37 um from its parent net's other loads at
x = 76 um. The estimated slew of that branch at each point on the line was
then measured on partition-7's routed layout: 103.9 ps at the far loads'
centre, 47.2 ps beside the old driver, every other point over a macro.

=============================== ============ ============
Figure                          partition-7  partition-8
=============================== ============ ============
setup WNS at SS (extracted)     -9.5 ps      +1.7 ps
hold WNS at FF (extracted)      +1.9 ps      -3.6 ps
clock network slew at TT        92.7 ps      102.9 ps
skew at SS                      155.2 ps     155.5 ps
=============================== ============ ============

Partition-8 had no sign-off run. A trial of the last repair (below) on its
repaired layout and extraction, on 4 threads, changed 13 hold cells (the one
on ``stage3[126]`` from HB4xp67 in RVT to SLVT, setup +38.7 ps and hold
+19.2 ps at that endpoint) and added 2 hold buffers, and routed 30 nets
again. It was stopped by hand in the router's second pass, 152 markers
after the first, once the kernel had ended the next repair beside it for
want of memory; the same stage then ran in full on partition-9.

Ninth repair and the last repair on extracted parasitics (partition-9)
-----------------------------------------------------------------------

Partition-9 (commit 45fb565) repaired partition-7's routed layout a third
time. The split's new driver now goes to the point on the line towards its
far loads, outside the macros, where the worst slew of the three nets that
it touches is least on placement estimates; of points within 5 ps of the
best, the one nearest the loads is taken, since estimates read the long
wire to far loads low (80 ps extracted against 35 estimated on the leaf of
``g_way[1].read_clk``). The ``stage5_clk`` copy went beside its old driver
(47.2 ps estimated) and the ``g_way[1]`` copy beside its loads (36.7 ps).

A stage of its own then repairs timing on the repaired layout's extracted
parasitics (``flow/lib/trim.tcl``). Hold cells on paths within 20 ps of
setup take the fastest hold cell that keeps 15 ps of hold, hold is repaired
to 10 ps, only the changed cells move, and only their nets are routed again.
The first try stopped with EST-0104 in the hold repair, since the cell swaps
came after the parasitics were read; they are now read after the swaps.

The repair ran in 33 min (peak 19.2 GB) on 8 threads, to 0 markers, after a
first try was ended by the kernel for want of memory beside other runs. The
last repair changed 12 hold cells, added 2 hold buffers and routed 28 nets
again: 129 markers after the router's first pass, then 97, 70 and 0, in
27 min (peak 19.6 GB), most of it in the two full passes.

=============================== ============ ============ ============
Figure (OpenROAD, extracted)    partition-7  repaired     last repair
=============================== ============ ============ ============
setup WNS at SS                 -9.5 ps      -9.2 ps      +1.4 ps
setup TNS at SS                 -29.5 ps     -28.6 ps     0
hold WNS at FF                  +1.9 ps      -18.9 ps     +10.5 ps
cells                           29,704       29,704       29,706
=============================== ============ ============ ============

Partition-9's sign-off run (``signoff run signoff/conntrack_partition.toml
-j 8 --record``, 14 min beside other runs) passed every check but slack,
and slack failed only because the pending row for it had nothing left to
cover. Setup is +1.4 ps at SS and hold +7.7 ps at FF; clock-pin slew, DRC,
LVS, electrical, equivalence, gate-level runs and IR (0.49%) pass::

    FAIL  slack        36 of 37 items passed, 124 s
            fail pending/*: nothing fails under the pending row conntrack_partition:slack: remove the row
    SIGNOFF FAIL conntrack_partition (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make clock-check CLOCK_LEVELS=partition``: skew 153.6 ps at SS, 118.4 ps
at TT and 97.4 ps at FF. The clock network fails at TT with 99.4 ps at
``clkbuf_split_567477/A`` (2 pins over 60), the far loads of the
``stage5_clk`` leaf, whose new driver beside the old one drives them over a
wire routed again among the kept ones. Before the split the same loads read
62.1 ps at SS.

Eleventh repair: one net split (partition-11)
---------------------------------------------

Partition-11 (commit 453e061) is partition-9's flow with the split limit at
63.2 ps at SS, which is 60 ps at TT over the highest TT/SS ratio measured on
clock pins (0.95, partition-5; 0.92 and 0.945 on partition-7 and
partition-9). Only the leaf of ``g_way[1].read_clk`` (80.1 ps) is split now;
the ``stage5_clk`` leaf (62.1 ps at SS) keeps its routed wire. The new
driver went beside its four far loads (36.7 ps estimated), as on
partition-7. (Partition-10 is the clock tree of ``runs/partition_clock_tree.rst``,
which has not been routed.)

The repair changed 103 cells and routed 220 nets and 540 neighbours again:
3,728 markers after the first pass, then 523, 442, 16, 4, 2 (six times) and
0, in 31 min (peak 21.5 GB) on 8 threads. The last repair made 14 hold
cells faster, added no hold buffer and routed 28 nets again (135, 93, 93,
2, 2 and 0 markers) in 24 min (peak 19.9 GB).

=============================== ============ ============ ============
Figure                          partition-7  partition-9  partition-11
=============================== ============ ============ ============
clock nets split                2            2            1
setup WNS at SS, sign-off       -9.5 ps      +1.4 ps      +1.6 ps
hold WNS at FF, sign-off        +1.9 ps      +7.7 ps      +7.8 ps
clock network slew at TT        92.7 ps      99.4 ps      59.6 ps
skew at SS                      155.2 ps     153.6 ps     155.6 ps
sign-off verdict                OPEN         FAIL (row)   PASS
=============================== ============ ============ ============

The sign-off run (``signoff run signoff/conntrack_partition.toml -j 10
--record``, 10 min) is the partition's first pass::

    figures: ... setup_slack_ns=0.001566 hold_slack_ns=0.00779 timed_endpoints=21444 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS conntrack_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR drop is 0.49% on VDD_TRK and 0.35% on VSS (maps in
``doc/images/partition_ir_*.png``). ``make clock-check
CLOCK_LEVELS=partition`` passes every clock item: the worst clock network
slew at TT is 59.6 ps, at the input of ``clkbuf_0_clk_core``, which the
clock port's own transition sets. Skew is still 155.6 ps at SS. The
floorplan part of that check failed on the routed utilization (55.35%
against 52 within 2) in the committed scripts of this run; it judges the
placed database since, and with those scripts (commit d5d8035) the same
check on partition-11 ends CLOCK-CHECK PASS (52.93% placed).
``make scan-shift SCAN_LEVELS=partition``
passed on the final netlist. Excerpts of the worst paths of each mode and
corner are in ``excerpts/partition-11_signoff_*.txt``.

The partition's margins are thin: 1.6 ps of setup, and the worst clock
network pin 0.4 ps under its limit. The skew of 155.6 ps, whose causes and
a tree that cuts it to about 50 ps on global-route parasitics are in
``partition_clock_tree.rst``, is the next change.

Partition-13: the flow rebuilds the signed-off partition
--------------------------------------------------------

After partition-12 (``partition_clock_tree.rst``) failed sign-off with the
new clock tree, the flow went back to partition-11's tree stage (commit
5d87a9e), and its last repair gained one step: setup paths within 5 ps of
zero on the repaired layout's extraction are sized up in place, without new
buffers. Partition-13 is that flow from synthesis to sign-off on 8 threads,
in one make run from a build folder whose stages up to the detailed
placement were partition-12's.

Its synthesized netlist and detailed placement are byte for byte
partition-11's (which reused partition-7's), and every stage up to the
repair on the routed database repeats partition-11's figures: clock tree
-4.1 ps and +7.6 ps, routed layout -56.3 ps with 29,629 cells, one clock
net split at 80.1 ps, repaired layout -8.6 ps and +12.3 ps with 29,701
cells and 0 markers. In the last repair the same 14 hold cells were made
faster, and the sizing step then swapped 3 cells to SLVT::

    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    trim: setup at the slow corner 7.6 ps after sizing
    6_trim: 14 hold cells made faster, 40 nets routed again, 0 router violations

=============================== ============== ==============
Figure                          Partition-11   Partition-13
=============================== ============== ==============
setup WNS at SS, sign-off       +1.6 ps        +4.4 ps
hold WNS at FF, sign-off        +7.8 ps        +7.8 ps
IR drop, VDD_TRK / VSS          0.49% / 0.35%  0.49% / 0.35%
power                           55.6 mW        55.3 mW
cells, SLVT share               29,701, 8.2%   29,701, 8.3%
clock network slew at TT        59.6 ps        59.6 ps
skew at SS                      155.6 ps       155.6 ps
sign-off verdict                PASS           PASS
=============================== ============== ==============

The sign-off run (``signoff run signoff/conntrack_partition.toml -j 8
--record``, 12 min) ended::

    figures: ... power_mw=55.342 period_ns=1.176 setup_slack_ns=0.004417 hold_slack_ns=0.007809 timed_endpoints=21444 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS conntrack_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make clock-check CLOCK_LEVELS=partition`` ends CLOCK-CHECK PASS, with the
worst clock network slew at TT 59.6 ps at ``clkbuf_0_clk_core/A``. Excerpts
of the worst paths of each mode and corner are in
``excerpts/partition-13_signoff_*.txt``. ``make views-partition`` wrote its
hand-off views, and ``make scan-shift SCAN_LEVELS=partition`` passed on its
final netlist (4,699 flops, 512 bits compared). The partition that the flow at
this commit builds is therefore a signed-off one, and partition-13 takes
partition-11's place as the partition handed off. Its skew of 155.6 ps and
its clock slew margin of 0.4 ps are unchanged.

Partition-13 signed off again at the top's changed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's sign-off compares the RTL of both levels with its run, and
its gatesim check runs the top's bench in test mode on the partition's
netlists. Run again on partition-13's layout at commit ff06086, it failed
gatesim with seeds 2, 3 and all ones. The drain assertion that the top's RTL
gained with top-22 fired when ``test_mode`` fell. Test mode holds the clamps
open, so their close as it ends is no drain end, and the partition, released
from reset in test mode, held records from its random start. The RTL bench
starts its registers at zero and did not see it. The assertion now skips the
cycle after test mode (commit 1573e61). The partition's layout and netlist
are unchanged.

``signoff run signoff/conntrack_partition.toml -j 4 --record`` on
partition-13's layout at commit 52051ce took 29 min and ended::

    PASS  gatesim      24 of 24 items passed, 1597 s
    figures: ... power_mw=55.342 period_ns=1.176 setup_slack_ns=0.004417 hold_slack_ns=0.007809 timed_endpoints=21444 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS conntrack_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the first run, and the figures that it recorded
in ``signoff.csv`` are unchanged.

The top's RTL changed again with the lane register copies (commit
7be1e3e), so the run was repeated at commit bbb5d12 (``-j 4 --record``,
27 min 34 s). It ended SIGNOFF PASS with the same 28 checks and figures,
gatesim 24 of 24.

Partition-14: the flow rebuilt on a new machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder did not carry over to a new machine, so the partition's
flow ran again from synthesis on 8 threads, at the partition RTL of
partition-13. Up to the routed database it repeats partition-13's figures:
clock tree -4.1 ps and +7.6 ps, global route -1.0 ps and +9.4 ps, repaired
global route +15.0 ps and +15.1 ps, 29,629 cells routed to 0 markers, and
-56.3 ps and +6.0 ps on the routed extraction. The detailed route ran
beside other runs and twice stopped at the flow's one-hour limit, early in
its second optimization iteration. The third start, with two hours (commit
a5ba5db), took 1 h 36 min.

The repair departs from partition-13's. Commit 567ed05, after partition-13,
keeps a cell swapped to another threshold voltage in its place with its
wires in the repair and the last repair, which partition-13's flow had
placed again with a free site on either side. The repair routed to 0
markers in 1 h 3 min and gave -6.0 ps and +12.7 ps on its extraction with
29,701 cells (partition-13: -8.6 ps and +12.3 ps). The last repair's sizing
gave +6.7 ps on its estimates (partition-13: +7.6 ps) and routed 26 nets
again (40). The flow at this commit therefore builds partition-14, not
partition-13.

The last repair routed its 26 nets to 0 markers (the trim stage took 50 min
beside the top's scratch floorplans), and the final stage reads +6.4 ps setup at SS and
+12.8 ps hold at FF on the extraction, with 29,701 cells, 55.3% utilization
and 8.3% SLVT. The sign-off run (``-j 4 --record``, at commit ab65de3, after
the bench's sweep-flood phase) gives:

============ ================ ================
Figure       Partition-13     Partition-14
============ ================ ================
setup at SS  +4.4 ps          +6.4 ps
hold at FF   +7.8 ps          +7.1 ps
IR drop      0.49%            0.49%
power        55.34 mW         55.34 mW
wire length  344,635 um       344,598 um
verdict      SIGNOFF PASS, 28 SIGNOFF PASS, 28
============ ================ ================

``make clock-check CLOCK_LEVELS=partition`` passes every item (skew 156.0 ps
at SS in func, clock network slew 59.9 ps at TT against 60 ps) and ``make
scan-shift SCAN_LEVELS=partition`` passes. ``make views-partition`` wrote the
hand-off views. A first sign-off run at commit 9e31a70 also ended SIGNOFF
PASS, but the bench file changed under it while its mutants ran, so its
record was not kept.

Partition-14 rebuilt a second time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder again did not carry over to a new machine. The flow, whose
partition scripts have not changed since commit a5ba5db, ran from synthesis
to the views on 8 threads (``make partition-final``, ``make
partition-abstract`` and ``make views-partition`` at commit da28772, 14:29
to 18:30, detailed route 1 h 36 min). Every stage summary equals
partition-14's: clock tree -4.1 ps and +7.6 ps, global route -1.0 ps and
+9.4 ps, routed extraction -56.3 ps and +6.0 ps with 29,629 cells, repair
-6.0 ps and +12.7 ps with 29,701 cells, the last repair's sizing +6.7 ps
with 26 nets routed again, and the final stage +6.4 ps setup at SS and
+12.8 ps hold at FF, 55.3% utilization and 8.3% SLVT. The top's flow read
the views of this build. Its sign-off run (``signoff run
signoff/conntrack_partition.toml -j 4``, at commit da28772, not recorded,
beside the top's placement and global route) ends SIGNOFF PASS with 29
checks, setup +6.4 ps at SS, hold +7.1 ps, 55.34 mW and 344,600 um of wire,
the figures of partition-14's recorded run.
