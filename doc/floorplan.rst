Connection-tracking domain: floorplan, clocking and power
=========================================================

The domain is a strip of 1,620 um by 270 um between the parser on the north
side and the forwarding block on the south side. The eight partitions sit in
one row across its middle. The always-on logic fills a strip above the row and
a strip below it. The dispatch and the verdict merge are placed at the centre,
the eviction merge at the east end, and the AHB slave, register file and
sequencer at the west end. The layout follows the data flow. Descriptors
enter on the north edge and flow south through the partitions, verdicts leave
on the south edge, and evictions leave on the east edge.

Figures that rest on the abstract SRAM models, or on cell counts before
synthesis, are marked as estimates. Figures measured on a layout name the run
that made them.

Partition
---------

Outline
~~~~~~~

The partition is 190 um wide and 160 um tall (30,400 um2), or 190.08 um by
160.38 um on the placement grid. The outline was sized from the first
synthesis, with standard cells and macros at 52% of the whole outline (an
estimate). Utilization itself is measured over the core, as described below.

========================================== ==============================
Item                                       Area
========================================== ==============================
Outline, 190 x 160 um                      30,400 um2
At 52%                                     15,808 um2
Eight ``fakeram_256x128``, 16.72 x 84.0 um 8 x 1,404.5 = 11,236 um2
One ``fakeram7_256x32``, 8.36 x 42.0 um    351 um2
Left for standard cells                    15,808 - 11,587 = 4,221 um2
========================================== ==============================

At the planned 22,000 cells this is an average of 0.19 um2 a cell
(estimate), between a ``NAND2xp5`` (0.058 um2) and a ``DFFHQNx1`` (0.29 um2).
The macros take 38% of the outline, so the standard cells fill only about 22%
of the area around them (4,221 of 18,813 um2). This leaves room for the
wide buses between the macros.

Utilization
~~~~~~~~~~~

Utilization is the placed figure. It is the area of the standard cells after
placement and its timing repair, tap cells included, and of the macros, over
the core area (185.76 x 155.52 um, 28,889 um2, inside a 2.16 um margin). It
is read from the placed database, before the clock tree. The target is 52%,
within one point. The floorplan check (``scripts/check_floorplan.tcl``) fails
outside that range or when the placed database is missing.

The clock tree, the hold buffers and the repair on the routed database add
cells after placement. The check prints the figure of a later database beside
the placed one for information, without judging it. Fill and decap cells are
counted in neither.

=========== ========== =========== ====================================
Run         Placed     Routed      Of which macros
=========== ========== =========== ====================================
partition-7 52.93%     55.35%      40.11% (eight ways and the counter)
=========== ========== =========== ====================================

Macro row
~~~~~~~~~

The eight way macros form one row across the middle of the partition, in four
facing pairs. The pins of a ``fakeram_256x128`` are on its west edge in
``R0``. In each pair the west macro is mirrored (``MY``) and the east macro is
not (``R0``), so both pin edges face a shared channel. Pairs sit back to back,
and the outer macros are flush with the west and east edges.

The row needs 8 x 16.72 + 4 x 12 = 181.8 um of the 190 um width. The
8.2 um left widens each of the four channels to about 14 um. A channel holds
the read registers of its two macros (2 x 128 flip-flops, about 75 um2 at
0.29 um2 each, estimate), the two signature compares and the hold buffers, in
about 14 x 84 = 1,180 um2.

=========== ======================= ================================================
Pins        Height on the pin edge  Use
=========== ======================= ================================================
rd_out      0.05 to 36.6 um         read data, leaves at the south mouth of the
                                    channel
wd_in       39.2 to 75.8 um         write data from the south band
addr_in     78.4 to 80.4 um         set address
control     83.0 to 83.6 um         ``we_in``, ``ce_in`` and ``clk``
=========== ======================= ================================================

The read data lies in the lowest 37 um of each pin edge, so the eight 128-bit
reads leave the row on its south side, next to the selection tree.

Bands
~~~~~

