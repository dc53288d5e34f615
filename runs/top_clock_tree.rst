Top: clock tree
===============

The top's clock tree was built three times from the placement of run top-7. Both
runs read the partition's insertion delay from the partition's slow view and
time the top at SS with the views of the eight placements.

top-8 (commit bcbec96) let OpenROAD's tree builder grow the tree of the
strips from the ``clk_core`` port. The builder treated the 290 clock gates as
a tree of their own and delayed the ungated registers by chains of up to 29
buffers to meet them. It also left unbuffered wires of several hundred
micrometres across the 6:1 strip. Registers were clocked from 1,270 to
1,852 ps. Setup missed by 421.7 ps and hold by 413.7 ps.

The worst path of top-8 shows both faults. The launching register is clocked
at 1,845.6 ps, through 29 delay buffers and a leaf buffer whose wire alone
takes 433 ps. The capturing clock gate is clocked at 1,231.8 ps::

     24.32  779.92 ^ delaybuf_262_clk_core/Y (BUFx12_ASAP7_75t_L)
    ...
    433.14 1844.55 ^ clkbuf_leaf_156_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
      1.02 1845.57 ^ u_verdict_merge.g_stream[1].u_return_queue.count[0]$_SDFF_PP0_/CLK
    ...
      1.08 2407.84 ^ _55498_/CLK (ICGx1_ASAP7_75t_R)
           -421.66   slack (VIOLATED)

top-9 (commit 3a2c775) builds the upper tree itself. Each strip has an H-tree
four levels deep with a buffer at least every 100 um, so that its 16 leaves
lie the same length of wire from the root. The south strip's tree hangs from
a chain down the channel at the centre of the partition row. In each
sixteenth of a strip the registers and the clock gates get taps of their
own. Each clock gate moves to the centre of its registers; the two gates
whose registers spread over more than 300 um are cloned. The builder grows
only the local trees under the taps and the clock gates. Each partition's
clock gate has a chain of its own from the root. Delay buffers then go in
ahead of each strip's tree, where all its registers share them, and ahead of
each tap and clock gate, until every group of registers is clocked with the
partitions' registers.

