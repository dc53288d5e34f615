Top: regions for every register level of the eviction paths, and buffers in the channels (top-30)
=================================================================================================

Top-30 is the top on the RTL of commit 534c724 and partition-14's views, as
top-29 (``runs/top_regions.rst``), with two changes to its flow.

Eviction path levels
--------------------

Top-29's routed extraction missed setup by 88.2 ps at ``evict_empty`` and by
80.6 ps at the eviction merge's return queues. The return slices and path
stages of partitions 0 to 3 had been placed together between x = 433 and
833 um, so each path's last hop to the merge (its region starts at
x = 1,506 um) ran 700 to 1,070 um in one cycle, and ``evict_empty`` sat by the
dispatch unit at x = 805 um with its OR tree at the merge.

The floorplan (commit 5ef48df) now finds each partition's register levels
on the synthesized netlist: the registers and clock gates that its evict
data and valid pins reach through logic, then those that each level reaches,
up to the merge's unit; the credit registers, walked back from the evict
credit pin, join the level of their step. A register that two partitions'
paths reach (``return_pair_empty[0]`` and ``[1]``) stays free. Each level gets
a region over the south strip's height, at even steps from the partition's
evict pins to the merge's region; a stage that lands on another region moves
east of it, and a slice on one stays free. ``evict_empty`` joins partition
0's last stage, between its first stage and the merge. The floorplan stops
unless the levels number 3, 2, 2, 2, 1, 1, 1 and 1 and each holds at least
127 registers. Top-30's floorplan log:

======================== ====================== ============
Region                   Cells                  x (um)
======================== ====================== ============
partition 0 slice        128                    143.1
partition 0 stages       129, 130               596.8, 1,050.4
partition 1 slice        128                    345.2
partition 1 stage        129 (moved east of     941.9
                         the verdict merge)
partition 2 slice, stage 128, 129               547.3, 1,025.6
partition 3 stage        129                    1,126.7
partitions 4 to 6 slices 128 each               951.4, 1,153.5, 1,355.6
======================== ====================== ============

Each region is 4.2 to 4.3 um wide. The slices of partitions 3 and 7 lie on
the verdict merge's and the eviction merge's regions and stay free.

Trial top-28 (``runs/top_closure.rst``) had given only the stages' data
registers regions, at the same places, and was judged at global route,
where the estimates do not show this class; top-29's routed figures show
it.

Nets across the partition row
-----------------------------

Top-30's first global route (floorplan of commit 5ef48df) ran its 100
congestion iterations and began a second round with a clock net's NDR
dropped (GRT-0273). A scratch global route of the same clock-tree database
(5 iterations, congestion allowed) left 1,124 overflowing cells on M3 and
424 on M6, 200 on M7, all but 4 of them on four 2-pin nets that ran
straight over partitions 1, 2 and 4 from a buffer in the south strip to a
load in the north strip, 280 cells each. None of their pins lay beside a
partition. Counting the guides at mid-height of the row in top-29's
global-route database, the channels between partitions held 2 to 102 guides
each, so the channels had room; the global router does not detour these
nets that far. Top-29's clock-tree database had 18 such nets and no
overflow; the one whose guides were read ran on M3 along partition 1's
west edge from a buffer that the placement's repair had put in the channel.

``channel_buffers`` (``flow/conntrack_top/channels.tcl``, commit 9f4ed95)
puts a BUFx6f in the channel nearest such a net's pins, driving the pins on
the far side. The global-route stage calls it before routing and after its
repair; the repair and the last repair call it before their legalization.
On top-30's clock-tree database it buffered 10 nets and found none on a
second pass.

A scratch global route of that database with the 10 buffers (20 congestion
iterations a round, 6 threads) ended with no overflow in 33 min, after
dropping the NDR of two clock nets (``clkspine_north_leaf_0_1_net`` and
``clkspine_south_leaf_7_1_net``); top-29's needed 16 iterations and dropped
none. Where the congestion lay that those drops relieved was not read.

Stages
------

================ ============= ============ ============= ============
Stage            Top-29 setup  Top-29 hold  Top-30 setup  Top-30 hold
================ ============= ============ ============= ============
global place     -100.9 ps     none         +1.9 ps       none
detailed place   -7.2 ps       none         +1.4 ps       none
clock tree       -104.1 ps     -88.1 ps     -109.9 ps     -77.4 ps
================ ============= ============ ============= ============

Placement to the clock tree ran on 8 threads. At the clock tree the worst
setup class is the verdict merge's output buffer read pointer to its
``fifo_head`` registers (-109.9 ps), and the worst hold paths in the
stage's report are the ingress buffer's input registers from
``desc0_data``; the eviction paths are not among the worst, as on top-29 at
this stage.

Top-30's global route, stopped on legalization
----------------------------------------------