The 160 - 84 = 76 um above and below the macro row form two bands of standard
cells, about 30 um to the north and 46 um to the south. The north band holds
the request queue, the scheduler and the aging sweep, next to the request
pins. The south band is the taller one. It holds
the selection tree, the hazard unit, the check and update, the output
registers and the counter macro (``fakeram7_256x32``, in the south-west
corner), next to the read-data mouths and the output pins.

Pins
~~~~

Signal pins are on the north and south edges only.

======= ====== ==================================================================
Edge    Pins   Ports
======= ====== ==================================================================
north   406    ``clk_core``, ``rst_trk_n``, ``req0_*`` and ``req1_*``
               (2 x 168), ``req_credit``, ``cfg_*`` (64), ``scan_en``,
               ``test_mode``, ``scan_in``
south   145    ``verdict_*`` (7), ``evict_*`` (127), ``alarm_*`` (9), ``idle``,
               ``scan_out``
======= ====== ==================================================================

At the 0.048 um pitch of M5, the 406 north pins need 19.5 um of edge if
packed, so they are spread over the part of the edge that faces their logic.
The power pins are on M6.

Routing
~~~~~~~

The partition routes signals on M1 to M6. The macros block M1 to M4, so
routing over the macros uses M5 (vertical) and M6 (horizontal). M7 and above
are left to the top.

Top
---

Strip
~~~~~

The top is 1,620 um by 270 um, a ratio of 6.0 to 1. The partition row takes
8 x 190 + 7 x 12 = 1,604 um, which leaves 8 um at each end. The partitions are
12 um apart. Partition ``k`` has its lower left corner at
x = 8 + 202k um, y = 55 um, so the channel between partitions 3 and 4
(804 to 816 um) is centred on the strip at 810 um.

================= ============== ==========================================================
Region            Size           Contents
================= ============== ==========================================================
North strip       1,620 x 55 um  ingress, hash and dispatch at the centre, a copy of the
                                 lane registers in the middle of each half, distribution
                                 registers, ``req_credit`` clamps and clock gates beside
                                 each partition, register file and sequencer at the west end
Partition row     1,620 x 160 um eight partitions, 12 um channels between them
South strip       1,620 x 55 um  return registers and clamps beside each partition, tag
                                 FIFOs and verdict merge at the centre, eviction path and
                                 merge towards the east end
================= ============== ==========================================================

The height is 55 + 160 + 55 = 270 um. Signals between the strips (the bypass
verdicts and tags from the dispatch to the merge, and the sequencer's
controls) pass through the 12 um channels and the 8 um ends, not over the
partitions.

The north strip carries the two broadcast lanes, about 2 x 156 wires, along
its length. M6 alone gives 55 / 0.064 = 859 tracks in the strip. At its east
end the south strip carries the eviction paths of the seven other partitions,
7 x 126 = 882 wires, which needs both M4 (1,145 tracks) and M6.

Top pins
~~~~~~~~

===== =================== ====== ====================================================
Edge  Place               Pins   Ports
===== =================== ====== ====================================================
north centre              453    ``desc0_*``, ``desc1_*`` (2 x 226), ``clk_core``
south centre              52     ``verdict0_*``, ``verdict1_*`` (2 x 26)
east  south strip         130    ``evict_*``
west  both strips         121    ``ahb_*`` (93), ``irq_alarm``, ``pwr_trk_en``,
                                 ``pwr_trk_good``, ``rst_core_n``, ``hclk``,
                                 ``hresetn``, ``scan_en``, ``test_mode``,
                                 ``scan_in``, ``scan_out`` (2 x 10)
===== =================== ====== ====================================================

Far-partition wire
~~~~~~~~~~~~~~~~~~

The centres of partitions 0 and 7 (103 um and 1,517 um) are 707 um from the
dispatch and the merge at 810 um. The request credits and the verdict returns
each cross this distance in one full cycle, between a register at the centre
and a register beside the partition, so every partition sees the same latency.
The cycle of 1,176 ps less 35 ps of setup uncertainty leaves 1,141 ps for
clock-to-output, wire and setup. About 330 ps of repeated M6 and M7 wire
covers 700 um at SS (estimate).