Before the delay buffers, the groups' mean clock arrivals ran from 572.7 ps
(the clock gates of partitions 3 and 4, beside the port, with the
partition's 292.4 ps added) to 1,189.5 ps (partition 7 at the east end).
After 1,567 delay buffers they lie between 1,244.8 and 1,282.6 ps.

=============== ============= ============= ============ ============
Run             Setup WNS     Setup TNS     Hold WNS     Hold TNS
=============== ============= ============= ============ ============
top-8           -421.7 ps     -72,502 ps    -413.7 ps    -409,996 ps
top-9           -318.6 ps     -6,083 ps     -155.8 ps    -95,365 ps
top-10          -360.8 ps     -11,742 ps    -125.9 ps    -139,210 ps
=============== ============= ============= ============ ============

The worst setup paths of top-9 now end at the enables of the clock gates
``_55654_``, ``_55659_`` and ``_55660_``. Their enables come from the
dispatch logic and from the ``desc1_valid`` input. A clock gate is clocked
before its registers by its own delay and its tree, so its enable has that
much less of the cycle. The hold misses are between groups whose delay
buffers are not shared, where the 5% derates of the constraints act on about
1,250 ps of separate clock path.

What the next tree should change, from these paths: fewer delay buffers
outside the shared part of each strip's tree, which needs the partitions'
clock gates fed earlier than the strips' leaves rather than the strips
delayed to the partitions; and enables of the three clock gates that arrive
earlier, which is a change of the dispatch RTL or of where its logic is
placed.

The hold misses of top-9 were read at the fast corner. The worst, from
``u_hash_stage.pair_request_n[203]`` to the scan input of
``u_request_slice_2.req_data_n[64]``, has 218 ps between the two clocks. Of
that, 282 ps lie in the last two stages of the tree that the builder grew
under clock gate ``_55636_``: it clocks 147 flops over 237 um through two
levels of buffers, with 115 um of wire on average to each flop. Delay buffers
cannot mend a spread inside one group.

top-10 (commit 049a895) builds the local trees too. Under each tap and each
clock gate the loads, sorted along the strip, go in runs of 12 under a buffer
at their centre, and those buffers in runs of 8 under the next level, until
at most 8 remain; a buffer beside each clock gate drives that last level.
Each partition's clock gate drives a buffer beside it and a chain to the
partition's clock pin, which lies up to 226 um away. The delay ahead of each
strip's tree is what four in five of its groups lack at least. The groups
then lie between 1,135.8 and 1,174.6 ps, after 1,783 delay buffers.

Hold improves by 30 ps and setup loses 42 ps. The worst setup path of top-10
runs from partition 7's ``alarm_valid`` through the isolation clamp to
``u_return_slice_7.alarm_valid_q``: 532.7 ps inside the partition's view,
then 914 ps of repeaters and wire to a register far from the partition's pin.
The next worst end at the enables of clock gates ``_55654_``, ``_55643_``,
``_55659_`` and ``_55660_``.

Partition clock pins of top-10
------------------------------

A script outside the flow read top-10's clock-tree database with the clock
wires at M5's resistance and capacitance, as the tree was balanced, and
reported for each placement the slow-corner arrival at its ``clk_core`` pin
and the worst slack of the paths into its inputs and out of its outputs
(setup at SS, hold at FF):

=========== ========= ========= ========== ========= ==========
Placement   Clock pin In setup  Out setup  In hold   Out hold
=========== ========= ========= ========== ========= ==========
0           1,067.7   +43.4     -267.4     -125.1    +133.5
1           954.6     +105.1    +73.1      -52.3     +68.3
2           937.3     +197.5    +127.3     -30.8     +34.4
3           950.5     +380.7    +249.8     -20.2     +28.1
4           936.9     +347.9    +375.1     -7.9      +9.6
5           949.4     +298.1    +301.2     -36.1     +30.2
6           958.8     +161.5    +125.1     -58.1     +105.4
7           1,073.2   +134.2    -360.8     -125.9    +105.2
=========== ========= ========= ========== ========= ==========

All figures are in ps. The two placements at the ends of the row, whose
chains from the root are longest, are clocked about 120 ps after the other
six, although the tree balanced all eight to one arrival before the
placement was made legal. Their outputs then lose that much setup, and their
inputs that much hold. With the platform's estimate for clock wires
(51 ohm/um) in place of M5's, the spread grows: 964 ps at placement 4 to
1,240 ps at placement 0.

The same script, run again after taking delay buffers out of the latest
chain one at a time until every pin lay within 12 ps of the median, took 9
buffers out and left the pins between 936.9 and 960.0 ps. The worst setup
path then ends at clock gate ``_55659_``'s enable (-274.7 ps) and the worst
hold path at a scan input (-99.0 ps), against -360.8 and -125.9 ps before.
The repair on the top's routed database (``flow/conntrack_top/eco.tcl``)
now does this with the extracted parasitics, ahead of its timing repair.

top-11: leaf nets of at most 50 um
----------------------------------

Run top-11 (from commit edf962c) placed the top again from a floorplan whose
rows are cut at the partitions (``runs/top_rerun.rst``), and built two trees
on that placement.

At top-10 the worst clock-pin slews at TT sat on the local nets: 261.2 ps at
the input of ``clklocal_1032``, whose driver fed 7 buffers across 231 um, and
154.8 ps at a register's clock pin under a leaf of 12 flops. The first tree of
top-11 limited every local net to 50 um along the strip: a run ended at its
count or at 50 um, and where that left every load alone, loads went in pairs.
Under the widest clock gates this built up to three more levels. The latest
group came 360 ps later, and every group is delayed to meet it:

================================ ============ ============ ============
Tree                             top-10       top-11, all  top-11, leaf
================================ ============ ============ ============
Local buffers                    1,593        1,743        1,613
Widest local net                 not measured 166.1 um     219.7 um
Widest leaf net                  not measured not measured 49.5 um
Groups before delay, latest      1,094.8 ps   1,282.7 ps   1,084.5 ps
Groups after delay               1,135.8 to   1,498.6 to   1,123.5 to
                                 1,163.2 ps   1,526.4 ps   1,151.2 ps
Delay buffers                    1,783        4,242        1,680
Setup WNS (SS)                   -360.8 ps    -472.8 ps    -349.1 ps
Hold WNS (FF)                    -125.9 ps    -150.0 ps    -117.9 ps
Hold TNS (FF)                    -139,210 ps  -266,337 ps  -110,082 ps
================================ ============ ============ ============

Figures are from each tree stage's log, on placement estimates. The second
tree of top-11 keeps the limit on the leaves only; the upper levels go in
runs of 8 as before. The upper local nets still span up to 220 um, so their
slews are not mended by this tree.
