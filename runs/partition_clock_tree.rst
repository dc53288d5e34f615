Partition: clock tree
=====================

The partition's clock tree stage (``flow/conntrack_partition/clock.tcl``) was
reworked from the detailed placement of partition-7. Partition-7's routed
layout had 155.2 ps of skew over the 4,699 registers of ``clk_core`` at SS
(latency 326.0 to 481.1 ps, mean 361.3 ps), and the one clock-gated group
``stage3[*]`` alone spread from 347.5 to 481.1 ps. Run partition-10 (commit
f23a127) is the new stage, built to global route. No detailed route was run.

Cause
-----

Three faults of the old stage made the spread.

- The tree builder stops dividing a region once it holds fewer than 15
  sinks. On the gated groups, which spread over up to 120 x 102 um, that left
  leaf-level nets driving 14 to 19 cluster buffers across 60 um, with up to
  141 ps of slew at SS on placement estimates.
- The slew passes then put a buffer at the centre of each group of far
  loads. The driver still reached those buffers over the same long wire, so
  the next pass split the same net again, and a lone far load got a repeater
  half way in each pass. The latest register, ``stage3[126]``, sat behind
  three split buffers in series; 124 buffers were added in three passes.
- The clock port, driven from a BUFx4 in the constraints, reached the root
  buffer at the centre of the tree over one long wire: 65.3 ps at TT at
  ``clkbuf_0_clk_core/A``. The
  pass meant to buffer the port never ran, because ``get_nets -of_objects``
  finds no net on a port.

Each clock gate already sits at the centre of the bounding box of its
registers, beside the root of its subtree: the tree builder moves the gates
there itself. A trial that first placed each gate at the centroid of its
registers gave a tree identical to the same trial without it (T8 below).

Fix
---

- The design's fanout limit is set to 12 while the tree is built, and lifted
  before any repair reads it. The tree builder takes it as its leaf limit, so
  leaf regions are smaller. Clock gates, which the builder clocks as a tree of
  macro sinks, are clustered by four within 40 um instead of 168 um.
- The clock port gets a BUFx12 a third of the way to the root.
- A slow net is split once. A group of far loads more than 20 um from the
  driver gets a BUFx12 half way to it. A net that was split before, or that a
  split buffer drives, gets its driver one size larger (up to BUFx24) instead
  of another stage.
- Early subtrees then get a delay buffer (BUFx2, or BUFx4 for more than four
  registers) at their input, as high in the tree as their own spread allows,
  until every register lies within 30 ps of the latest on placement
  estimates. The early registers of one leaf net share one buffer. The new
  buffers are legalized at once; left to the legalizer after the repairs,
  they had widened the spread by about 15 ps.

The log of partition-10's tree stage::

    clock: pass 1, port clk_core at 90.7 ps gets a buffer
    clock: pass 1, 89 buffers added or resized
    clock: pass 2, clknet_3_3__leaf_clk_core_regs at 55.8 ps, clkbuf_3_3__f_clk_core_regs becomes BUFx16f_ASAP7_75t_L
    clock: balance round 1, latest register 402.2 ps, 17 delay buffers
    clock: balance round 2, latest register 405.6 ps, 52 delay buffers
    clock: balance round 3, latest register 411.8 ps, 30 delay buffers
    clock: balance round 4, latest register 411.9 ps, 8 delay buffers

Results
-------

Figures of the clock check (``make clock-check CLOCK_LEVELS=partition``)
on the clock tree and global route databases are on placement estimates with
clock wires on M5, since neither database has extracted parasitics. The same
databases were also timed on global-route parasitics (a global route run
again in a session of its own, one corner a session), which on partition-7
came closer to its routed figures: skew 136.1 ps at SS against 155.2 routed
and 119.4 on estimates. The sessions' scripts were not committed.

Register latency (min / mean / max, skew) of ``clk_core`` in functional mode:

