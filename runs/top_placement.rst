Top: first placements
=====================

The top was placed twice with the partition's abstract from its detailed
placement. Both runs miss setup at SS by more than the 59 ps that a placed
design may miss before the clock tree.

top-2 (commit b416906) ends at -176.8 ps with a TNS of -5,933 ps. Its worst
path runs from the ``evict_ready`` input to the enable of a clock gate in the
eviction merge::

    590.00  590.00 v input external delay
      2.18  592.18 v evict_ready (in)
     33.09  625.28 v input456/Y (BUFx5_ASAP7_75t_SL)
     67.29  692.56 v place37907/Y (BUFx6f_ASAP7_75t_SL)
     ...
     73.44  980.27 v place37903/Y (BUFx6f_ASAP7_75t_SL)
     ...
      0.09 1265.42 v _67851_/ENA (ICGx1_ASAP7_75t_R)
           -176.85   slack (VIOLATED)

Five repeaters carry the ready about 390 ps from the pin before the first
gate, so the merge that it enables was not placed beside the east edge where
the eviction pins are. The interface leaves the merge 550 ps after the 590 ps
input budget, which is enough only if the merge sits at the pin.

The next run must hold the eviction merge at the east edge and the ingress
and verdict merge at their edge centres by placement regions, and then read
the remaining paths. Whether the eviction output needs a registered ready
(a two-entry output buffer, as the verdict outputs have) is decided from that
run. The full path list of top-2 has not been read beyond the five worst
endpoints.

======= ============= ============ ============ ==================
Run     Commit        WNS (ps)     TNS (ps)     Area
======= ============= ============ ============ ==================
top-1   da7cddb*      -155.2       -5,544.2     251,594 um2, 58%
top-2   b416906       -176.8       -5,932.9     252,187 um2, 58%
======= ============= ============ ============ ==================

The run marked with * used flow scripts from the working tree that were
committed later.

Placement regions for the eviction merge and the control logic
--------------------------------------------------------------

In top-2 the eviction merge was placed at x = 950 to 1,000 um. Its eight
return queues take 125 bits each from the partitions and the path stages,
and the placer put them at the centre of those sources, 620 um from the
``evict_*`` ports. The ``evict_ready`` input then crossed that distance in
five repeaters (390 ps) before its first gate.

The top's netlist is flat, so a unit is found by connectivity before it can
be given a region. ``flow/conntrack_top/floorplan.tcl`` assigns a register
to the unit of the port or partition pin whose logic reaches it, else to its
module by name, else to the unit that all its inputs come from. A gate joins
the unit that most of its loads belong to, and a clock gate the unit of its
registers. The regions are ``odb`` regions with a group each.

The global placer keeps every cell outside a group out of every region, and
the legalizer moves a cell at most 100 rows. That shaped the regions, as the
runs below show. x1a and x1b ran on top-2's netlist (b416906) and the rest
on that of 2a78a96, all with the flow scripts of the working tree
(uncommitted), four threads for the experiments and eight for top-3 to
top-5.

=========== ==================================================== ==========================================================
Run         Regions                                              Result
=========== ==================================================== ==========================================================
x1a         both merges, ingress, 16 request and return slices   GPL-0307 in the first global placement: the small slice
                                                                 regions settled early and then read the growth of the
                                                                 whole design's wirelength as their divergence
x1b         both merges and ingress, gates only when every load  3_place WNS -840.9 ps: merge logic that also fed a free
            lies in the unit                                     register stayed outside its region, and tag FIFO paths
                                                                 crossed the region edge several times
x2          as x1b, gates by most of their loads                 3_place WNS -488.7 ps. The full-height ingress region
                                                                 pushed the lane registers, the descriptor port buffers and
                                                                 slices 3 and 4 aside. DPL-0036 on 2,054 cells
x3          as x2, with free bands along the partitions and      RSZ-2008 (buffering an input port) in timing-driven
            the die edges                                        global placement
x4          eviction merge only, down to the core edge           +10.8 ps after repair, then DPL-0036: 26 port and repair
                                                                 buffers left up to 40 um inside the region
top-3       eviction merge, with free bands of 20 rows along     WNS -275.8 ps, TNS -1,464.2 ps, 9 endpoints, all in the
            the south and east edges and 40 rows along the       power sequencer
            partitions
top-4       top-3 and the AHB slave, register file and           WNS -190.0 ps, TNS -195.2 ps, 3 endpoints, worst the eviction
            sequencer at the west end of the north strip         count pulse from the east end to the status counters
top-5       top-4 with the status counters' input registers      see below
            left free
=========== ==================================================== ==========================================================