The global-route stage of commit 9f4ed95 (8 threads) buffered the same 10
nets, and its global route ended with no overflow after 1 h 41 min, having
dropped the same two clock nets' NDR (GRT-0273). On the global routes setup
read -141.1 ps (worst endpoint ``req_valid[15]``, TNS -33.7 ns) and hold
-76.7 ps (``5_groute_first.summary``). Slew repair added 63 buffers; setup
repair took the worst endpoint to -35.0 ps, with 50 endpoints left
(``u_hash_stage.input_partition[0]`` the worst), removing 4 buffers,
inserting 42 and resizing 707 cells (665 of them to a faster threshold
voltage). The second call of ``channel_buffers`` found no new net across
the row, and 47 new cells joined the regions that held them. Detailed
placement then stopped::

    [ERROR DPL-0017] cannot place instance u_verdict_merge.g_stream\[0\].u_tag_fifo.entries\[42\]$_DFFE_PP_.

That register lies inside the verdict merge's region (x = 832.4 um,
y = 18.1 um on the clock-tree database). On the clock-tree database,
detailed placement after ``channel_buffers`` and ``join_unit_regions``
passes (one scratch session), so the repair's changes are what it cannot
place.

A scratch repeat of the stage on the clock-tree database (20 congestion
iterations a round, congestion allowed, 8 threads; global route in 37 min,
-142.3 ps and -76.6 ps on the global routes) wrote the database before its
detailed placement, which stopped the same way on another member of the
verdict group (``load_slew61969``, a BUFx16f of the slew repair). On that
database every region's members lay inside their region except one:
``wire62165``, a BUFx16f whose centre lay inside the verdict region, so
``join_unit_regions`` had added it, but whose west edge lay 0.16 um over the
region's (x = 679.914 against 680.076 um). Moved inside by its overhang, or
taken out of the group, it let detailed placement pass (one session each).
From commit af683b0 ``join_unit_regions`` moves a cell that it adds inside
the region's edge; on that database, with ``wire62165`` taken out of its
group first, it joined and moved that one cell and detailed placement
passed. The change to ``flow/conntrack_top/regions.tcl`` reruns top-30 from
its detailed placement: there the join moved 90 of 2,243 joined cells
inside their region's edge (+1.4 ps, as before), and at the clock tree 2 of
1,667 (-107.3 ps setup, -78.6 ps hold, against -109.9 ps and -77.4 ps).
Its global route had begun at the end of this working session. Top-30 has
no global-route database yet.

Top-30 rebuilt, and its global route
------------------------------------

The build folder did not carry over to a new machine, so partition-14 was
built again from synthesis (``runs/partition_route.rst``, same figures at
every stage), and top-30 ran again from synthesis on its views with the
flow of commit da28772 (``make top-groute``, 8 threads, 18:28 to 19:38).
That commit gives the top's global route 20 congestion iterations a round
in place of 100. Up to the clock tree the flow is that of commit af683b0,
and the figures repeat: global placement +1.9 ps, detailed placement
+1.4 ps (2,243 joined cells, 90 moved inside their region's edge), clock
tree -107.3 ps setup and -78.6 ps hold (1,667 joined, 2 moved), 60,876
cells, 58.6% utilization.

The global-route stage buffered the same 10 nets across the partition row.
Its global route dropped the NDR of the same two clock nets
(``clkspine_north_leaf_0_1_net``, ``clkspine_south_leaf_7_1_net``) and
ended with no overflow in 38 min 36 s (1 h 41 min with 100 iterations a
round); M2 carries 29.7% of its resources and M4 21.3%. On the global
routes setup read -141.3 ps (TNS -32.6 ns) and hold -69.8 ps. Slew repair
added 65 buffers. Setup repair took the worst endpoint to -22.7 ps with 10
endpoints left, removing 2 buffers, inserting 48 and resizing 655 cells
(611 of them to a faster threshold voltage). ``channel_buffers`` found no
new net across the row, 57 new cells joined their regions, and detailed
placement passed. ``5_groute.summary``::

    5_groute: setup slow wns -23.7 tns -97.2, hold fast wns -70.2 tns -29093.4, 60998 cells, utilization 58.6%, SLVT 7.3%

Top-29's stage ended at -67.0 ps and -70.4 ps. The worst setup paths run
from ``u_ingress_buffer.spare_valid[0]`` to the hash stage's
``input_partition`` registers (-23.7 ps, -20.5 ps and -11.3 ps), then a
return queue's count to ``u_return_slice_4.evict_credit_pulse``
(-10.3 ps) and ``lane_select[15]`` to ``req_valid[15]`` (-7.1 ps); no
other eviction path is among the five worst. Hold is left to the repair on
the routed database, as on every top.

Not done
--------

Top-30's detailed route (3 h 33 min on 14 threads for top-29), repair,
last repair, final stage and sign-off, its clock and flat-timing checks,
and the netlist simulations on its final netlist. The working session
ended before the detailed route could finish, so it was not started.
Whether the eviction levels meet setup shows only on the routed
extraction.