The broadcast lanes cross the same distance in two cycles. The hash register
at the centre loads a copy of the lane registers in the middle of each half of
the strip (406 um and 1,214 um), and each copy loads the distribution
registers of its four partitions, at most about 400 um away. With one copy at
the centre the lanes to partition 7 missed setup by 22.1 ps (run top-22e).

Top routing
~~~~~~~~~~~

The top routes signals on M1 to M7, within the strips, the channels and the
ends. M8 and M9 carry only power. Over the partitions, M7 carries the
VDD_TRK straps.

Clocking
--------

``clk_core`` enters at the centre of the north edge, at x = 810 um. Its
tree is a binary trunk of equal stages, which the flow places itself, with a
local tree of equal levels under each of the trunk's leaf taps. The top's
registers and one clock gate per partition are its loads. Each partition's
gate sits at the partition's ``clk_core`` pin, in the middle of its north
edge. The partition's own tree is built when the partition is hardened, and
its insertion delay appears in the partition's abstract as the latency of its
clock pin. The top's tree brings the partitions' registers and its own to one
arrival, so the partitions' pins are reached that much earlier than the top's
registers.

Trunk
~~~~~

The port drives two branches, west and east, along the middle of the north
strip (y = 242 um). Each splits again 404 um from the port and ends in the
channels between partitions 0 and 1, 2 and 3, 4 and 5, and 6 and 7
(x = 204, 608, 1,012 and 1,416 um), 606 um from the port. These four channel
nodes are the tap points of the row. Each feeds the clock gates of its two
partitions, 101 um away at their pins, and a drop down its channel to
mid-height (y = 135 um). There the branch splits into equal halves of 107 um
to the middle of the north and the south strip. In each strip it splits
twice more, by 101 um and 50.5 um, to four leaf taps.

=================================== ========= ======
Branch                              Length    Stages
=================================== ========= ======
port to the first split             404 um    4
first split to a channel node       202 um    2
channel node to a partition's gate  101 um    1
channel node to mid-height          107 um    1
mid-height to a strip               107 um    1
along the strip                     101 um    1
to a leaf tap                       50.5 um   1
=================================== ========= ======

Every partition pin is reached through the same seven trunk stages, the gate
and a buffer beside it, and every leaf tap through ten stages. A partition
and the strips of its quarter share the path as far as their channel node,
and the two strips of a quarter share it to mid-height.

Each stage is a ``BUFx12`` at the start of its wire. The trunk's nets carry a
rule of double width and double spacing, and global routing keeps non-leaf
clock nets on M6 and M7. Delay per stage comes from the wire's resistance and
capacitance:

=============================== ========= ========= ========== ========= ========
Wire                            R per um  C per um  R, 101 um  C, 101 um RC / 2
=============================== ========= ========= ========== ========= ========
M5, the estimate before routing 19.3 ohm  0.172 fF  1.95 kohm  17.3 fF   16.9 ps
M6                              11.9 ohm  0.176 fF  1.20 kohm  17.8 fF   10.7 ps
M6 at double width              5.9 ohm   0.176 fF  0.60 kohm  17.8 fF   5.3 ps
=============================== ========= ========= ========== ========= ========

The capacitance of M6 at double width and spacing is taken as M6's own, the
wider wire's area capacitance standing against the lower coupling. A
``BUFx12`` driving about 20 fF has an own delay of about 40 ps at SS. On the
clock tree stage's estimates a stage of 101 um takes 60 to 61 ps at SS. Its
slew is 27 ps at the driver and 62 to 66 ps at the next buffer's input at the
typical corner. That is over the limit of 60 ps, because the estimate takes
the wire at M5's resistance. On the global routes, with the trunk on M6 and M7, a stage
takes about 48 ps, and no trunk pin is over the limit. For a line of repeaters
the delay per length is least at a spacing of sqrt(2 d / (r c)), with d the
buffer's own delay. That spacing is 155 um on M5 and 277 um on M6 at double
width. The trunk uses 101 um, shorter than either. That length divides every
branch evenly (404 = 4 x 101, 202 = 2 x 101), it keeps the slew on M6 and M7
under the limit at the typical corner, and it costs only a few ps a stage
against the optimum.

Local trees
~~~~~~~~~~~