In top-3 every eviction path met, with the merge in a region of 100.9 by
36.7 um at x = 1,512.6 um. The nine misses ran from the sequencer's timer to
its state and output registers. Its partition idle registers had gone to the
south centre, between the eight partitions, while its state registers stayed
in the north strip near x = 600 um, so one cycle crossed the partition row
four times (coordinates in um)::

     58.7 u_domain_control.u_power_sequencer.timer[0]/QN (601,221)
    492.3 place41134/A (823,54)
    633.4 _47775_/Y (830,52)          OR5 of the idle registers
    993.7 place41098/A (607,216)
   1383.0 u_domain_control.partition_clamp_open/D (807,65)
          slack -275.8

In top-4 the sequencer met. The one miss left was the eviction count pulse,
which now ran from the merge at the east end to the status counters in the
west region, 1,520 um in one cycle (slack -190.0 ps). Its input register is
part of the status counters, so top-5 leaves those registers out of the
region, and the placer puts them between the ports of each event.

top-5 left the status counters' input registers free, but the placer put
the eviction count register beside the counters at the west end, since its
output fans out to the counter logic there, and three more pulse paths to
the counters then missed (WNS -191.5 ps, TNS -552.1 ps). The script went
back to top-4, which is the result below. The eviction count needs a
register stage at the centre of the strip (a change in ``rtl/top``), since
the plan puts its source at the east end and its counter at the west end,
1,520 um apart, and no placement of one register between them is held in
place.

======= ============================ ============ ============ ======== ==========================================
Run     Commit                       WNS (ps)     TNS (ps)     Misses   Worst path
======= ============================ ============ ============ ======== ==========================================
top-2   b416906                      -176.8       -5,932.9     84       ``evict_ready`` to a merge clock gate
top-3   2a78a96, working tree        -275.8       -1,464.2     9        sequencer timer to ``partition_clamp_open``
top-4   2a78a96, working tree        -190.0       -195.2       3        ``count_evicted`` to the status counters
top-5   2a78a96, working tree        -191.5       -552.1       13       ``count_evicted`` to the status counters
======= ============================ ============ ============ ======== ==========================================

All figures are at detailed placement, SS corner, ideal clocks, with OCV
derates, 35 ps of uncertainty, scan flops and clock gates. In top-4 the
standard cells take 9,031 um2 (the design area of 252,086 um2 less the eight
partitions), and 2.1 percent of the free core area. The next worst paths of
top-4 are the sequencer's timer to ``dispatch_enable`` (-3.9 ps) and a tag
FIFO pointer in the verdict merge (-1.4 ps). The eviction merge, the ingress
and the verdict merge meet. The regions are 100.9 by 36.7 um at
x = 1,512.6 um for the eviction merge (5,490 cells) and 39.5 by 36.7 um at
the west end of the north strip for the control logic (2,688 cells).


Global routing
--------------

The earlier global route of the top ran 24 minutes and ended with 3,472
overflows, nearly all inside the partitions within 16 um of their north and
south edges. It routed ``3_place.odb``, whose global placement is not legal:
cells and the placer's timing buffers are left over the partitions (for
example ``place33010`` at (749, 186) um inside ``u_partition_3``), and every
net to them enters the partitions' obstruction, where M2 to M6 have no
capacity. The legalizer moves them out in the next stage. The same script on
top-2's ``3_place.odb`` reproduced it, with and without the constraints read,
and on top-2's ``3_dplace.odb`` the router converged.

=========================== =========== ========= ========= ============
Database                    Constraints Runtime   Overflow  Wirelength
=========================== =========== ========= ========= ============
top-2 ``3_place.odb``       no          22.5 min  2,467     1,740,525 um
top-2 ``3_place.odb``       yes         10.8 min  2,577     1,739,344 um
top-2 ``3_dplace.odb``      yes         5.4 min   0         1,716,442 um
top-4 ``3_dplace.odb``      yes         5.3 min   0         1,971,452 um
=========================== =========== ========= ========= ============