================================ ============================ ============================
Figure                           Partition-7                  Partition-8
================================ ============================ ============================
SS, estimates, clock tree        328.3 / 366.2 / 447.7, 119.4 383.4 / 396.2 / 412.3, 28.9
TT, estimates, clock tree        237.6 / 266.2 / 325.6, 88.0  285.6 / 294.8 / 309.7, 24.1
FF, estimates, clock tree        186.0 / 210.5 / 256.9, 70.9  227.4 / 236.7 / 250.9, 23.5
SS, estimates, global route      328.3 / 366.2 / 447.7, 119.4 383.4 / 396.2 / 413.1, 29.7
SS, global-route parasitics      341.7 / 380.2 / 477.7, 136.1 393.7 / 411.2 / 443.2, 49.6
TT, global-route parasitics      245.6 / 277.2 / 349.6, 104.0 292.4 / 306.7 / 334.2, 41.8
FF, global-route parasitics      not run                      234.4 / 245.5 / 273.1, 38.7
SS, routed and extracted         326.0 / 361.3 / 481.1, 155.2 not run
================================ ============================ ============================

================================ ====================== ======================
Figure                           Partition-7            Partition-8
================================ ====================== ======================
Worst clock-pin slew, TT, est.   65.3 ps (1 pin > 60)   44.2 ps
Worst slew, TT, global routes    87.6 ps (17 pins > 60) 66.0 ps (12 pins > 60)
Macros' latency, SS, est.        376.9 to 439.8 ps      398.6 to 428.8 ps
Clock buffers                    933                    1,065
Setup, clock tree (WNS, TNS)     -4.1 ps, -9.2 ps       +0.2 ps, 0
Hold, clock tree                 +7.6 ps                +14.4 ps
Setup, global route              -1.0 ps, -1.0 ps       +1.7 ps, 0
Hold, global route               +9.4 ps                +3.3 ps
Cells, utilization, global route 29,618, 55.3%          29,447, 55.3%
================================ ====================== ======================

The clock buffers are 783 BUFx12, 170 BUFx8, 3 BUFx4, 2 BUFx24 and 107
BUFx2 delay buffers, of which 89 come from the splits and 26 from the tree
builder's own delay buffers. Global routing ended with no overflow.

Trials
------

Each trial ran from partition-7's detailed placement. Trials with stage
figures ran the whole tree stage and global route (``flow/lib/cts.tcl`` and
``flow/lib/groute.tcl``) on 2 threads; the others built the tree only, without
repair or legalization. Latency is at SS on placement estimates, in ps;
slew is the worst clock network pin at TT. Setup and hold are WNS at SS and
FF.

==== =============================== ======================= ===== ===== ==== ===== ============= =============
No.  Change                          SS min / mean / max     SS    TT    TT   Clock Clock tree    Global route
                                                             skew  skew  slew bufs  setup / hold  setup / hold
