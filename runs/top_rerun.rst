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

Detailed route
--------------

The detailed router ran on 14 threads, alone on the machine but for the
partition's final stage and views in their first minutes: 56 min 13 s, with
a peak of 27.1 GB (``/usr/bin/time``), 0 violations at the end. The wire came
to 1,910,971 um, 43% of it on M2 (816,650 um), much as on top-10; the
global route still had the same adjustment on every layer.

On the extracted layout (OpenRCX with the kit's rules) setup misses by
224.3 ps (TNS -19.9 ns) at SS and hold by 153.2 ps (TNS -157.5 ns) at FF,
against -337.4 ps and -193.3 ps on top-10.

Repair on the routed database
-----------------------------

The first start stopped at once with EST-0104 (inconsistent parasitics
state): the repair now estimates on the placement before it reads the
extracted parasitics, so that the nets it changes are timed on Steiner trees
and layer RC, and the pads that it takes out of the partitions' clock chains
are taken out in the database, behind the estimator. The repair now
estimates again and reads the extracted parasitics once more after those
pads are out.

- Clock chains: 9 pads out; the pins then lie between 874.9 and 925.9 ps,
  and timing on the extracted layout reads -211.9 ps setup and -135.3 ps
  hold.
- Setup: 716 cells resized (701 to a faster threshold), 6 buffers in and 5
  out; 249 endpoints missed at the start.
- Hold: 10,496 endpoints missed at the start, the worst by 200.7 ps (TNS
  -129.4 ns) at the scan input of ``east_evict_data[467]``; the repair's own
  estimate at its end was -106.1 ps (TNS -18.5 ns). Its log reports 15
  buffers inserted and 371 cells resized, but the final netlist holds 9,740
  cells named ``hold*``, against 9,364 on top-10, and 9,751 more cells than
  the routed layout; the log's count is not the number of buffers.
- Slew and capacitance were repaired once more after the hold buffers.
- Each of the 10,464 new or resized cells was placed with a free site on
  either side. The nets of the changed cells (20,381) and 11,696 nets of
  their neighbours were routed again: 40,687 violations after the first
  pass, 0 after the fifth. No DRT-1231.

The repair took 1 h 39 min on 14 threads with a peak of 32.8 GB; its
detailed route shared the machine with a CI run for its first 40 minutes.

============================ =========== ============ ========== ============
Stage                        Setup WNS   Setup TNS    Hold WNS   Hold TNS
============================ =========== ============ ========== ============
global route                 -312.5 ps   -27.4 ns     -157.4 ps  -149.5 ns
routed, extracted            -224.3 ps   -19.9 ns     -153.2 ps  -157.5 ns
repaired, global-route est.  -69.1 ps    -0.2 ns      -205.9 ps  -247.8 ns
repaired, routed, extracted  -203.9 ps   -6.4 ns      -75.6 ps   -11.9 ns
============================ =========== ============ ========== ============

All rows are OpenROAD's (setup at SS, hold at FF). The third is the repair's
report after its detailed route, on global-route estimates; the last is on
the kit's extraction of the final layout (65,168 cells, 58.6% utilization).
Against top-10's repaired layout, setup is 96 ps better (TNS -6.4 against
-78.6 ns) and hold 65 ps better. The final stage found no fill more than
25 um from a tap (0 taps put in, against 46 on top-10).

Flat timing and clock check
---------------------------