All runs used the flow's layer adjustment of 0.25 on M2 to M7, the first
with the router's default of 50 rip-up iterations and the others with 30.
M7 carried at most 0.03% of the demand, so no signal crosses a partition, and the
partition pins (M5, on the north and south edges, inside the
abstract's obstruction) were reached from the strips without overflow. A
routing grid shifted so that the cells of the north pins lie in the strip
(``global_route -grid_origin``) changed nothing, since the router keeps its
grid at the die origin, so the top needs no routing settings of its own. No
global route has run on a database with the clock tree yet.

On top-4 the router removed its first overflow in 20 rip-up iterations. Its
wirelength is 15% above top-2's, whose netlist and placement differ. Setup at SS read -360.2 ps (TNS -5,138.9 ps) from the
global routes against -190.0 ps at placement, with no repair after routing,
so the repair stage after the clock tree has this much to recover.

The floorplan check passes on top-4 (keep-outs, pin sides, partition row,
scan chains, layers). The flow checks of the three modes, the clock tree and
detailed routing have not run on it.

Relay of the eviction count and the registers at the centre
-----------------------------------------------------------

The RTL now relays the eviction count through ``count_evicted_centre``. The
floorplan fixes that register in the channel between partitions 3 and 4, at
the middle of the partition row (809.5, 135.0 um), about 800 um from the merge
and from the status counters, so the placer cannot pull it to either end.
With the relay alone (top-6) the count met, but the worst path then ran from
the reset copy of the control stage, which the placer had put at x = 231 um
beside the control region, through a shared gate at x = 321 um to the clock
enable of request slice 6 at x = 1,133 um. The control stage's copies
(``reset``, the dispatch, bypass, clamp, flush and partition clock and reset
controls) are meant to sit at the centre, so top-7 fixes all eight centre
registers in the same channel, one row each.

======= ============================ ============ ============ ==========================================
Run     Commit                       WNS (ps)     TNS (ps)     Worst path
======= ============================ ============ ============ ==========================================
top-4   2a78a96, working tree        -190.0       -195.2       ``count_evicted`` to the status counters
top-6   938fa15, working tree        -104.4       -798.2       ``reset`` copy to a request slice's clock
                                                               enable, across the strip twice
top-7   938fa15, working tree        -9.5         -30.9        an alarm bucket register to the alarm
                                                               sender, and the sequencer's timer to
                                                               ``dispatch_enable``
======= ============================ ============ ============ ==========================================

Both runs used the RTL, floorplan and flow scripts of the working tree
(uncommitted), eight threads, and are at detailed placement with ideal
clocks, as above. top-7 places 252,150 um2 of design area, 58% of the core
with the partitions.

Clock tree
----------

The partitions clock their registers 224 to 368 ps after their clock pins at
SS (the view's minimum and maximum clock tree paths), so their clock gates
cannot be sinks of the strips' tree. ``flow/conntrack_top/clock.tcl`` takes the
eight partition clock gates off the port's net, lets the tree builder clock
the rest, and feeds the gates from a trunk of its own (a root buffer beside
the port and four buffers to each gate, padded so that the gates are clocked
within 12 ps of each other). Buffers then go in ahead of the early side until
the partitions' registers (pin arrival plus the mean of the view's four
figures, 292 ps) and the strips' registers are clocked together on average.

The tree builder splits ``clk_core`` into a tree for the 290 clock gates and
one for the 1,421 ungated registers, and balances them with 263 delay buffers
ahead of the register tree. Its H-tree over the 6:1 strip crosses the
partition row, and single branch nets span up to 800 um (a level-3 buffer
at x = 1,210 um drives leaf buffers from x = 768 to 1,552 um), so leaf
buffers switch in up to 360 ps at FF. The mean insertion delay of the
strips' registers is 1,518 ps at SS, with 1,270 to 1,852 ps between the
earliest and the latest register, and the trunk needed 19 buffers of 24 ps
to clock the partitions with them.

============================ ============== ============== ==========================================
Tree                         Setup SS (ps)  Hold FF (ps)   Note
============================ ============== ============== ==========================================
stock options                not timed      not timed      one branch of 515 um unbuffered (653 ps),
                                                           mean insertion 1,908 ps
-obstruction_aware,          -1,046.4       -418.5         latest register 1,852 ps, earliest 1,270 ps
-distance_between_buffers
100
============================ ============== ============== ==========================================

The library's repair after the tree (``flow/lib/cts.tcl``) did not finish its
first setup pass in seven minutes on this tree, so the top ran its clock tree
stage as ``flow/conntrack_top/stage_cts.tcl``, which repairs slew and
capacitance only, and global and detailed routing in one session as
``flow/conntrack_top/stage_route.tcl``, without timing repair. Both stand
outside ``flow/flow.mk``. After the tree and that repair, setup at SS is
-421.7 ps (TNS -72,501.7 ps), worst at the enables of the verdict merge's
clock gates, whose clock pins lie on the early gate tree, and hold at FF is
-413.7 ps (TNS -409,996 ps), mostly on scan paths between registers clocked
500 ps apart. 54,918 cells fill 58.4% of the core, with 7.1% SLVT.

The tree, not the logic, sets the top's timing now. The next tree needs its
own trunk along each strip with taps every 100 to 200 um, the tree builder
run on the tap nets only (``-clk_nets``), and the clock gates on those taps,
so that no branch crosses the partition row or spans the strip.

Global and detailed routing
---------------------------

Global routing of the tree's database converged with no overflow after 10
extra iterations, at 2,075,404 um of wire, with M2 at 28.9% and M7 at 0.0% of
its capacity. Timing read from the global routes, with no repair, is
-672.0 ps of setup at SS (TNS -466,642 ps) and -599.6 ps of hold at FF (TNS
-737,164 ps). The first detailed routing was stopped by the machine's memory
limit (27 GB for the router, signal 9) at 40% of its first pass, with 11,489
markers open, after 23 minutes. No detailed route, extraction, ECO or
sign-off of the top has finished yet.
