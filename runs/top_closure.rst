Top: pad straps, clock split order, last repair and ungated merge registers (top-23 to top-27)
==============================================================================================

Top-23 is the top built from synthesis on the RTL, floorplan and flow of
commit 87bd53a, with the repair flow of commit 2df6ada, on partition-13's
views. It carries four changes against top-22e, each made for a miss of
top-22e's sign-off run or its own checks.

Changes
-------

The drain assertion at the end of the top's RTL fired in the partition's
gatesim check when ``test_mode`` fell (``runs/partition_route.rst``). It now
skips the cycle after test mode. The edit changes no logic, but the
synthesized netlist came out with 41,708 to 42,423 cells in three trials of
the same intent against 42,130 (the assertion under ``SYNTHESIS`` alone, the
test mode register beside it, and the assertion as committed). Yosys names
its processes by source line and ABC's result follows the order of the
netlist, so the top is built again from synthesis.

The M9 pad straps of the grid drawn to the IR budget were as wide as the
16 um pads, and M9 allows 2 um (top-22e's DRC deck: M9.W.5, 145 markers).
Each strip pad now lands on three straps of 2 um, and each partition column
on a band of 2 um straps 3 um apart. pdngen dropped every other strap
without a message at gaps of 1 and 1.5 um, so the gap is 3 um. The floorplan
of commit 87bd53a has 466 M9 straps, all 2.0 um wide but two of 1.0 um at
the die's east edge that the grid had before.

The repair on the routed database split slow clock nets after it balanced
the strips, and on a clock gate's net it put a BUFx12 behind the gate. On
top-22e that slowed ICGx1 ``_62671_`` to 92 ps, and about 240 return-queue
registers were clocked 100 to 140 ps late (skew 187.3 ps at SS). The split
now comes ahead of the balance, and a clock gate's net is split by a copy of
the gate within half the way to its far loads.

The last repair now sources ``flow/conntrack_top/trim.tcl`` after its hold
repair, with two steps on the extraction.

- Scan inputs within 10 ps of a hold miss get hold buffers of their own,
  counted at 30 ps each, while their setup slack covers the buffers at
  90 ps each with 200 ps to spare. Top-22e's hold repair left -43.2 ps at
  ``u_alarm_sender.last_bucket[25]/SI``, between the north strip's clock
  groups of two spine quarters, with 947 ps of setup slack.
- Signal nets over 300 ps at a load behind a buffer or inverter get a copy
  of it for the far half of their loads. Top-22e's repair buffered the
  return queues' scan enables on estimates, and its last repair left
  383 ps at 82 of their pins, with 40 ps at the driving BUFx24.

Both steps were tried on top-22e's final layout and extraction (one
OpenROAD session, not written back). The first put 13 HB4xp67 at 12 scan
inputs, two of them at ``last_bucket[25]/SI``. The second split 34 nets at
the 290 ps then set, the worst the return queues' scan enable net
``net60725`` (406.2 ps at 68 loads, 87.9 ps estimated after the split).
Each split tried five places at 35 s a net, so a signal net's copy now
tries three.

Top-23 to the routed database
-----------------------------

Placement, clock tree and global route ran on 4 threads in 17 min,
detailed route on 14 threads in 59 min. Global route ended without
overflow. Detailed route ended with no marker after seven iterations
(23,856, 3,146, 1,731, 43, 6, 6 and 0), with a peak of 27.4 GB.

=========================== ========== ========== ========== ==========
Stage (setup at SS, hold    Top-22e    Top-22e    Top-23     Top-23
FF, OpenROAD)               setup WNS  hold WNS   setup WNS  hold WNS
=========================== ========== ========== ========== ==========
clock tree                  -101.3 ps  -85.1 ps   -142.8 ps  -67.7 ps
global route                -111.5 ps  -80.1 ps   -129.7 ps  -66.4 ps
routed, on the extraction   -138.4 ps  -84.9 ps   -181.7 ps  -65.3 ps
=========================== ========== ========== ========== ==========

