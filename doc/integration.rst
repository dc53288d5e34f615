Connection-tracking domain: integration notes
=============================================

``conntrack_top`` is delivered as one hard block of 1,620 um by 270 um in
ASAP7. It sits between the parser on its north side and the forwarding block
on its south side, with the flow cache on its east side and the AHB fabric
and the VDD_TRK regulator on its west side. It holds eight placements of the
hardened ``conntrack_partition`` in one row and the always-on logic in a
north and a south strip. It has two supplies, the always-on VDD and the
switched VDD_TRK, and a common VSS. Every port is on VDD. Signals use M1 to
M7, and the pins lie on M4 and M5. M8 and M9 carry power, so no chip signal
crosses the block.

The ports and registers are specified in *Connection-tracking domain:
interface*, and the floorplan, clocking and power in *Connection-tracking
domain: floorplan, clocking and power*. The design is not signed off. Every
measured figure below names the run that gave it, and the runs' records are
kept with the project. The last top that went through its repair and a
sign-off run is top-27, built on the views of partition-13 from the RTL
before commit 534c724, which changed the hash stage and dispatch. Top-29 is
the top on this RTL and has no final layout yet. The partition passes
sign-off as partition-13, which the flow of commit 5d87a9e builds from
synthesis. The flow at this commit builds partition-14, which departs from
it at the repair and has no final layout yet.

Pins
----

===== =================== ====== ====================================================
Edge  Place               Pins   Ports
===== =================== ====== ====================================================
north centre              453    ``desc0_*``, ``desc1_*``, ``clk_core``
south centre              52     ``verdict0_*``, ``verdict1_*``
east  south strip         130    ``evict_*``
west  both strips         121    ``ahb_*``, ``irq_alarm``, ``pwr_trk_en``,
                                 ``pwr_trk_good``, ``rst_core_n``, ``hclk``,
                                 ``hresetn``, ``scan_en``, ``test_mode``,
                                 ``scan_in``, ``scan_out``
===== =================== ====== ====================================================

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
centre of the north edge and ``hclk`` on the west edge. The constraints are
written in ps and fF.

Port timing budgets
-------------------

The external delays below are the constraints of ``func_on`` and
``func_off`` (``constraints/conntrack_top/interfaces.sdc``). Each applies to
both directions of an interface, with a minimum delay of 0. The time left
inside the block is the period less the external delay and the setup
uncertainty. Every input is timed behind a ``BUFx4_ASAP7_75t_R`` and every
output into 4 fF.

================================ ========== =========== ============ ==============
Interface                        Clock      Input delay Output delay Left inside
================================ ========== =========== ============ ==============
``desc0_*``, ``desc1_*``         clk_core   530 ps      530 ps       611 ps
``verdict0_*``, ``verdict1_*``   clk_core   470 ps      470 ps       671 ps
``evict_*``                      clk_core   590 ps      590 ps       551 ps
``ahb_*``                        hclk       1,250 ps    1,100 ps     1,175 ps in,
                                                                     1,325 ps out
``irq_alarm``                    hclk                   1,100 ps     1,325 ps
================================ ========== =========== ============ ==============

For example, a descriptor input has 1,176 - 530 - 35 = 611 ps from the port
to its first register, setup included. ``desc0_ready`` and ``desc1_ready``
are driven by one flip-flop, and the verdict and eviction outputs come from
two-entry output buffers.

The asynchronous inputs ``rst_core_n``, ``hresetn`` and ``pwr_trk_good`` have
no budget. Their wires are bounded to 1,176 ps from the pin, and they have no
hold check. ``pwr_trk_en`` leaves a ``clk_core`` register and is bounded to
1,176 ps to its pin. The scan ports are timed only in ``scan_shift``, where
the chains on ``clk_core`` get (10,000 - 35) / 2 = 4,982.5 ps on each side
and the chain on ``hclk`` (10,000 - 75) / 2 = 4,962.5 ps. In the functional
modes the scan inputs are held at 0 and the scan outputs are not timed.

