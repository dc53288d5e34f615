Top on partition-13's views (top-19)
====================================

Top-19 is the main flow's top, the flow of top-15, built from synthesis on
the views of partition-13, the signed-off partition. It is the first top
with the trunk clock tree and the redrawn power grid to be routed. Each
stage ran on 8 threads, the detailed route and the repair on 14.

First start: trunk rule at double width
---------------------------------------

The first start (commit 424183e) reached global routing in 22 minutes,
with no overflow and setup -218.1 ps. Its detailed route did not converge.
After 22 iterations and 1 h 38 min it still had 732 markers, against 666
after the 16th, and it was stopped. Every marker lay on a clock trunk net,
all of them of one rule::

    [INFO DRT-0199]   Number of violations = 750.
    Viol/Layer          M4     M5     M6
    Rect Only          165    552     33

The 79 nets were the trunk and leaf-tap nets under the rule
``clock_trunk``, which doubled both width and spacing on M4 to M7. The
markers sit at the buffers' pins, where a double-width wire meets the via
stack down to the pin, and the kit marks every layer from M2 to M7 as
rectangles only. Top-11's tree, with the tree builder's rule of double
spacing alone, had routed clean. The rule now keeps double spacing at the
default width (commit ebd518f). The clock estimates already used M5's
default width, so the tree's own design is unchanged.

Second start
------------

The clock tree stage (commit ebd518f) gave the same timing as the first
start, since the rule does not enter the placement estimates. Global routing
had no overflow (2.08 m of wire, 8 minutes). The detailed route took 50 min
25 s with a peak of 28.0 GB and ended with no marker after seven iterations
(23,566 after the first), 1.96 m of wire, 42% of it on M2.

The repair on the routed database stopped twice in its rebalancing of the
strips' clock groups, a loop with a bound that fails when it is reached.

- It counted every strip feed's pads by the step of one pad (7.4 ps at the
  first feed), but pads stacked ahead of one buffer add about 27 ps each.
  Eight pads then moved ``clkspine_south_feed_q0_1`` from 721.7 to 940 ps
  against a target of 792 ps, and 419 groups ended off target. Each round
  now measures the step of the pads that it changed, and the next round
  counts by it (commit 79b04a5).
- With measured steps, every group lay between 777.5 and 811.9 ps. Two
  groups stayed over half a pad (14.5 ps) from the target: one late with no
  pad to take out, and one that took and gave back a pad in turn. No pad
  now goes in within 0.6 of a step, and a group without pads may stay late
  by up to a pad (commit 5e03b45).

The third repair balanced the groups from 775.6 to 811.9 ps around a
target of 792.0 ps in three feed rounds and three group rounds::

    eco: feed round 0, 16 pads added or taken out
    eco: group round 0, 166 pads added or taken out at a step of 25.3 ps
    eco: group round 1, 8 pads added or taken out at a step of 28.1 ps
    eco: strip groups from 775.6 to 811.9 ps, target 792.0

=========================== ========== ========== ========== ==========
Stage                       Setup WNS  Setup TNS  Hold WNS   Hold TNS
=========================== ========== ========== ========== ==========
clock tree                  -164.6 ps  -11.5 ns   -90.3 ps   -49.2 ns
global route                -229.1 ps  -24.3 ns   -84.4 ps   -38.7 ns
routed, extracted           -178.0 ps  -18.3 ns   -79.3 ps   -37.6 ns
=========================== ========== ========== ========== ==========

All rows are OpenROAD's (setup at SS, hold at FF), on placement estimates
at the clock tree, global-route parasitics after it and the kit's
extraction on the routed layout. Against top-11's routed layout (-224.3 ps,
-19.9 ns; hold -153.2 ps) setup is 46 ps better and hold 74 ps better.

On the routed layout the worst paths are::

    -178.0  u_evict_stage_0_1.out_valid -> evict_empty
    -143.5  lane_request[238] -> u_request_slice_7.req_data_n[238]
    -133.6  u_verdict_merge.g_stream[1].u_tag_fifo.read_pointer[1] -> g_stream[2].u_tag_fifo.count[3]