Setup is worse than top-22e's at every stage (TNS at global route -30.6 ns
against -9.7 ns), and hold better. On placement estimates at global route
the worst classes are::

    -214.4    1  u_verdict_merge.entry_data[] -> count_lost[]
    -113.5   13  u_verdict_merge.fifo_head[] -> _N_
    -111.1    4  u_verdict_merge.fifo_head[] -> u_verdict_merge.u_output_buffer.write_pointer[]
    -107.6   27  u_verdict_merge.fifo_head[] -> u_verdict_merge.u_tag_fifo.count[]
    -104.4   15  u_verdict_merge.fifo_head[] -> u_verdict_merge.priority_mask[]
    -101.2    1  u_dispatch_unit.credits_loaded -> _N__clone_8
     -99.4    1  reset -> count_lost[]

against -69.2 ps for the verdict merge's head registers on top-22e. The RTL
of the verdict merge is unchanged, so the difference is the new netlist's
placement. The count registers ``count_bypass`` and ``count_lost`` are the
verdict merge's, but synthesis names them by the top's nets, so the
floorplan's rule by module does not fence them in the merge's region, and
they drive the status counters in the control region. The placer put them
between the two. Branch ``countregion`` (commit c62a9ad) fences them in the
merge's region. It has run to the floorplan only, where the region holds
15,496 cells against 15,462.

Repair on the routed database
-----------------------------

The repair (``make build/top/6_eco.odb``, 14 threads) stopped twice before
the run that went through.

- With every slow clock net split ahead of the balance (commit 2df6ada), it
  stopped after 20 min on ``group clktap_north_14_0 is under no strip
  feed``. A strip feed had been split, and the balance walks from each
  group up to a buffer named as a feed, so the groups under the feed's copy
  had none. Splitting a feed or a tap ahead of the balance also leaves a
  pad ahead of both copies, which the balance could take out from under
  one. Nets below the feeds and taps are now split ahead of the balance,
  and the feeds and taps after it, as before, and a pad that drives more
  than its own head is not counted as the head's (commit b5be59e).
- It then stopped after 15 min with 6 groups 46 to 52 ps late and no pad to
  take out, over the 1.5 pads that the balance allowed such groups. Every
  feed was balanced and the last group round moved no pad. The groups are
  clock gates under the south strip's feed of the second quarter
  (``_61794_`` at 837.5 ps against a target of 785.8 ps). A late group
  with no pad is now listed and left, however late, since the balance
  cannot move it (commit 27c10a1). 45 groups were listed on this start.

The third start (flow of commit 27c10a1) went through in 2 h 10 min, with a
peak of about 35 GB. Ahead of the balance it split 30 clock nets, 19 of
them clock gates' nets by copies of the gate, and after it 23 more, mostly
spine nets. The feed rounds ended in their fourth round and the group
rounds in their fourth, with 184, 9, 5 and 0 pads, and the strip groups
from 770.5 to 837.5 ps against a target of 785.8 ps. Setup repair sized
585 cells to a faster threshold voltage and added 8 buffers, and hold
repair added 55 buffers (860 on top-22e). Its detailed route met a pin
without access point once (DRT-1231 at
``u_request_slice_2.req_data_n[285]/D``), took out the wires of 615 nets
within 2 um and ran again (33,821, 3,497, then 1,313 markers to its 64th
iteration).

=========================== ========== ========== ========== ==========
Stage (setup at SS, hold    Top-22e    Top-22e    Top-23     Top-23
FF, on the extraction)      setup WNS  hold WNS   setup WNS  hold WNS
=========================== ========== ========== ========== ==========
routed                      -138.4 ps  -84.9 ps   -181.7 ps  -65.3 ps
repaired                    -106.6 ps  -59.9 ps   -186.6 ps  -62.8 ps
=========================== ========== ========== ========== ==========