Clock latency at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The external delays count from the clock edge as it reaches the block's
registers, not as it reaches the ``clk_core`` pin. Each SDC names as its
reference the register nearest the mean clock arrival of the block's
registers. The parser, the forwarding block and the flow cache must
therefore clock their port registers with the same latency behind the common
clock as the block's registers have behind ``clk_core``, and the AHB fabric
likewise behind ``hclk``. A difference comes off the budget of one side,
setup on one side and hold on the other.

At SS the ``clk_core`` port registers are clocked about two thirds of a clock
period after the pin. The latency is set by the top's clock tree, which is
balanced to the partitions' registers, and it moves with each routed run.

=============================================== ============ ============ ============ ====================
Clock arrival behind the clock pin              SS           TT           FF           Run
=============================================== ============ ============ ============ ====================
``clk_core`` port registers, ``func_on``        756.7 ps     578.8 ps     476.3 ps     top-22e, sign-off
``clk_core`` port registers, ``func_off``       757.5 ps     579.3 ps     476.7 ps     top-22e, sign-off
``clk_core`` reference register, ``func_on``    not shown    not timed    482.0 ps     top-22e, flat timing
``clk_core`` reference register, ``func_off``   not shown    not timed    481.9 ps     top-22e, flat timing
``clk_core`` port registers, north strip        not measured not measured not measured top-22e
``clk_core`` port registers, south strip        not measured not measured not measured top-22e
``hclk`` port registers, both modes             185.6 ps     134.2 ps     106.0 ps     top-22e, sign-off
``hclk`` reference register, both modes         198.2 ps     not timed    112.9 ps     top-22e, flat timing
=============================================== ============ ============ ============ ====================

A row of port registers gives their mean, over the 763 port registers on
``clk_core`` and the 252 on ``hclk``. The north strip's port registers face
the parser, and the south strip's the forwarding block and the flow cache.
The flat timing's reference registers for ``clk_core`` at FF lie inside the
partitions, ``u_partition_2/entry_age[30]`` in ``func_on`` and
``u_partition_7/evict_data[85]`` in ``func_off``.

The flat timing runs at SS and FF only, and its reports at SS hold no path
through a ``clk_core`` port, so they do not show that clock's reference
register there. No figure for the port registers of each strip exists for
top-22e. The latest is top-12's, measured on its routed layout before its
repair, with the north strip's at 1,129.1 ps and the south strip's at
1,215.4 ps at SS, under a clock tree that the flow no longer builds.

On top-22e the ``clk_core`` port registers lie up to 51.4 ps from their mean
at SS, against 58.8 ps allowed, and the ``hclk`` port registers up to 11.6 ps
from theirs, against 125 ps, so both items pass at sign-off. The top's
Liberty view carries the arrival on ``clk_core`` and ``hclk`` as the minimum
and maximum clock tree paths of those pins. A chip-level clock tree can
therefore be balanced against it once that view has been written from a
routed top.

Inside each partition the port registers are clocked on average 337.6 ps
after the partition's ``clk_core`` pin at SS, 247.7 ps at TT and 198.0 ps at
FF (run partition-13, sign-off, mean of 1,977 port registers). The project's
clock check, which counts from the pin with its input transition, reads a
mean of 361.5 ps at SS, 264.9 ps at TT and 211.4 ps at FF over the
partition's registers on partition-13. On top-22e the same check places the
partitions' ``clk_core`` pins 415.0 to 441.3 ps behind the block's pin at SS.

Supplies and bumps
------------------

========= ========================== ======================= ====================================
Net       Voltage (min, nominal,     Supplies                Grid
          max)
========= ========================== ======================= ====================================
VDD       0.63, 0.70, 0.77 V         the always-on logic in  rails and straps over the strips, from
                                     both strips             the VDD bumps in the strip rows
VDD_TRK   0.63, 0.70, 0.77 V, or off the eight partitions    partition grid on M1 to M6 with pins
                                                             on M6, top straps on M7 to M9 over
                                                             the partitions only
VSS       0 V                        both levels             common, joined in metal at every
                                                             level
========= ========================== ======================= ====================================

The board's regulator switches VDD_TRK, so the block has no power switch.
It has no retention either, because the partitions clear their tables at
every power-up. VDD and VDD_TRK have the same voltage, so no signal needs a
level shifter.

The bumps lie on a 50 um grid in 32 columns (x = 35 + 50j um) and five rows.
Power and ground alternate along each row, with power on the columns from
x = 35 um in steps of 100 um and ground between.

