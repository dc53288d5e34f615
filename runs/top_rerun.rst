Top: second pass from the floorplan (top-11)
=============================================

Run top-11 rebuilt the top from its floorplan with the scripts of commits
c6270db to edf962c (floorplan to global route) and the partition's views of
partition-4, which the top's earlier runs used too.

Why the rows were not cut
-------------------------

The sign-off run of top-10 found VDD shorted to VDD_TRK (LVS), 16 shorts of
VDD to the partitions' M2 obstructions (routing), 5,220 V1.S.1 markers
(DRC), and four n-wells without a tap, all at y = 134 to 136 um. The
floorplan of top-10 had eight rows, ROW_492 to ROW_499 (y = 133.92 to
135.81 um), that ran the whole width of the core, through all eight
partitions. Every other row was cut at the partitions. These are the rows of
the eight registers that the floorplan fixes in the channel at the centre of
the partition row: the rows that the tap stage, which cuts rows at the macros,
left whole are exactly those that held a fixed cell when it ran.

The top's floorplan now cuts the rows at the partitions itself
(``cut_rows``) before it fixes any cell. On top-11 the 992 rows became 5,792,
the tap stage then found nothing more to cut, and it placed 12,672 taps and
1,984 end caps. The floorplan check (``scripts/check_floorplan.tcl``) has a
new item, rows, that fails where any row runs under a macro: on top-10's
floorplan it reports 64 row and macro overlaps, on top-11's none. The bad
floorplan case of ``make flow-check-cases`` must fail it too.

Placement, clock tree and global route
--------------------------------------

================= =========== ============ ========== ============ ============
Stage             Setup WNS   Setup TNS    Hold WNS   Hold TNS     Time
================= =========== ============ ========== ============ ============
global placement  -279.3 ps   -1.4 ns      none       none         11 min
detailed place    -66.5 ps    -0.2 ns      none       none         1 min
clock tree        -349.1 ps   -12.4 ns     -117.9 ps  -110.1 ns    3 min
global route      -312.5 ps   -27.4 ns     -157.4 ps  -149.5 ns    13 min
================= =========== ============ ========== ============ ============

Each row is OpenROAD's, from its stage's log, on placement estimates up to
the clock tree and on global-route estimates after it; setup at SS, hold at
FF; ideal clocks before the clock tree. The worst path of the placed design
with ideal clocks runs from an hclk register of the control block to a
clk_core register (a crossing timed by set_max_delay). The clock tree is the
second of two on this placement (``runs/top_clock_tree.rst``); its leaf nets
span at most 49.5 um. The global route has no overflow, 2.02 m of wire, and
26.6% of M2's capacity in use, as on top-10. Against top-10 at the same
stage, setup is 83 ps better and hold 25 ps better.