At global route the alarm buckets to the alarm sender were worst
(-229.1 ps), as on top-15. The eviction status ``evict_empty`` takes the
valid bits of 13 registers spread along the south strip in one cycle, the
same class that top-20 showed (``runs/top_floorplan.rst``).

The clock check (``scripts/clock_check.sh`` on the routed database with
its extracted parasitics, ``build/clock_check/top19_route``) read the trunk
tree before the repair's pads. In func_on the top's 12,874 clk_core
registers lie between 721.4 and 857.7 ps at SS (skew 136.3 ps, mean
762.1 ps), against 245.3 ps of skew on top-11's repaired layout. The
partitions' clock pins lie between 429.4 and 442.0 ps. The check fails on
clock slew at TT: 149.0 ps at the clock input of ``_57576_``, with 27 pins
over 60 ps. The SLVT share (7.4%) and every floorplan item pass, the scan
chains among them.

Repair on the routed database
-----------------------------

After the rebalancing, OpenROAD read setup -199.2 ps and hold -87.7 ps on
the extraction (``6_eco_rebalanced``). The repair then resized 1,315 cells
(1,309 of them to another threshold voltage), put in 454 hold buffers and
its slew buffers, placed 7,110 new or resized cells with a free site on
either side, and routed 13,908 nets of changed cells and 10,765 of their
neighbours again.

Its detailed route stopped twice in the third iteration on pins that the
router found without an access point (DRT-1231), both times on one of two
flops, ``east_evict_data[285]`` and ``east_evict_data[251]``, and the fallback
took out only the wires near the last one named. It now takes out the wires
within 2 um of every pin that the router names. The fourth start (commit
6590d7d, 14 threads) stopped once on both flops, took out 199 nets near
them, and its second try ran through: 41,571, 4,214, 3,143, 1,888 and 1,842
markers after the first five iterations, then 1,842 for 60 more. The
markers lie in three crowded places: the south strip at the centre (where
the verdict merge lies), the south strip at the east end (the eviction
merge) and the north strip at the centre::

    597 Recheck, 498 Lef58EolKeepOut, 301 Short, 240 Metal Spacing,
    111 Lef58CutSpacingTable, 92 Lef58SpacingEndOfLine, 3 Cut Short
    (1,095 on M2, 497 on M3)

On the repair's extraction setup is -164.9 ps and hold -51.4 ps
(``6_trim_start``). The last repair sized setup paths to -79.0 ps, put in
its hold buffers, placed 1,814 new or resized cells and routed 3,577 nets
again, and its detailed route from the 1,842 markers was in its second
iteration when the stage ran out of its hour. Started again with a 3 h limit
on 12 threads (``FLOW_TIMEOUT=10800 FLOW_THREADS=12`` on the command line),
the same last repair routed to 8,286 and then 309 markers, so most of the
repair's 1,842 cleared once their nets were routed again. It then stopped
on a pin without access point, on the flop
``u_evict_merge.g_queue[5].u_return_queue.entries_n[132]``, took out 164
nets and started its detailed route again.
That run was stopped 5 minutes later to give the machine's memory to
top-22e's detailed route, so top-19 has no final stage.

Every one of the 1,309 resized cells of the repair moved with a free site
on either side and had its nets routed again, though the kit's three
threshold-voltage flavours of a cell have the same footprint and pins (the
LEFs differ only in the implant layers, on all 424 pairs). From commit
567ed05 on, a swapped cell keeps its place and wires. Whether the
stall came from these moves was not shown.

Not done
--------

Top-19 did not reach its final stage, so it has no sign-off run, flat
timing, views, power-sequence simulation on its final netlist or IR maps.
The top's RTL and floorplan moved on to top-22 (``runs/top_floorplan.rst``),
and these belong to that top now.
