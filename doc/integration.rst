Connection-tracking domain: integration notes
=============================================

``conntrack_top`` is delivered as one hard block of 1,620 um by 270 um in
ASAP7. It sits between the parser on its north side and the forwarding block
on its south side, with the flow cache on its east side and the AHB fabric
and the VDD_TRK regulator on its west side. It has two supplies, the
always-on VDD and the switched VDD_TRK, and a common VSS. Every port is on
VDD. Signals use M1 to M7, and M8 and M9 carry power, so no chip signal
crosses the block. The ports and registers are specified in
*Connection-tracking domain: interface*, and the floorplan, clocking and power
in *Connection-tracking domain: floorplan, clocking and power*.

Hand-off views
--------------

No view has been produced yet, because neither level has been synthesized,
placed or routed. The table lists what the hand-off will contain.

============ ============================================================ ===============
View         Content                                                      State
============ ============================================================ ===============
GDS          ``conntrack_top`` with the eight partitions merged in        not produced
LEF          abstract of ``conntrack_top`` with pins, blockages and the   not produced
             VDD, VDD_TRK and VSS pins
Liberty      timing model of ``conntrack_top``, one for each sign-off     not produced
             corner (SS and FF)
Netlist      Verilog of both levels after scan insertion and the last ECO not produced
SPEF         parasitics of both levels, one for each corner               not produced
SDC          constraints by mode: ``func_on``, ``func_off`` and           not written
             ``scan_shift``
UPF          both rails, the power states and the clamps in the RTL       not written
============ ============================================================ ===============

Clocks
------

========== ======= ========================================= =====================
Clock      Edge    Period                                    Setup / hold
                                                             uncertainty
========== ======= ========================================= =====================
clk_core   north   1.176 ns (850 MHz at SS, 0.63 V, 100 C),  35 / 8 ps
                   10 ns in scan shift
hclk       west    2.5 ns (400 MHz), 10 ns in scan shift     75 / 8 ps
========== ======= ========================================= =====================

The two clocks are asynchronous to each other. ``clk_core`` enters at the
centre of the north edge, and ``hclk`` on the west edge.

Port timing budgets
-------------------

Each delay is external to the block and applies to both directions of the
interface's signals, in ``func_on`` and ``func_off``. The time left inside the
block is the period less the external delay and the setup uncertainty.

================================ ========== =========== ============ ==============
Interface                        Clock      Input delay Output delay Left inside
================================ ========== =========== ============ ==============
``desc0_*``, ``desc1_*``         clk_core   530 ps      530 ps       611 ps
``verdict0_*``, ``verdict1_*``   clk_core   470 ps      470 ps       671 ps
``evict_*``                      clk_core   590 ps      590 ps       551 ps
``ahb_*``                        hclk       1.25 ns     1.1 ns       1,175 ps in,
                                                                     1,325 ps out
``irq_alarm``                    hclk                   1.1 ns       1,325 ps
================================ ========== =========== ============ ==============

For example, a descriptor input has 1,176 - 530 - 35 = 611 ps from the port
to its first register, setup included. ``desc0_ready`` and ``desc1_ready``
are driven by one flip-flop, and the verdict outputs come from two-entry
output buffers. ``pwr_trk_en`` and ``pwr_trk_good`` are bounded by a maximum
delay and not by a budget. ``rst_core_n`` and ``hresetn`` are asynchronous.
The scan ports are timed only in ``scan_shift``.

Power sequence
--------------

The regulator of VDD_TRK is controlled by ``pwr_trk_en``, a level driven by a
``clk_core`` register in the always-on logic, and answers with
``pwr_trk_good``, which the block synchronizes on ``clk_core``. The sequence
is specified in the specification, section Power sequence. Seen from the
regulator it runs as follows.

==== ======================================================================
Step Power-up
==== ======================================================================
1    Software sets CTRL.ENABLE. After the configuration refresh the
     sequencer raises ``pwr_trk_en``.
2    The regulator ramps VDD_TRK and raises ``pwr_trk_good`` once VDD_TRK is
     within its tolerance.
3    The block waits for the synchronized ``pwr_trk_good`` and 64 more
     cycles, resets the partitions for 16 cycles and waits 320 cycles while
     they clear their tables.