Setup TNS after the repair is -24.9 ns against top-22e's -2.7 ns. The
repair's report at its end, on estimates, read +4.6 ps setup, against
-186.6 ps on the extraction that the last repair reads. That closing report
times every net on global-route estimates (``estimate_parasitics
-global_routing`` after the repair's route), while the repair itself and
the last repair read the extraction. The repair's setup step worked on 1 of
429 endpoints (``-repair_tns 0`` takes the worst endpoint only), so it does
not account for the difference either. Which nets carry it was not looked
at.

Last repair
-----------

The last repair (``make top-final``, 14 threads) started from the
repair's extraction at -186.6 ps setup and -62.8 ps hold. It made 14 hold
cells on paths within 20 ps of setup faster, and its sizing (504 cells, 52
up and 452 to a faster threshold voltage) took setup to -29.4 ps, with a
clock gate's enable (``_61907_/ENA``) worst. Hold repair added 228 buffers
and ended at -2.7 ps. The block's own steps then ran.

- No scan input lay within 10 ps of a hold miss, so no scan hold buffer
  went in.
- 27 signal nets over 300 ps were split, most of them scan enable nets of
  57 to 76 loads behind a BUFx24 or BUFx16f (the worst 341.9 ps, estimated
  at 147.4 ps after the split).

Its router took out and routed again 2,498 nets.
It met a pin without access point (DRT-1231 at the scan enable of
``u_return_slice_6.return_verdict_valid``), took out the wires of 255 nets
within 2 um and ran again. The session stopped during that route, so
top-23 has no last-repair database, final stage, clock check or sign-off
run. It can start again from its repaired database.

Trial top-24 to global route
----------------------------

Trial top-24 (branch ``trial24``, commit 43241f0) is the flow at commit
27c10a1 with two changes for the next build, run from synthesis to global
route on 4 threads beside top-23's repair, in 23 min.

- The count registers fenced in the verdict merge's region (branch
  ``countregion``, commit c62a9ad).
- The dispatch unit's lane registers (``lane_request`` and ``lane_park``)
  held in two equal copies, one for each half of the north strip, each in a
  region in the middle of its half (branch ``lanecopies``, commits a71c6bc
  and f8f188a). The farthest partition pin then lies about 400 um from its
  copy, against 800 um from the centre. Latency is unchanged, and ``make
  bench`` passes 12 of 12 runs with a latency of 13 cycles.

Its synthesized netlist has 42,863 cells, 296 more registers than
top-23's. The floorplan stops unless each lane unit holds 296 registers;
with the expected count set to 295 in a scratch copy, it stopped on
``expected 296 lane registers in lane_west, found 296`` (the message names
the committed count). Global route ended without overflow.

=========================== ========== ========== ========== ==========
Stage (setup at SS, hold    Top-23     Top-23     Top-24     Top-24
FF, OpenROAD)               setup WNS  hold WNS   setup WNS  hold WNS
=========================== ========== ========== ========== ==========
clock tree                  -142.8 ps  -67.7 ps   -193.4 ps  -100.3 ps
global route                -129.7 ps  -66.4 ps   -108.4 ps  -86.8 ps
=========================== ========== ========== ========== ==========

Setup TNS at global route is -11.6 ns against top-23's -30.6 ns and
top-22e's -9.7 ns. On placement estimates the count class is gone, and the
verdict merge's head registers lead (-159.8 ps), with the ingress buffer's
spare valid bit to the hash stage next::

    -159.8    7  u_verdict_merge.fifo_head[] -> _N_
    -130.7    4  u_verdict_merge.fifo_head[] -> u_verdict_merge.u_output_buffer.write_pointer[]
    -129.1   19  u_verdict_merge.fifo_head[] -> u_verdict_merge.u_return_queue.count[]
    -124.8    3  u_ingress_buffer.spare_valid[] -> u_hash_stage.input_partition[]
     -86.7    1  lane_request_east[] -> u_domain_control.lost_count[]

The lane paths to the far slices did not show on placement estimates on
top-22e either; they came up on its extraction after routing. So the lane
copies can be judged only on a routed top. Their region sits in the north
strip between x = 400 and 410 um and 1,209 and 1,219 um, and the 294 feed
wires from the centre to each copy run beside the lane wires back to the
inner slices, through the spot where top-22e's router ended with 351
markers. Neither was looked at on this trial.

The worst path of top-24 on placement estimates ends at a clock gate's
enable, not at a register::

    Startpoint: u_verdict_merge.fifo_head[135]$_DFFE_PP_
    Endpoint: _63686_ (rising clock gating-check end-point clocked by clk_core)
                     1262.4 1262.4   clock network delay (propagated)
    ...  17 cells, 810 ps from the register's output ...
                            2164.6 ^ _63686_/ENA (ICGx1_ASAP7_75t_R)
                      932.9 2108.9   clock network delay (propagated)
                      -69.1 2004.8   library setup time
                            -159.8   slack (VIOLATED)