Every clock gate and every other register of the strips belongs to the
nearest leaf tap of its strip, and registers in the channels to the nearer
strip. A leaf tap is one or more ``BUFx24``, each driving at most 8 sub-taps
within 60 um. Under it every register lies behind the same four levels.

=========== ================================ ==========================================
Level       Cell                             Loads and place
=========== ================================ ==========================================
Sub-tap     ``BUFx16f``                      At most 16 clock gates or pads within
                                             40 um, at the strip's edge for those in a
                                             channel
Clock gate  The gate, or a ``BUFx4`` pad     The registers of the gate or pad
            (``clktap_*``) with about the
            gate's delay for registers
            without one
Driver      ``BUFx12``, or ``BUFx16f`` above Beside the clock gate
            10 loads
Leaf buffer ``BUFx8``                        At most 14 registers within 40 um
=========== ================================ ==========================================

A clock gate whose registers spread over more than 70 um is cloned, one
clone for each cluster within 70 um, so that no gate's tree reaches beyond
its leaf tap's bin. The 290 gates of the strips gained 133 clones on run
top-14.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The partition's own insertion delay is 357.7 ps at SS. It is the mean of the
slow view's minimum and maximum clock tree paths, rise and fall (265.7, 286.8,
424.0 and 454.5 ps), from partition-7's abstract. A partition's registers are
therefore clocked at its pin's arrival plus 357.7 ps.

On the clock tree stage's estimates, the trunk reaches a channel node in 18 ps
at the port and 6 x 60 ps. It reaches a partition's pin after one more stage,
the gate (about 60 ps with its input wire) and its buffer (36 ps). That is about
535 ps at the pin and about 893 ps at its registers. The strips' registers
come four trunk stages (about 65 ps each) and the five cells of the local tree
after the channel node, 757 to 863 ps before any pad. The strips of a quarter
lack 60 to 105 ps against the partitions. Delay pads (``BUFx4``, 28 ps each)
make that up. What both strips of a quarter lack goes ahead of the channel
drop, where they share it, and the rest goes ahead of each strip's feed. Each
group (a clock gate, a pad in place of one, or a partition) then gets pads up
to the latest tenth of the groups. The pads come to 340, 3.0 on a register's
path on average and 10.8% of its insertion delay.

======================================== ====== ====== ====== ====== =========
Registers at SS (ps)                     Count  Min    Mean   Max    From mean
======================================== ====== ====== ====== ====== =========
All registers, clock tree stage          12,411 877.9  904.7  960.9  56.2
All registers, global route              12,411 726.7  761.0  818.9  57.9
Port registers, global route             1,045  735.4  760.8  806.7  45.9
Partitions' registers, global route      8      788.5  790.2  791.9  1.7
Partitions' clock pins, global route     8      430.8  432.4  434.2  1.7
======================================== ====== ====== ====== ====== =========

The figures are from run top-14 (run record *Top: clock trunk*), on the clock
tree stage's placement estimates with clock wires at M5's resistance, and on
its global routes with the trunk on M6 and M7. A partition counts at its pin
plus 357.7 ps. "From mean" is the largest distance from the mean of the row
(of all registers for the first two). Every register of both levels lies
within 60 ps of the mean of all, the partitions' taken at their mean latency.
Inside a partition the slow view's clock tree paths spread from 266 to 454 ps.
On the global routes the insertion delay is 761 ps on average, inside the 700
to 800 ps aimed at. On the placement estimates, which take every clock wire at
M5's resistance, it is 905 ps. The partitions' registers come about 30 ps
after the strips' mean on the global routes. The strips have about 240 um
more trunk wire after their channel node than the partitions, and the
estimates that balanced them overstate its delay. The repair on the routed
database balances the strips to the partitions again, feed by feed, on the
extracted parasitics.

``hclk`` enters on the west edge and clocks only the AHB slave and the
register file at the west end. Signals between ``hclk`` and ``clk_core``
cross by a toggle handshake. Only the toggles and the resets pass two-flop
synchronizers, and the data is held stable while it crosses.