======= =============== ======== ======================
Row     Over            Bumps    Nets
======= =============== ======== ======================
235 um  north strip     32       VDD and VSS
185 um  partitions      32       VDD_TRK and VSS
135 um  partitions      32       VDD_TRK and VSS
85 um   partitions      32       VDD_TRK and VSS
35 um   south strip     32       VDD and VSS
======= =============== ======== ======================

The package must bring the regulator's output to the 48 VDD_TRK bumps, the
always-on supply to the 32 VDD bumps, and ground to the 80 VSS bumps.

The static drop is limited to 3% on each supply at 1.25 times the power of
the peak workload, or 2.4% at the workload's own power. Of that, 0.8% is the
partition's (from its M6 pins) and 1.6% the top's (from the bumps to the
partition pins, and on VDD).

=================================== ============ ====================
Figure                              Value        Run
=================================== ============ ====================
drop in the partition, VDD_TRK      0.49%        partition-13
drop in the top, VDD_TRK            1.99%        top-27
drop in the top, VDD                0.86%        top-27
drop in the top, VSS                2.48%        top-27
power of one partition              55.3 mW      partition-13
power of the block                  476.6 mW     top-27
SLVT share of the partition         8.3%         partition-13
SLVT share of the top               6.6%         top-27
=================================== ============ ====================

The power figures are those of the sign-off runs at the bench's workload,
and rest on estimates of the SRAMs' power. Each partition draws its own
run's 55.34 mW at its pins. The top's VDD_TRK and VSS drops miss the top's
share of 1.6%.

Power sequence
--------------

The regulator of VDD_TRK is enabled by ``pwr_trk_en``, a level from a
``clk_core`` register of the always-on sequencer. It answers with
``pwr_trk_good``, which the block passes through a two-flop synchronizer on
``clk_core``. The sequence is specified in the specification, section Power
sequence. Seen from the regulator it runs as follows.

==== ======================================================================
Step Power-up
==== ======================================================================
1    Software sets CTRL.ENABLE. Once the core has had its first
     configuration refresh, and while the synchronized ``pwr_trk_good`` is
     low, the sequencer leaves OFF and raises ``pwr_trk_en``.
2    The regulator ramps VDD_TRK and raises ``pwr_trk_good`` once VDD_TRK is
     within its operating range.
3    The sequencer waits for the synchronized ``pwr_trk_good`` and 64 more
     cycles, runs the partition clocks with ``rst_trk_n`` low for 16 cycles
     and waits 320 cycles while the partitions clear their tables
     (256 cycles).
4    The clamps open and descriptors go to the table.
==== ======================================================================

After the synchronized ``pwr_trk_good`` the power-up takes
64 + 16 + 320 = 400 cycles, which is 470.4 ns, plus a few cycles of control.
The block sets no limit on the regulator's ramp and waits as long as
``pwr_trk_good`` stays low.

==== ======================================================================
Step Power-down
==== ======================================================================
1    Software clears CTRL.ENABLE. The block holds ``desc*_ready`` low for at
     least 8 cycles and then until the partitions are idle and every
     verdict and record has reached an output buffer.
2    The block switches to bypass and closes the clamps (one cycle), lowers
     ``rst_trk_n`` (one cycle) and stops the partition clocks, with
     ``pwr_trk_en`` still high for 3 cycles.
3    ``pwr_trk_en`` falls as the sequencer returns to OFF, and the regulator
     may switch VDD_TRK off at any rate.
==== ======================================================================

A neighbour that holds ``verdict*_ready`` or ``evict_ready`` low delays the
power-down until the verdicts and records behind the output buffers have
moved into them. The output buffers are in the always-on logic, and what they
hold leaves after the power-down. A clear of CTRL.ENABLE during a power-up
abandons it through the last two steps of the power-down, in which a control
can only turn off.

The regulator must meet the rules below.