4    The clamps open and descriptors go to the table.
==== ======================================================================

After ``pwr_trk_good`` the power-up takes 64 + 16 + 320 = 400 cycles, which is
470 ns, plus the synchronizer and a few cycles of control. The block sets no
limit on the regulator's ramp and waits as long as ``pwr_trk_good`` stays
low.

==== ======================================================================
Step Power-down
==== ======================================================================
1    Software clears CTRL.ENABLE. The block holds ``desc*_ready`` low and
     drains every descriptor in flight.
2    Once the partitions are idle and the top's queues are empty, the block
     switches to bypass, closes the clamps, resets the partitions and stops
     their clocks.
3    ``pwr_trk_en`` falls, and the regulator may switch VDD_TRK off at any
     rate.
==== ======================================================================

The drain needs ``verdict*_ready`` and ``evict_ready`` to take the verdicts
and records that wait, so a neighbour that holds them low also holds off the
power-down.

The regulator must hold ``pwr_trk_good`` high while VDD_TRK is within its
tolerance and low otherwise. A fall of ``pwr_trk_good`` while the domain is not off is
treated as a loss of the domain. The clamps close at once, every descriptor
still waiting is answered with a lost BYPASS verdict, and STATUS.FAULT is
set. The sequencer starts again only after CTRL.ENABLE is cleared and set
again. The sequencer leaves OFF only while the synchronized ``pwr_trk_good``
is low, so a power-good left over from the last power-down is never taken for
a new one. The regulator must therefore lower ``pwr_trk_good`` after
``pwr_trk_en`` falls before the domain can power up again.

While the domain is off, the block answers every descriptor with a BYPASS
verdict and drives no output from the partitions.

Resets
------

Every flip-flop has a synchronous reset, so each clock must run while its
reset is asserted. Each reset input is synchronized into both clock domains.

================= ====================== ===========================================
Reset             Minimum length         Also covers
================= ====================== ===========================================
``rst_core_n``    16 ``clk_core`` cycles 18.8 ns, 7.5 ``hclk`` cycles, enough for
                                         the ``hclk`` synchronizer
``hresetn``       8 ``hclk`` cycles      20 ns, 17 ``clk_core`` cycles, enough for
                                         the ``clk_core`` synchronizer
================= ====================== ===========================================

The resets may be asserted alone or together, in any order. The effect of
each alone is given in the interface document, section Resets. Two points
matter to the system. Descriptors accepted before ``rst_core_n`` falls get no
verdict, and an AHB master must not start a transfer to the block until three
``hclk`` edges after ``hresetn`` rises.

Scan
----

The block has full scan in ten chains, with its own ports on the west edge.

========= ===============================================
Chain     Registers
========= ===============================================
0         top, ``clk_core``
1         top, ``hclk``
2 to 9    partition 0 to partition 7
========= ===============================================

Shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en`` high.
``test_mode`` forces ``pwr_trk_en`` high, opens the clamps, turns the
partition clock gates on and holds every reset inactive, so the chains pass
through the partitions in every sequencer state. VDD_TRK must therefore be
on, and ``pwr_trk_good`` must be high before the first shift. The chain
lengths are fixed at scan insertion and are not known yet.

Bumps
-----

The bumps lie on a 50 um grid in 32 columns and five rows. The rows over the
north and south strips carry VDD and VSS, and the three rows over the
partitions carry VDD_TRK and VSS. The package must bring the regulator's
output to the 48 VDD_TRK bumps, the always-on supply to the 32 VDD bumps, and
ground to the 80 VSS bumps. The positions are given in the floorplan,
clocking and power document, section Bumps.

Clamps
------

Every partition output passes through an isolation clamp (an AND gate) in the
always-on logic, which holds it at 0 while the domain is off. The top ports
never depend on an unpowered partition, so the chip needs no isolation of its
own at the block's ports, and the block's inputs may toggle while VDD_TRK is
off. The netlist simulation of an off, on, off sequence with the partition
outputs forced unknown checks that no top output becomes unknown and that
bypass verdicts continue. That simulation has not been run yet.