The partition clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the
project's clock-gate wrapper. The sequencer enables them from the RESET state
until the domain is off again, and ``test_mode`` forces them on. Clock gates
that synthesis inserts have ``SE`` on ``scan_en``. Synthesis inserts none on
the verdict merge's head registers (``fifo_head``) and its return queues'
head registers (``clock_gate_exclude`` in the top's synthesis settings),
which keep their enables as multiplexers: a gate there is clocked about
330 ps ahead of the registers that drive its enable, and its enable logic is
up to 17 cells deep (top-24's worst path on placement estimates). Leaving
the whole merge ungated costs about 5,200 cells, more than the top's cell
limit leaves.
In scan shift both clocks run at 10 ns.

Power
-----

Rails and grids
~~~~~~~~~~~~~~~

========= ============ ===================================================================
Net       Level        Grid
========= ============ ===================================================================
VDD       top          rails and straps over the strips, from the VDD bumps in the strip
                       rows
VDD_TRK   partitions   partition grid on M1 to M6 with pins on M6, reached by top straps
                       on M7 to M9 over the partitions only, from VDD_TRK bumps over the
                       partitions
VSS       both         common, joined in metal at every level
========= ============ ===================================================================

The always-on logic beside each partition (clamps, clock gates, distribution
and return registers) sits in the strips under the VDD bump rows, so VDD
reaches it without crossing the switched grid.

Bumps
~~~~~

The bumps lie on a 50 um grid, in 32 columns (x = 35 + 50j um, 35 to
1,585 um) and five rows (y = 35, 85, 135, 185 and 235 um), symmetric about
the centre of the strip. Each pad is 16 um wide and lands on M9 of its own net,
three 2 um straps in the strips and a band of 2 um straps joined by rungs
over the partitions (section Grid).

======= =============== ======== ==========================================
Row     Over            Bumps    Nets
======= =============== ======== ==========================================
235 um  north strip     32       VDD and VSS, alternating, VDD at x = 35 um
185 um  partitions      32       VDD_TRK and VSS, by column
135 um  partitions      32       VDD_TRK and VSS, by column
85 um   partitions      32       VDD_TRK and VSS, by column
35 um   south strip     32       VDD and VSS, alternating, VDD at x = 35 um
======= =============== ======== ==========================================

Four columns lie over each partition. The column nearest the partition's
centre and the column two beside it carry VDD_TRK, the other two VSS, in all
three rows. Over partitions 0 to 3 this puts VDD_TRK on the columns at
x = 85 + 100j um, and over partitions 4 to 7 on those at x = 35 + 100j um.
The nearest column lies 18 to 24 um from the centre, which is where the
sign-off analysis draws a partition's whole current (section Expected drop).
This gives 32 VDD, 48 VDD_TRK and 80 VSS bumps, with 6 VDD_TRK and 6 VSS
bumps over each partition. The floorplan writes the list, and the sources of the
top's sign-off configuration are generated from it
(``scripts/power_sources.py``).

Grid
~~~~

The grid is drawn at the floorplan (``flow/conntrack_top/pdn.tcl``). The
strips keep the rails and the M5 to M7 straps that their routing was built
with, and gain wide M8 and M9. Over the partitions the top adds M7 to M9 for
VDD_TRK and VSS.

=========== ===== ========= ========= ===================================================
Region      Layer Width     Pitch     Nets and use
=========== ===== ========= ========= ===================================================
strips      M1,M2 0.018 um  0.54 um   VDD and VSS rails on the rows
strips      M5    0.12 um   5.4 um    VDD and VSS, vertical
strips      M6    0.288 um  5.4 um    VDD and VSS, horizontal
strips      M7    0.544 um  10.8 um   VDD and VSS, vertical
strips      M8    2 um      6 um      VDD and VSS in turn, 1 um apart
strips      M9    2 um      5 um      three straps under each strip pad, VDD and VSS pads
                                      in turn
channels    M7    0.544 um  2 um      up to three VDD straps more in each channel
partitions  M7    0.544 um  1.28 um   VDD_TRK and VSS in turn, 0.096 um apart
partitions  M8    2 um      6 um      VSS and VDD_TRK in turn, 1 um apart, bridged
                                      across the channels
partitions  M9    2 um      3.1 um    bands of the nearer bump column's net, from the
                                      column to the middle between columns, or to the
                                      partition's centre, 3 um between bands
partitions  M9    2 um      6 um      rungs across each band, east to west, over the
                                      band net's M8 straps
=========== ===== ========= ========= ===================================================

M8 and M9 may be at most 2 um wide (M8.W.5, M9.W.5), and wide wires on them
need 1 um between them. Straps of 2 um at a 3 um step therefore give each net
a third of M8, or 0.401 x 3 = 1.2 ohm a square across the grid. A pad covers
several M9 straps, but the sign-off feeds each bump through one 2 um square on
the strap under its centre. The rungs join a band's straps into a mesh, so
that M9 carries current sideways from that strap as well as M8 does. The mesh
keeps every shape 2 um wide and its holes 1.1 um by 4 um, within M9.W.5 and
the 1 um spacing. Between the two middle columns the nets meet at the
partition's centre, so that both have M9 within 1.5 um of it. M7 over the
partitions is as dense as its 0.072 um spacing for wide wires allows, since the
partition's current enters the grid at its centre column and spreads from
there on M7. Vias between M6 and M7 are arrays at a 0.078 um cut pitch, and
between M8 and M9 at 0.114 um, as the kit's rules require. The grid tool drew
bands of one strap to a stripe with every other strap missing at gaps under
3 um, so each band is a single stripe of several straps.

The strips' grid keeps its M8 out of the channels between the partitions.
There the partitions' M8 straps are bridged from one partition to the next,
and a strip strap in line with a bridge of another net would short it. The
blockages that hold the strips' M8 out are removed once the grid is drawn.

Clamps
~~~~~~

Every partition output bit has an isolation clamp, an AND gate from the kit
behind the project's clamp wrapper, in the always-on logic beside the
partition. A partition has 144 output bits (143 on the south edge and
``req_credit`` on the north edge), so the top holds 8 x 144 = 1,152 clamps.
The sequencer drives their enable, and ``test_mode`` forces them open.

IR-drop budget
~~~~~~~~~~~~~~

The static drop must be at most 3% on VDD and on VDD_TRK at 1.25 times the
peak-workload power. Static drop is linear in current, so the limit is
3% / 1.25 = 2.4% at the workload's own power. The drops of the two levels add,
so the budget is shared. The sign-off analysis runs at the typical corner,
0.7 V.

=============================================== ========== ========= =========
Share                                           Of supply  At 0.7 V  At 0.63 V
=============================================== ========== ========= =========
Partition, from its M6 pins                     0.8%       5.6 mV    5.0 mV
Top, bumps to partition pins, and on VDD        1.6%       11.2 mV   10.1 mV
Total at workload power                         2.4%       16.8 mV   15.1 mV
Total at 1.25 times workload power              3.0%       21.0 mV   18.9 mV
=============================================== ========== ========= =========

The currents come from the sign-off runs' power on the workload. A partition
draws 55.3 mW (partition-7, and the same in partition-13's sign-off), 50.5 mW
of it in its nine macros, and the strips 29.2 mW (top-11's 470.8 mW less its
eight partitions).

========= ============================ ========= ======== ======= ==========
Net       Load                         Power     Current  Bumps   Each bump
========= ============================ ========= ======== ======= ==========
VDD_TRK   eight partitions             442.8 mW  632 mA   48      13.2 mA
VDD       strips                       29.2 mW   42 mA    32      1.3 mA
VSS       both                         472.0 mW  674 mA   80      8.4 mA
========= ============================ ========= ======== ======= ==========

Expected drop
~~~~~~~~~~~~~

A partition's own analysis draws its current through the vias under its M6
pins, mostly along its macro row. Spread over the outline, 79 mA is
2.6 uA/um2. It reaches the top's grid through the M7 straps, one of each
net every 1.28 um, and crosses the partition sideways on M8 to the
nearest M9 of its net, then on M9 to the pad.

On M8 at 1.2 ohm a square, a band of width L that drains to one side drops
1.2 x 2.6 uA/um2 x L x L / 2. Each net's M9 covers the half of the
partition nearer its columns, in bands about 50 um wide, so L is at most
about 25 um within a partition, which gives 1.0 mV. Only the west edge of partition 0
and the east edge of partition 7 lie 46 um from the nearest VDD_TRK M9,
which gives 3.3 mV. On M9, about 0.5 ohm a square with its gaps, a column's
band carries its 40 mA to three pads, 50 um apart, over at most 25 um, which
gives about 2 mV. The M7 straps and the via arrays add well under 1 mV. VDD_TRK should therefore drop
about 3 mV (0.4%) over most of the row and 6 mV (0.9%) at its ends, within
11.2 mV. VSS takes the same current over the partitions on the other two
columns, and the strips' current besides, which the strips' own VSS pads
take close by. VDD carries 42 mA. With a pad strap every 100 um in each
strip and M8 as over the partitions, its sideways drop in the strips is
under 1 mV. The logic in the channels draws VDD along up to four M7 straps
from both strips.

Sign-off draws each partition's whole current at the centre of each of its
pins, all on the partition's centre column, and so asks more of the grid.
Both nets' M9 reach to within 1.5 um of that column. The 79 mA then spreads
along the column on M7 and crosses sideways to the bump columns of its net,
the nearest 18 to 32 um away, on M8 and on the M9 rungs. The estimates below
measure it.

Estimated drop
~~~~~~~~~~~~~~

The drop was estimated on the floorplan of top-29s (top-29's netlist, with the
partition's views from its placement), before any routing, with the solver and
resistances that sign-off uses (``scripts/top_ir_estimate.py --lumped``). Each
partition draws its 55.3 mW as sign-off draws it. These are estimates, not
sign-off figures.

============================================ ========= =========
Grid over the partitions                     VDD_TRK   VSS
============================================ ========= =========
M7 at 5.4 um, bands without rungs            1.82%     2.25%
M7 at 1.28 um, bands without rungs           not run   1.61%
M7 at 5.4 um, rungs 6 um apart               not run   1.64%
M7 at 1.28 um, rungs 6 um apart (this grid)  1.17%     1.18%
============================================ ========= =========

On the first grid VSS read 0.80% with M8 at no resistance, so most of the
drop came from the sideways crossing on M8. The rungs share that crossing
with M9, and the dense M7 spreads the current along the centre column before
it crosses. On this grid the worst points are the centres of partition 4
(VDD_TRK) and partition 1 (VSS). The strips' grid is unchanged, so VDD was not
estimated again. The run record *Top: power grid to the static-drop budget*
has the runs.

Measured drop
~~~~~~~~~~~~~

The sign-off runs of partition-13, top-22e and top-27 measure the drops
below, each partition drawing its own run's 55.34 mW at the top. Top-22e's
grid had M9 pad straps 16 um wide, which broke M9.W.5 (at most 2 um);
top-27's has straps of 2 um under the same bumps, and both its VDD_TRK and
its VSS drop miss the top's share. Their worst points are the partitions'
centres, where the sign-off attaches each partition's current.

========= ============== ============ ============ =========== ===============
Net       Partition-13   Top-22e      Top-27       Top's share Sum, top-27
========= ============== ============ ============ =========== ===============
VDD_TRK   0.49%          0.74%        1.99%        1.6%        2.48%
VSS       0.35%          1.10%        2.48%        1.6%        2.83%
VDD       (not present)  0.72%        0.86%        1.6%        0.86%
========= ============== ============ ============ =========== ===============

.. figure:: images/top_ir_vdd_trk.png

   Static drop on VDD_TRK at the partitions' pins, run top-27, sign-off
   (13.94 mV at most)

.. figure:: images/top_ir_vdd.png

   Static drop on VDD, run top-27, sign-off (6.03 mV at most)

.. figure:: images/top_ir_vss.png

   Static drop on VSS, run top-27, sign-off (17.39 mV at most)

.. figure:: images/partition_ir_vdd_trk.png

   Static drop on VDD_TRK in the partition, run partition-13, sign-off

.. figure:: images/partition_ir_vss.png

   Static drop on VSS in the partition, run partition-13, sign-off

The VDD_TRK map at the top has one point a partition, since sign-off draws
each partition's current at its supply pins.