================================================ =====================================================
Rule                                             Reason
================================================ =====================================================
``pwr_trk_good`` is high only while VDD_TRK is   it is the block's only sign of the rail
within its operating range
``pwr_trk_good`` falls at least 8 ``clk_core``   a loss closes the clamps 5 to 6 cycles after the pin
cycles (9.4 ns) before VDD_TRK leaves its range  falls, before the partition outputs become unknown
``pwr_trk_good`` falls after ``pwr_trk_en``      the sequencer leaves OFF only while the synchronized
falls, and before the next power-up is wanted    ``pwr_trk_good`` is low, so a power-good left over
                                                 from the last power-down is never taken for a new
                                                 one
================================================ =====================================================

A ``pwr_trk_good`` tied high therefore never starts the domain. The
sequencer stays in OFF, and every descriptor gets a BYPASS verdict.

A fall of ``pwr_trk_good`` while the domain is not off is treated as a loss
of the domain. The clamps close, every descriptor still waiting for the table
is answered with a lost BYPASS verdict, ``rst_trk_n`` is asserted, the
partition clocks stop, ``pwr_trk_en`` falls and STATUS.FAULT is set. After a
loss the sequencer leaves OFF only once the core copy of CTRL.ENABLE has
shown 0 since the loss (a write of 0 before or after it, or a reset of
``hresetn``) and ENABLE is set.

A reset of ``rst_core_n`` returns the sequencer to OFF at once. The clamps
close and ``pwr_trk_en`` falls without a drain. ``pwr_trk_en`` stays low
while the core is in reset, unless ``test_mode`` is 1.

While the domain is off, the block answers every descriptor with a BYPASS
verdict and drives no output from the partitions. The power-sequence
simulation (``make power-sequence-netlist``) runs an off, on and off
sequence with traffic on the final netlists of the top and the partition in
all eight placements, with the partition outputs forced unknown while off.
Its last pass is on top-22e's final netlist and partition-13's, with 3,631
descriptors accepted and answered, 1,918 of them with BYPASS, no unknown
sample at the core or AHB outputs and no clamp sample in error. It has not
run on a final netlist of this RTL, and neither has the top's scan shift
simulation (``make scan-shift``). Both passed on the global-route netlist
of a scratch build of top-29, the first with the partition's synthesized
netlist, with the same counts.

Clamps
------

Every partition output bit passes through an isolation clamp in the
always-on logic beside the partition, which holds it at 0 while the clamps
are closed. A clamp is an ``AND2x2_ASAP7_75t_R`` of the kit behind the
project's clamp wrapper, and the UPF describes the clamps without inserting
any. The top holds 8 x 144 = 1,152 clamps.

=========== ============================================= ============= ==================================
Group       Partition outputs                             Place         Enable (low isolates)
=========== ============================================= ============= ==================================
north       ``req_credit`` (1 bit)                        north strip   ``u_request_slice_k/clamp_enable``
south       ``verdict_valid``, ``verdict_data``,          south strip   ``u_return_slice_k/clamp_enable``
            ``evict_valid``, ``evict_data``,
            ``alarm_valid``, ``alarm_bucket``, ``idle``,
            ``scan_out`` (143 bits)
=========== ============================================= ============= ==================================

The clamps are open only while the sequencer is in ON or DRAIN, so during a
power-up they stay closed for at least 400 cycles after the synchronized
``pwr_trk_good``. ``test_mode`` forces them open. The block's ports never
depend on an unpowered partition, so the chip needs no isolation of its own
at the block's ports. The block's inputs may toggle while VDD_TRK is off.

Resets
------

Every flip-flop has a synchronous reset, so each clock must run while its
reset is asserted. ``rst_core_n`` and ``hresetn`` are asynchronous, active
low, and each is synchronized into both clock domains.

================= ====================== ===========================================
Reset             Minimum length         Clears
================= ====================== ===========================================
``rst_core_n``    16 ``clk_core`` cycles core datapath, sequencer and the core
                  (18.8 ns)              copies of the configuration, and the domain
                                         goes to OFF
``hresetn``       8 ``hclk`` cycles      AHB slave and register file
                  (20 ns)
``rst_trk_n``     16 ``clk_core`` cycles one partition, driven by the sequencer
================= ====================== ===========================================