==== =============================== ======================= ===== ===== ==== ===== ============= =============
T0   partition-7's stage             328.3 / 366.2 / 447.7   119.4 88.0  65.3 933   -4.1 / +7.6   -1.0 / +9.4
T1   fanout limit 8                  334.0 / 366.4 / 457.8   123.8 93.7  65.3 1,357 -5.9 / -30.0  +5.8 / -28.9
T2   port buffer                     348.6 / 383.7 / 462.1   113.5 85.0  41.0 936
T3   split by copies of the driver   358.6 / 392.7 / 514.1   155.5 109.4 68.4 991
T4   split every load, one stage     473.2 / 574.9 / 820.8   347.5 252.2 69.4 1,069
T5   T2, delay to 40 ps              423.6 / 448.9 / 471.9   48.3  38.2  40.9 1,076
T6   T5, fanout limit 8              432.3 / 450.5 / 472.3   40.0  31.5  40.3 1,472
T7   T5, fanout limit 6              444.0 / 460.1 / 484.0   40.0  34.8  39.6 1,544
T8   T6, gates at their centroid     as T6
T9   T6, clusters of 25 um           419.6 / 448.9 / 468.1   48.5  39.9  40.3 1,443
T10  T6, split once                  392.7 / 411.0 / 432.5   39.8  34.0  40.8 1,399
T11  T10 without fanout limit        361.4 / 391.6 / 413.4   52.1  39.9  54.9 976
T12  T10, delay to 30 ps             401.9 / 414.1 / 431.8   29.8  23.3  40.8 1,432
T13  T12, fanout limit 12            393.2 / 409.6 / 422.7   29.5  25.3  45.3 1,061
T14  T13, gate clusters of 40 um     387.8 / 404.1 / 419.6   31.8  25.9  44.1 1,080
T15  T14, delay buffers legalized    383.4 / 395.9 / 411.9   28.5  24.1  44.2 1,065
T16  T13, whole stage                383.0 / 409.2 / 427.1   44.2  35.2  42.2 1,061 -9.2 / +7.1   -15.8 / +13.8
T17  T12, whole stage                389.5 / 414.3 / 432.2   42.7  33.0  41.4 1,432 -8.2 / +5.4   +5.2 / -10.8
T18  T15, delay to 20 ps, whole      405.4 / 415.9 / 438.3   32.9  21.9  44.2 1,261 -1.2 / +13.9  +15.6 / +10.6
T19  T15, whole, partition-10        383.4 / 396.2 / 412.3   28.9  24.1  44.2 1,065 +0.2 / +14.4  +1.7 / +3.3
T20  T19, split limit 40 ps          414.6 / 431.5 / 448.1   33.5  29.0  43.4 1,123 -1.3 / +1.2   +11.7 / -7.2
T21  T19, far groups a third of way  384.2 / 396.4 / 414.5   30.3  25.6  53.4 1,067 -0.5 / +3.6   +12.1 / +13.1
==== =============================== ======================= ===== ===== ==== ===== ============= =============

What the trials showed:

- A fanout limit alone (T1) halved the splits but left their chains, and the
  macros' clocks came 88 ps after the registers' mean, which left hold at
  -30 ps after repair.
- Splitting by copies of the driver (T3) keeps the number of stages, but each
  copy hangs a long wire on the net above it; the passes then climbed the
  tree and ended in repeater chains. Giving every load of a slow net a buffer
  (T4) never converged on the nets whose slew comes from the wire.
- Delay buffers alone (T5) reach about 40 ps of skew, at a mean latency 80 ps
  above partition-7's. Splitting once (T10) took 40 ps of that back, as the
  latest registers no longer sit behind chains.
- Without the fanout limit (T11) the tree is smaller, but a stage-5 leaf net
  stays at 54.9 ps at TT on estimates and the skew at 52 ps.
- Whole stages widen the spread by about 15 ps, from the legalizer's moves
  of the new buffers (T16 against T13), until these are legalized as they go
  in (T19). A 20 ps window (T18) ended later and wider, as each round's
  buffers load the nets above them.
- Setup at global route fell to -15.8 ps in T16, on the input ``req0_valid``
  to a request-queue register among the earliest of the tree: the port
  budgets follow the mean clock arrival. In T19 the same input's worst path
  has positive slack.
- Balancing on global-route parasitics inside the stage (one global route,
  then incremental ones for each round) was tried and stopped: the latest
  register rose from 492 to 506 ps over six rounds without converging.
- T20 (lower split limit) lost hold at global route. T21 (far group buffers a
  third of the way) had 69.4 ps of slew at TT on global-route parasitics, on
  stage-5 registers, against 66.0 for T19.

Open
----

- Skew on the routed layout is not known: the stage was not routed. On
  global-route parasitics it is 49.6 ps at SS, over the aim of about 40.
- Clock-pin slew at TT on global-route parasitics is 66.0 ps, on 12 pins
  over 60: the inputs of four split buffers (``clkbuf_split_117432``,
  ``127433``, ``467467``, ``487469``) and eight registers of
  ``g_way[6].read_clk``. Partition-7 had 87.6 ps on 17 pins at the same
  point. The placement estimates, which the split passes judge, read 44.2 ps.
  The repair on the routed database still splits nets over its own limit on
  extracted parasitics.
- Mean insertion delay rose from 366.2 to 396.2 ps at SS on estimates (380.2
  to 411.2 on global-route parasitics). The top's tree must match the
  partition's new views once they are written.