Synthesis gates every group of at least four registers that share an
enable (``clockgate`` in the synthesis script). In the verdict merge such
an enable is 17 cells deep from the head registers, and the gate is clocked
329.5 ps ahead of the launching register and has 69.1 ps of setup, so the
path loses about 400 ps against one that ends at a register's data pin.
Leaving the verdict merge's registers ungated, with their enables as data
multiplexers, would move these paths to the registers' own clock. This has
not been tried.

Top-26: the verdict merge ungated
---------------------------------

Top-26 is the flow at commit 28908e3: synthesis leaves the verdict merge's
registers ungated. Before ``clockgate``, ``dffunmap -ce-only`` turns the
enables of the cells that ``clock_gate_exclude`` names (``u_verdict_merge.*``
in the top's settings) into data multiplexers. The pass takes a selection,
but with part of the module selected it converted no register at all (8
clock gates left, all from the RTL's own wrappers), so the enables are
taken away ahead of it instead.

=========================== ========== ==========
Synthesis                   Top-24     Top-26
=========================== ========== ==========
registers given a gate      11,294     8,098
clock gates                 307        87
cells                       42,871     48,738
cell area                   6,739 um2  7,237 um2
=========================== ========== ==========

The verdict merge's region is sized from its cell count at 25% and grows
from 262.9 to 319.0 um of the south strip. Floorplan to global route ran
on 4 threads in 22 min, beside top-24 rebuilt from its floorplan on 4
threads. Top-24 came out as before (-108.4 ps at global route), so the
figures repeat at a fixed thread count. Global route ended without
overflow.

=========================== ========== ========== ========== ==========
Stage (setup at SS, hold    Top-24     Top-24     Top-26     Top-26
FF, OpenROAD)               setup WNS  hold WNS   setup WNS  hold WNS
=========================== ========== ========== ========== ==========
clock tree                  -193.4 ps  -100.3 ps  -69.8 ps   -83.5 ps
global route                -108.4 ps  -86.8 ps   -47.1 ps   -73.6 ps
=========================== ========== ========== ========== ==========

Setup TNS at global route is -1.3 ns against top-24's -11.6 ns. Top-24's
route was stopped after 9 min and top-26 routed in its place. On placement
estimates (one OpenROAD session on the global-route database) the clock gate
class is gone, and the classes left are inside the verdict merge and 44 ps
or less short::

    -43.5    6  push_valid[] -> u_verdict_merge.fifo_head[]
    -35.8    1  u_return_slice_7.alarm_valid_q -> _N_
    -33.5   15  push_valid[] -> u_verdict_merge.u_tag_fifo.entries[]
    -31.0   13  u_verdict_merge.fifo_head[] -> u_verdict_merge.u_return_queue.g_head.head_n[]
    -26.3    3  u_verdict_merge.fifo_head[] -> u_verdict_merge.u_return_queue.count[]
    -25.0   17  u_verdict_merge.fifo_head[] -> u_verdict_merge.fifo_head[]

Top-26's synthesized netlist fails the sign-off's size check, run alone
on it (``signoff run --only size``)::

    FAIL  size         1 of 2 items passed, 17 s
            fail cells: 45396 cells (at most 42000), buffers and ties aside; 28000 planned

Top-24's netlist passes it. Top-26's route was stopped after 45 min.

Top-27: the merge's head registers ungated
------------------------------------------

The clock gates that top-24 missed on placement estimates (15 of them) gate
only two register sets: the merge's head registers ``fifo_head`` (136
registers in groups of 17) and the return queues' head registers
``g_stream[].u_return_queue.g_head.head_n`` (40 registers in groups of 5).
Top-27 (commit 25e1c32) leaves only these ungated. Synthesis gave 42,213
cells and 291 clock gates, and the size check passes with 39,676 logic
cells, buffers and ties aside. Floorplan to global
route ran on 4 threads in 23 min, without overflow.

=========================== ========== ========== ========== ==========
Stage (setup at SS, hold    Top-26     Top-26     Top-27     Top-27
FF, OpenROAD)               setup WNS  hold WNS   setup WNS  hold WNS
=========================== ========== ========== ========== ==========
clock tree                  -69.8 ps   -83.5 ps   -116.9 ps  -94.1 ps
global route                -47.1 ps   -73.6 ps   -104.1 ps  -85.9 ps
=========================== ========== ========== ========== ==========

Setup TNS at global route is -7.3 ns (top-24: -11.6 ns). On placement
estimates::

    -207.6    1  lane_request_east[] -> u_domain_control.u_power_sequencer.timer[]
    -112.5   80  u_verdict_merge.fifo_head[] -> u_verdict_merge.fifo_head[]
     -96.4   14  u_verdict_merge.fifo_head[] -> u_verdict_merge.u_return_queue.count[]
     -80.6    5  u_verdict_merge.fifo_head[] -> tag_pop[]
     -72.3   23  u_verdict_merge.fifo_head[] -> u_verdict_merge.u_return_queue.g_head.head_n[]

- The worst path is a scan hop, ``lane_request_east[241]`` to the scan
  input of ``u_power_sequencer.timer[2]`` at the west end, about 1,200 um.
  The chain's snake order cuts the core into 24 bands of 11.2 um across the
  whole width, and a band that holds registers only at its two ends joins
  them. The repair's buffering of long nets has not yet been seen on it.
- The head registers' worst path (-112.5 ps) launches at 1,266.9 ps and
  captures at 1,042.4 ps, 224 ps of skew before the repair balances the
  strips' groups. Its data path is 1,004.5 ps.

Top-27 routes in place of top-26 from its global route.

Top-27 routed
-------------

Detailed route (14 threads, 61 min, beside a CI run) ended with 0 markers.
On the extraction:

=========================== ========== ========== ========== ========== ========== ==========
Routed (setup at SS, hold   Top-22e    Top-22e    Top-23     Top-23     Top-27     Top-27
FF, on the extraction)      setup      hold       setup      hold       setup      hold
=========================== ========== ========== ========== ========== ========== ==========
WNS                         -138.4 ps  -84.9 ps   -181.7 ps  -65.3 ps   -106.5 ps  -82.4 ps
TNS                         -10.3 ns              -23.5 ns              -4.2 ns
=========================== ========== ========== ========== ========== ========== ==========

On the extraction (one OpenROAD session on the routed database)::

    -106.5   13  east_evict_data[] -> u_evict_merge.u_return_queue.entries_n[]
     -61.1   48  u_verdict_merge.u_output_buffer.write_pointer[] -> u_verdict_merge.fifo_head[]
     -56.6    1  u_partition_7/req_credit -> u_request_slice_7.credit_return
     -53.1   17  u_verdict_merge.fifo_head[] -> u_verdict_merge.fifo_head[]
     -48.4    1  u_verdict_merge.u_output_buffer.write_pointer[] -> tag_pop[]
     -46.7   10  u_verdict_merge.u_output_buffer.write_pointer[] -> u_verdict_merge.u_return_queue.g_head.head_n[]
     -42.1   19  u_verdict_merge.u_output_buffer.read_pointer[] -> u_verdict_merge.fifo_head[]

The worst class is the eviction path's stage registers, which the placer
leaves near their partition. Partitions 0 to 3 get one register stage on the
way to the eviction merge at the east end (two for partition 0), but the
stages lie at a median x of 786, 561, 571 and 788 um, so the last hop to the
merge (x = 1,506 um and east) runs 720 to 1,070 um. The worst path, from
``east_evict_data[212]`` (partition 1's stage) to the merge's return queue,
goes through 10 buffers, 1,077 ps from the register's output. The stages
need places of their own along the south strip, for example a region for
each at an equal share of its path, as the lane copies have; that changes
the floorplan and was not done on top-27.

Top-27's repair, stopped
------------------------

The repair (``make build/top/6_eco.odb``, 14 threads, flow of commit
25e1c32) started at 02:11 from the routed extraction (-106.5 ps setup,
-82.4 ps hold).

- It took 3 pads out of the partitions' clock chains and split 21 clock
  nets ahead of the strips' balance and 15 after it.
- The feed rounds moved 7, 4, 3 and 0 pads and the group rounds 202, 9, 3,
  6 and 0, leaving the strip groups from 763.7 to 826.5 ps against a target
  of 779.3 ps (top-23: 770.5 to 837.5 ps against 785.8 ps).
- On the repair's own estimates after the balance, setup read -129.0 ps
  (TNS -2.5 ns) and hold -88.1 ps. Slew repair added 24 buffers. Setup
  repair worked on 1 of 94 endpoints (``-repair_tns 0`` takes the worst
  endpoint only) and swapped 353 cells to a faster threshold voltage. Hold
  repair added 19 buffers.
- It placed 5,824 new or resized cells and took out the wires of 11,652
  nets of changed cells and 4,932 of their neighbours.

Its detailed route went from 28,537 markers to 1,972 in two iterations and
then met a pin without access point (DRT-1231 at
``u_evict_merge.g_queue[5].u_return_queue.entries_n[89]/D``). The repair took
out the wires of 149 nets within 2 um and routed again: 30,241, then 3,507
markers, and a second pin without access point in the third iteration
(``u_verdict_merge.g_stream[4].u_tag_fifo.entries[306]/D``), whereupon it
took out 290 nets and started again. The two starts took about 50 and
70 min on this machine with a CI run beside them, and the new pins came up
in the third iteration both times, so the repair was stopped at 04:48 with no repaired
database. Top-23's repair and last repair met the same error once each.
Taking out the wires near the pin does not move the cell that lacks the
access point; a remedy that moves such a cell by a site, or places the
repair's changed cells so that their pins keep access, is open.

Trial top-28: regions for the eviction path's stages
----------------------------------------------------

Trial top-28 (branch ``evstage``, commit 479347e, on top-27's netlist) gives each
stage's 125 data registers a region 4.2 um wide over the south strip's
height at an equal share of the way from its partition's centre to the
eviction merge's region (x = 1,506 um), moved east of the verdict merge's
region where the share falls in it: partition 0's stages at x = 568.5 and
1,036.3 um, partition 1's at 940.7 um (moved from 905.4 um), partition 2's at
1,004.5 um and partition 3's at 1,105.5 um. The floorplan stops unless each
region holds as many registers as a partition's eviction word has bits; in a
scratch copy with that count one too high it stopped on ``expected 126 data
registers in evict_stage_0_1, found 125``. Floorplan to global route ran on
4 threads in 27 min beside top-27's repair.

=========================== ========== ========== ========== ==========
Stage (setup at SS, hold    Top-27     Top-27     Top-28     Top-28
FF, OpenROAD)               setup WNS  hold WNS   setup WNS  hold WNS
=========================== ========== ========== ========== ==========
clock tree                  -116.9 ps  -94.1 ps   -197.6 ps  -86.5 ps
global route                -104.1 ps  -85.9 ps   -142.4 ps  -82.6 ps
=========================== ========== ========== ========== ==========

On placement estimates neither build has an eviction stage path among its
misses, although top-27's routed extraction has 13 at up to -106.5 ps: the
estimates do not show this class, so the change can only be judged routed.
Top-28's misses at global route are the verdict merge's head registers
(-117.2 ps, 26 endpoints, against -112.5 ps on top-27) and the ingress
buffer's spare valid bits to the hash stage (-100.6 ps, 96 endpoints), which
the regions do not touch; placement moved with the new regions. Not merged.

M9 spacing in the east channel
------------------------------

A scan of every M9 shape of top-27's floorplan (one OpenROAD session) finds
one gap under the 1 um that M9.S.8 asks between M9 shapes with an edge of
1 um or more: a VDD strap at x = 1,614.896 to 1,615.896 um and a VSS strap
at 1,616.416 to 1,617.416 um, 0.52 um apart over y = 49.1 to 219.1 um. The
grid generator draws both in the 6.6 um channel between the core's east
edge and the end partition, where the strips' M9 pattern lays no strap.
In the west channel its straps are 2 um wide and 1.04 um apart. With the
partitions' own M9 straps left out of a scratch floorplan the same edge
straps came out, so they belong to the strips' grid. Straps of 2 um added
to the strips' grid in each end channel did not stop them (a second
scratch floorplan, with one generated strap 62 nm wide), so that change was
not kept. The sign-off draws DRC windows over part of the layout, and
top-22e's did not cover this spot.

The final stage now moves an M9 strap that stands nearer than 1.04 um to
another net's strap away by the shortfall, with its vias and its pin, where
the M8 below still holds every via (``flow/lib/strap_spacing.tcl``,
commit 6cbce04). On top-23's repaired database the VDD strap moved by
-0.52 um with its 29 via arrays, and the scan then finds no gap under 1 um
among the 468 M9 shapes. Top-27's chain runs the flow of commit 25e1c32,
without this step; its final stage has to run again on the flow of 6cbce04.

Top-27's repair, every net routed again
---------------------------------------

Every run of the top's repair and last repair that routed incrementally,
with the wires of unchanged nets kept, stopped in its first run on a pin
without access point (DRT-1231): top-22e's repair and last repair, top-23's
repair and last repair, and top-27's repair. Where the runs went on after the wires near the pin came out,
they ended with 1,061 (top-22e), 1,313 (top-23) and 351 (top-22e's last
repair) router markers after 66 to 68 iterations, where the route stage
ends with none. The router raises the error when a wire of the net reaches
the pin inside a worker's box and none of the pin's access points lies in
that box. A kept wire can do so where the repair's own pin analysis puts
the access points elsewhere; this is the likely cause, read from the
router's source and not traced in a run. The route stage routes every net
from its global route and has never met the error. From commit a1e3b15 the top's
repair and last repair take out the wires of every signal and clock net and
route them all again from their global routes, as the route stage does
(``flow/conntrack_top/eco_route.tcl``, which replaces the incremental
routine for the top only). The partition keeps its incremental routing, so
its stages and sign-off are unchanged.

Top-27's repair ran again on this flow from the routed database (14
threads, 05:45 to 07:46). Up to its detailed route it repeated the stopped
run step for step (strip groups 763.7 to 826.5 ps against 779.3 ps, 5,824
new or resized cells). The wires of 50,714 nets came out on top of the
16,584 that the repair had already taken out, and the router went from
24,783 markers to 0 in seven iterations (1 h 19 min, 34.4 GB at its peak).
On the repaired database's extraction the last repair started from
-66.7 ps setup (TNS -1.66 ns, 119 endpoints) and -80.7 ps hold (against
-106.5 ps and -82.4 ps routed).

Top-27's last repair and final stage
------------------------------------

The last repair (``flow/lib/trim.tcl`` with the top's own steps, 14 threads,
07:50 to 09:35) read the repaired database's extraction:

- It made 4 of the repair's hold buffers faster (setup within 20 ps), sized
  57 cells (36 up, 21 to a faster threshold voltage) and swapped pins on 5,
  which took setup on its estimates from -66.7 ps to +1.0 ps.
- Hold repair added 35 buffers, from -80.7 ps (1,282 endpoints) to -2.9 ps.
  The top's own steps gave one scan input a hold buffer and split 32
  signal nets over 300 ps.
- It placed 1,297 new or resized cells. Every net was routed again: 26,139
  markers to 0 in seven iterations (1 h 14 min, 33.7 GB at its peak).

The final stage (``flow/lib/final.tcl`` with the top's strap step) put 11
taps in place of fill more than 25 um from any tap and moved the east
channel's VDD strap on M9 at x = 1,614.896 um by -0.520 um with its 29 vias.
The final layout has 67,502 cells at 58.7% utilization and 6.6% SLVT.

=============================== ============ ============ ==================
Top-27, setup at SS, hold FF    Setup WNS    Setup TNS    Hold WNS
(OpenROAD, extraction)
=============================== ============ ============ ==================
routed                          -106.5 ps    -4.15 ns     -82.4 ps
repaired                        -66.7 ps     -1.66 ns     -80.7 ps
final                           -89.6 ps     -0.68 ns     -3.2 ps
=============================== ============ ============ ==================

Setup at the final stage misses on 46 endpoints, all in the verdict merge
and the eviction merge's return queues. The four worst (-89.6 to -72.0 ps,
``u_verdict_merge.entry_data[81]``, ``[56]``, ``[84]`` and ``[59]``) are fed
by two HB4xp67 hold buffers that the last repair put in (``hold70035`` and
``hold69828``), each driving two of these registers. On the last repair's
own parasitics (its database, the repaired extraction, placement estimates
for changed nets, one OpenROAD session) the path to ``entry_data[81]`` met
setup by 9.6 ps: the hold buffer drove 1.1 fF in 89.0 ps and the inverter
ahead of it 1.4 fF in 21.3 ps. Routed, they drive 4.8 fF in 149.7 ps and
4.2 fF in 39.5 ps. The path starts at an output buffer's read pointer
clocked at 820.3 ps and ends at a register clocked at 730.0 ps, so 90 ps of
skew stand against it as well. Without these two buffers the class's worst
is ``entry_data[88]`` at -57.5 ps, through an INVx1. The other classes miss
by 16.6 ps or less: the eviction merge's return queues (4 endpoints, -16.6 ps)
and the verdict merge's head registers (18, -7.8 ps).

The last repair's hold repair checks setup on placement estimates for the
nets that it adds, and the router's wires for them came out three to four
times as long. A hold repair in the last repair that leaves setup margin for
that, or keeps its buffers beside their loads, is the next step.

Top-27's checks
---------------

``signoff run signoff/conntrack_top.toml -j 8 --record --only ...`` ran on
top-27's final layout (09:41 to 11:20) with every check but the
DRC deck, the bench, the mutants and the faults; the bench and mutants ran
in CI at commit a1e3b15 on the same RTL. The DRC deck ran beside it
(``--only drc -j 6``, 1 h 27 min). Partition-13's sign-off run lay under the build
folder, so each partition counts with its own run's power.

================ ======= ===========================================================
Check            Verdict Figure or first miss
================ ======= ===========================================================
slack            open    setup -89.6 ps at SS (46 of 30,889 endpoints, TNS
                         -0.68 ns), read pointer to ``entry_data[81]``; hold
                         -3.2 ps at FF (2 endpoints) at the scan input of
                         ``return_evict_data[155]``
electrical       open    slew 414 ps at SS at ``_54072_/A``, the 81 loads of
                         ``net62441`` (137 pins over 320 ps at SS, 82 at TT)
ir               fail    VSS 2.48%, VDD_TRK 1.99% (limit 1.6%), VDD 0.86%
drc              fail    only on its pending row, which had nothing left under
                         it: no marker in the 875 of 4,374 windows drawn
routing          pass    6 of 6 items
levels           fail    only on its pending row, which had nothing left under
                         it: partition-13's run passes on this GDS and RTL
goals            error   the bench's figures were not measured, since this run
                         left the bench out
power            pass    476.6 mW, each partition at its run's 55.34 mW
clocks           pass    port registers from their mean and clock-pin slew
lvs              pass    7 of 7 items
gatesim          pass    24 of 24 items
rtl, equiv       pass
crossings, sdc   pass
coverage, grid   pass
constrained      pass
exceptions       pass
================ ======= ===========================================================

The project's own checks on the same layout:

- ``make clock-check``: clk_core registers from 736.9 to 898.0 ps at SS
  (mean 800.8 ps, skew 161.1 ps; top-22e 187.3 ps), 503.0 ps mean at FF
  (skew 88.8 ps). Clock slew 96.7 ps at TT at ``_62469_/CLK``, 24 pins over
  60 ps: fails (top-22e 105.9 ps).
- ``make flat-timing`` with partition-13: setup -89.6 ps at SS; hold
  -4.6 ps at SS and -11.0 ps at FF at ``u_ingress_buffer.input_data[269]``
  in func_on (-11.4 ps in func_off); scan_shift passes. Fails.

Not done
--------

- A last repair whose hold buffers keep setup margin on the routed wires,
  and a way to the slew at net62441's 81 loads; then an ECO on the final
  database for what is left.
- The DRC deck and sign-off on top-27 ran in runs of their own; no full
  sign-off run in one piece.
- Regions for the eviction path's stages (branch ``evstage``), judged
  routed: the eviction class fell from -106.5 ps routed to -16.6 ps after
  the repairs, so it no longer leads.