The core datapath is in reset from the fifth ``clk_core`` edge after
``rst_core_n`` falls until the fifth edge after it rises. The ``hclk``
logic is in reset from the third ``hclk`` edge after ``hresetn`` falls until
the third edge after it rises. The resets may be asserted alone or together, in any
order. The effect of each alone is given in *Connection-tracking domain:
interface*, section Resets. Two points matter to the system. Descriptors
accepted before ``rst_core_n`` falls get no verdict, and an AHB master must
not start a transfer to the block until three ``hclk`` edges after
``hresetn`` rises.

Scan
----

The block has full scan in ten chains, with its ports on the west edge.

========= =============================== ======================================
Chain     Registers                       Length
========= =============================== ======================================
0         top, ``clk_core``               13,087 (the top's ``clk_core``
                                          registers, run top-22e)
1         top, ``hclk``                   397 (run top-22e)
2 to 9    ``u_partition_0`` to            4,699 each (run partition-13)
          ``u_partition_7``, ``clk_core``
========= =============================== ======================================

The flow writes each level's chains and their lengths to
``build/partition/scan_chains.txt`` and ``build/top/scan_chains.txt``.
Shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en``
high. ``test_mode`` forces ``pwr_trk_en`` high, opens the clamps, turns the
partition clock gates on and holds every reset inactive, so the chains pass
through the partitions in every sequencer state. VDD_TRK must therefore be
on, and ``pwr_trk_good`` must be high before the first shift. After
``test_mode`` falls the outputs are undefined until both resets have acted,
so ``verdict*_ready`` and ``evict_ready`` should be held low until then.

The scan shift simulation (``make scan-shift``) passed through the
partition's chain on partition-13's final netlist and through the top's
chains on the global-route database of a scratch build of top-29.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases
into ``build/views/conntrack_top/`` and ``build/views/conntrack_partition/``,
and ``make signoff`` calls it. ``make views-partition`` writes the
partition's alone. A view that cannot be written fails the target. The top's
views need the partition's, because the top reads the partition as a hard
block, so the two folders are handed off together.

====================================== ================================================================
File (``LEVEL`` is the module)         Content
====================================== ================================================================
``LEVEL.gds``                          layout, and the top's holds the partition's layout in all eight
                                       placements