``make flat-timing`` (both levels' final netlists, partition-4 in all eight
placements, every mode and corner) fails with setup -284.9 ps at SS in
func_on, hold -108.6 ps at SS and -86.3 ps at FF, and scan_shift hold
-25.4 ps at FF (top-10: -340.1, -170.8, -140.4 and -58.8 ps). The worst
setup path runs from the input ``evict_ready`` to
``u_evict_merge.priority_mask[6]``. Its input delay counts from the mean
clock arrival of the registers (1,194 ps, one of the partitions'), its
capturing register is clocked at 1,019 ps, and the repair put two hold
buffers (272 ps) on it. Excerpts: ``excerpts/top-11_flat_*.txt``.

``make clock-check`` on the top fails on slew at TT: 260.7 ps at the input of
``clklocal_1018``, with 71 clock network pins over 60 ps (118 on top-10). Of
those, 2 are register clock pins (66.6 ps), against 45 on top-10 (154.8 ps);
the rest are inputs of upper local buffers, whose nets still span up to
220 um. Skew of clk_core's 12,403 registers is 245.3 ps at SS, 195.2 ps at
TT and 160.9 ps at FF (top-10: 316.1 ps at SS).

Power-sequence simulation
-------------------------

``make power-sequence-netlist NETLIST="build/top/6_final.v
build/partition/6_final.v" POWER_DIR=build/power_top11`` ran on top-11's
final netlist with partition-4's in all eight placements and passed
(POWER-SEQUENCE PASS): 3,634 descriptors accepted and 3,634 verdicts, 1,918
of them bypass verdicts, through off, on and off again, in 4 min 54 s.

Sign-off run
------------

``signoff run signoff/conntrack_top.toml -j 8 --record`` ran on top-11's
final layout with every check but the DRC deck (``--only`` with all other
checks), which was left out for time: 1 h 22 min 37 s, peak 23.1 GB. For
about 40 minutes of it, a partition route that a ``make top-picture`` had
started by mistake (the partition's stage stamps no longer match its built
layout) shared the machine, until it was stopped by hand; that route wrote
nothing that the run read. The verdict is SIGNOFF PARTIAL with 23 checks
passed, no check failed, DRC not run, and these open under
``signoff/pending``:

- slack: setup -205.3 ps at SS in func_on (174 of 28,807 endpoints, 6.5 ns
  in all), from ``evict_ready`` to ``u_evict_merge.priority_mask[6]``; hold
  -108.6 ps at SS at the scan input of
  ``u_verdict_merge.g_stream[0].u_tag_fifo.entries[5]`` (347 endpoints);
- electrical: 2.089 ns of slew at the scan input of
  ``u_verdict_merge.g_stream[4].u_tag_fifo.entries[181]`` (135 pins over
  320 ps at SS); ``hold63172/Y`` drives 26.6 fF against 23.0;
- clocks: port registers up to 115.2 ps from their mean at SS against 58.8
  (822 of 1,045); clock-pin slew 66.6 ps at TT on 2 pins;
- ir: 1.75% on VDD, 6.44% on VDD_TRK and 2.17% on VSS, against 1.6%;
- levels: the partition's own report reads OPEN.

LVS, routing (no short, open or marker) and sdc now pass; on top-10 they
failed on the uncut rows and on the scan outputs' budget. The figures are in
``runs/signoff.csv``.

The DRC deck ran afterwards on the same layout in a run of its own,
``signoff run signoff/conntrack_top.toml --only drc -j 6``: 1 h 13 min with
a peak of 9.3 GB, beside other work. Its three items pass: the deck ran on
875 of the die's 4,374 windows, which the command draws, and found no
judged marker there (530,004 markers lie in 18 rules that the command does
not judge, since stock blocks break them too). The run failed only on the
pending row for DRC, which nothing failed under any more; the row is gone.
Whether the windows drawn cover the band where top-10's rows were uncut
was not looked at.

Static drop on VDD_TRK
----------------------

The sign-off run's current file for VDD_TRK shows where the drop builds up.
Each partition's 79 mA (55.2 mW at 0.7 V) enters the top's grid along one
column, at the partition's centre, on each of its M6 pins, and flows from
there through the M7 straps, sideways along the M8 straps and up the M9
straps to the six nearest VDD_TRK bumps, 18 to 65 um away. Summing I^2 R over
the wires, with each layer's strap width, puts 33% of the loss on M6, 34% on
M8 and 28% on M9.

The same solver on top-12's floorplan database, with the partitions' power
and the bumps of the sign-off configuration, reproduces the 6.44% and takes
seconds, so grids can be compared before any placement:

=============================================== ===========
Partition grid                                  VDD_TRK drop
=============================================== ===========
as built (M7 10.8 um, M8 10.8 um, M9 25 um)      6.44%
M9 straps at 12.5 um                             6.28%
M9 at 12.5 um and M7 at 5.4 um                   5.46%
=============================================== ===========

M8 cannot be wider than 2 um (PDN-0107), and two tries with M8 at a 5.4 um
pitch left the partitions' pins unconnected in the solver (PSM-0069); neither
was traced further. Halving the pitch of M7 and M9 alone does not come near
the 1.6% that the top is given. The grid needs far more sideways
conductance between the partitions' centres and the bump columns than M8 at
2 um on a 10.8 um pitch gives. Nothing of this is in the flow yet.