- Hold at global route is +3.3 ps, against +9.4 ps on partition-7: the
  repair there stopped short of its 15 ps margin on both
  (``RSZ-0064``).
- The clock check ends CLOCK-CHECK FAIL on both databases, as on
  partition-7, only on the floorplan's utilization (55.20% and 55.29%
  against 52% +- 2); every clock item passed.

Routed: partition-12
--------------------

Partition-12 is commit 01f1804's flow (this tree, the repair on the routed
database and the last repair) from synthesis to sign-off, on 8 threads. Its
synthesis and detailed placement are identical to partition-7's, and its
clock tree and global route repeat partition-10's figures.

============================ =========== ========== ======== =========
Stage                        Setup WNS   Setup TNS  Hold WNS Markers
============================ =========== ========== ======== =========
clock tree                   +0.2 ps     0          +14.4 ps
global route, repaired       +1.7 ps     0          +3.3 ps  0 overflow
routed, extracted            -34.0 ps    -230.4 ps  +3.4 ps  0
repaired, estimates          -5.3 ps     -5.3 ps    -6.0 ps  656
last repair                  -5.4 ps     -5.4 ps    +9.7 ps  0
sign-off                     -5.4 ps     -5.4 ps    +9.7 ps  0
============================ =========== ========== ======== =========

The routed layout is 22 ps better than partition-7's (-56.3 ps). The repair
split three clock nets at 63.2 ps (79.0, 70.9 and 126.7 ps at SS). Its
router stopped once on a pin without an access point (``stage2[86]``),
took out the wires of 190 nets within 2 um and then stayed at 656 markers,
mostly metal spacing of clock nets to the rails on M1 and M2. The last
repair's router took them to 0.

Sign-off ended SIGNOFF FAIL with 26 checks passed::

    fail setup/func/SS: -0.005364 ns (at least 0), stage3_supersedes$_DFF_P_/QN to g_way[5].u_way.u_ram/wd_in[44]; 1 of 10578 endpoints miss, by 0.005364 ns in all
    fail slew/func/TT: 6 pins over; worst _39643_/A1 0.322 ns (at most 0.32), _35918_/A2 0.322 ns (at most 0.32)
    fail slew/func/FF: 16 pins over; worst _39643_/A1 0.3354 ns (at most 0.32), _35918_/A2 0.3354 ns (at most 0.32)

The setup path passes a NOR2x1 of 149 ps at 168 ps of slew. The slew misses
are the loads of an AND2x2 with 13 loads and of a BUFx10 with 49, over the
limit at TT and FF only, which the flow does not time for slew. The clock
check ends CLOCK-CHECK FAIL on 2 pins:

============================== ============ ============
Figure                         Partition-11 Partition-12
============================== ============ ============
SS latency min / mean / max    not kept     379.5 / 400.0 / 489.7
skew at SS                     155.6 ps     110.2 ps
skew at TT, FF                 not kept     95.6 ps, 86.0 ps
worst clock network slew, TT   59.6 ps      125.2 ps
============================== ============ ============

The 125.2 ps is at the input of ``clkbuf_split_477468``. The tree stage put
that buffer and three like it (``457466``, ``467467``, ``487469``) half way
to their far loads, which lay over an SRAM, and the legalizer moved them to
the SRAM's far edge at x = 113.0 um, 37 um from their driver
``clkbuf_3_6_0_u_select.stage_clk`` at (76.2, 79.4). The repair's split
then found every point on the line to those loads under the SRAM and put the
second driver beside the first, so both halves keep the long wire. The same
four buffers were among the 12 pins over 60 ps on partition-10's global
routes. The skew of 110.2 ps comes from the registers behind them (the
latest at 489.7 ps).

The flow went back to partition-11's tree stage at commit 5d87a9e, so that
it rebuilds a signed-off partition, and this tree stays a trial. Its next
version must keep split buffers on the driver's side of a macro, judge the
repair's split on the loads that fail rather than on the farther half, and
repair slew at TT and FF after the last hold repair.