``LEVEL.lef``                          abstract with pins, obstructions and the supply pins (the
                                       partition's VDD_TRK and VSS on M6)
``LEVEL_SS.lib``, ``_TT.lib``,         timing model at each corner
``_FF.lib``
``LEVEL.v``                            netlist after scan insertion and the last repair, without the
                                       physical-only cells (taps, end caps, fill)
``LEVEL_power.v``                      the same netlist with the supply pins connected
``LEVEL_SS.spef``, ``_TT.spef``,       parasitics extracted from the final layout
``_FF.spef``
``LEVEL_MODE.sdc``                     constraints of each mode: ``func`` and ``scan_shift`` for the
                                       partition, ``func_on``, ``func_off`` and ``scan_shift`` for
                                       the top
``upf/LEVEL.upf``,                     both rails, the power states and the clamps in the RTL
``upf/LEVEL_domains.upf``
====================================== ================================================================

The views are read as follows.

- The timing models are written one corner a session from the first
  functional mode, on the extracted parasitics, with propagated clocks and
  without a driving cell at the inputs. The scan controls are left free, so
  the models keep their arcs. In a functional mode the chip's SDC should hold
  ``scan_en`` and ``test_mode`` at 0, as the block's own SDC does.
- The top's timing model counts each partition as its Liberty, so it leaves
  out paths inside the partitions. A flat reading of the block's timing needs
  both netlists, each partition's SPEF read under its instance
  (``read_spef -path u_partition_k``), the top's SPEF, and the nets that cross
  a partition's edge joined into one network, because OpenSTA keeps one
  network for each flat net. ``make flat-timing`` does this with
  ``scripts/flat_timing_stitch.py``.
- The SDC of each mode is the committed SDC read on the final database at
  the three corners and written back by OpenROAD, so that it reads without
  the sign-off command's procedures that the committed SDC calls. Its input
  and output delays name the reference register as ``-reference_pin``,
  chosen nearest the mean at every corner together. On partition-7's
  database, the written ``func`` SDC gives the same worst setup (-9.5 ps at
  SS) and hold (+1.9 ps at FF) as the committed one read one corner a
  session. The worst hold at SS and setup at FF, which lie on port paths,
  differ by 3.4 ps and 1.6 ps.
- The kit has one set of extraction rules, so the three SPEF files of a
  level are the same.
- The UPF is read from the level's views folder, since it loads its domains
  file by a relative path. The power-pin netlist goes with it for a
  simulation with supplies.
- The SRAMs (``fakeram_256x128`` and ``fakeram7_256x32``) have no layout in
  the kit, so their cells in the GDS are empty and only their LEF pins and
  obstructions stand for them. Their timing and power are the kit's abstract
  models, so figures that rest on them are estimates.

The partition's views were written by ``make views-partition`` from
partition-7's final database in 1 min 36 s. They were written again from
partition-11's database and from that of partition-13, the partition handed
off. The top's views have not been written yet. Top-22e, the first top to
reach its final stage since the target was added, has not had them written,
and the top's RTL has changed since that run.

Known limits and pending items
------------------------------

The design is not signed off. The partition passes sign-off (partition-13,
setup +4.4 ps at SS and hold +7.8 ps at FF), and its skew is 155.6 ps at SS.
The top's last sign-off run is top-22e. Each miss below stands in
``signoff/pending`` with its figure and run.

================================ ======================================================================
Item                             Figure (run)
================================ ======================================================================
top setup and hold               setup -22.1 ps at SS on 9 of 30,268 endpoints (TNS -0.12 ns), from
                                 ``lane_request[175]`` to ``u_request_slice_7.req_data_n[175]`` across
                                 800 um of the north strip, and hold -43.2 ps at SS on 2 endpoints,
                                 at the scan input of ``u_domain_control.u_alarm_sender.last_bucket[25]``
                                 from ``pending[6]`` (top-22e, final stage)
top electrical                   slew up to 383 ps at the scan enables of the eviction merge's
                                 return-queue registers, 82 pins over 320 ps at SS and 119 at FF
                                 (top-22e)
top levels                       the top has no sign-off run on the RTL at this commit. Its drain
                                 assertion now skips the cycle after test mode, so the top runs
                                 again from synthesis. Top-22e's run failed levels, since
                                 partition-13's sign-off run predated comment-only edits of the
                                 partition's RTL (top-22e)
top DRC                          M9.W.5, 145 markers of M9 wider than 2 um in the 875 windows drawn,
                                 first at (785.00, 26.08). The M9 pad straps of the grid drawn to
                                 the IR budget are as wide as the 16 um pads and have to be cut into
                                 straps of 2 um at most (top-22e, DRC deck in a run of its own)
flat timing                      setup -22.1 ps at SS, hold -43.2 ps at SS and -39.4 ps at FF in both
                                 functional modes, at the paths of the sign-off's slack, while
                                 ``scan_shift`` passes (top-22e with partition-13)
top clock skew and slew          skew 187.3 ps at SS, and clock slew 105.9 ps at TT at
                                 ``clkdriver_25/A`` with 24 clock network pins over 60 ps. The latest
                                 registers are the eviction merge's return queues behind clock gate
                                 ``_62671_`` (top-22e, clock check). The partition passes every
                                 clock item (partition-13)
================================ ======================================================================

The top's static drop, port registers and clock-pin slew passed at top-22e's
sign-off, so they have no rows.

Beyond those rows, these limits hold for the hand-off:

- Top-22e was built on the views of partition-13, the partition handed off,
  but the top's RTL and flow have changed since. The top's views must come
  from a top built from the RTL that is handed off.
- Top-22e's sign-off run left out the bench, coverage, mutants, gate-level
  simulation, equivalence, RTL and fault checks, and its DRC deck ran in a
  run of its own on the 875 of the die's 4,374 windows that the sign-off
  command draws. The bench and the mutants passed in a run of their own, and
  the goals check could not judge the bench's figures.
- The router of top-22e's last repair ended at 351 markers by its own count,
  in the north strip where the ingress buffer and the hash stage sit. The
  sign-off's routing check finds no marker there, and whether the router's
  markers are false ones at tile edges was not looked at.
- On the extraction of top-22e's repair about 240 return-queue registers
  were clocked 100 to 140 ps late, because the repair splits slow clock nets
  after it balances the strips. The flow at this commit splits them ahead of
  the balance, and that order has not run.
