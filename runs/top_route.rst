Top: detailed route and repair
==============================

Run top-10 was taken on from its global routes (``runs/top_clock_tree.rst``)
to a routed, repaired layout. The detailed route ran with the scripts of
commit 049a895, the repair on the routed database with those of commit
1167e64, and the final stage with those of commit 521ed9f.

Detailed route
--------------

The detailed router ran alone on 8 threads: 1 h 29 min 41 s, with a peak of
25.4 GB (``/usr/bin/time``). It ended with 0 violations, from 23,334 after
its first pass.

=========== ==============
Layer       Wire (um)
=========== ==============
M2          825,449
M3          241,600
M4          593,233
M5          43,887
M6          208,776
M7          537
total       1,913,485
=========== ==============

The layout has 657,989 vias. Of the wire, 43% lies on M2, the layer with the
highest resistance that the top routes on (46 ohm/um in the platform's
estimates, against 19 for M5 and 12 for M6). The long nets between the strips
and the partitions' pins are the ones that this costs. The global router was
given one adjustment of 0.25 on every layer; the next global route should
take capacity from M2 so that long nets go to M4 and M6.

On the extracted layout (OpenRCX with the kit's rules), setup misses by
337.4 ps (TNS -34.5 ns) at SS and hold by 193.3 ps (TNS -206.9 ns) at FF.
Setup is 58.4 ps better than on the global routes.

Repair on the routed database
-----------------------------

The repair reads the extracted parasitics of both corners. It first takes
delay buffers out of the latest partition's clock chain, one at a time, until
each partition's clock pin lies within 12 ps of the median of the eight. On
the extracted layout it took 14 out and left the pins between 901.7 and
921.9 ps. Then come a bounded setup repair and a hold repair that may add
up to 10% of the cells as buffers.

- Setup: -117.7 ps after the repair, at the enable of clock gate
  ``_55659_`` (537 cells resized, 493 of them to a faster threshold).
- Hold: 11,493 endpoints missed at the start of the hold repair, the worst
  by 278.7 ps (TNS -135.5 ns), at the scan input of
  ``stage_0_0_data[44]``. It inserted 4,287 buffers and left -182.7 ps
  (TNS -16.8 ns). The first try, with a limit of 3% of the cells, stopped
  at 2,374 buffers with -182.7 ps (TNS -17.2 ns), so the last 1,913 buffers
  gained 0.4 ns of TNS. What is left is not a matter of more buffers.
- The nets of the changed cells (19,423) and 13,065 nets of the cells
  within two rows and 2 um of them were all routed again.

The detailed router then took the repaired layout to 0 violations again.

The final stage now puts a tap in place of a fill or decap cell wherever
one lies more than 25 um from any tap in its row. A few rows of the top run
on under the partitions instead of being cut at them, so their stretches in
the channels between partitions had no tap: sign-off's taps check found fill
609 um from a tap, and 416 cells too far, on the layout before the repair. A
first version that only took such fill out (494 cells) left 28 logic cells
411 um from a tap. The present one put in 46 taps, and the check passes. Why
those rows are not cut is not known yet.

============================ =========== ============ ========== ============
Stage                        Setup WNS   Setup TNS    Hold WNS   Hold TNS
============================ =========== ============ ========== ============
global route                 -395.8 ps   -43.7 ns     -182.3 ps  -206.1 ns
routed, extracted            -337.4 ps   -34.5 ns     -193.3 ps  -206.9 ns
repaired, routed, extracted  -300.3 ps   -78.6 ns     -140.4 ps  -13.9 ns
============================ =========== ============ ========== ============

All rows are OpenROAD's (setup at SS, hold at FF) on the kit's extraction,
except the first, which is on global-route estimates. The repair's own
estimate of -117.7 ps for setup did not hold once the 4,287 hold buffers and
the resized cells were routed: setup TNS doubled. The repaired layout has
64,346 cells at 58.5% utilization.

Flat timing
-----------

``make flat-timing`` read the top's final netlist and parasitics with the
partition's (partition-4) in all eight placements, in sta, one session for
each mode and corner. Worst paths of each are in
``excerpts/top-10_flat_*.txt``.

=========== ======== ============ ============ ============ ============
Mode        Corner   Setup WNS    Setup TNS    Hold WNS     Hold TNS
=========== ======== ============ ============ ============ ============
func_on     SS       -340.1 ps    -95.9 ns     -170.8 ps    -98.2 ns
func_off    SS       -339.7 ps    -94.1 ns     -170.8 ps    -97.3 ns
scan_shift  SS       +1,001.4 ps  0            -38.4 ps     -0.1 ns
func_on     FF       +95.8 ps     0            -140.4 ps    -117.4 ns
func_off    FF       +96.4 ps     0            -140.4 ps    -116.5 ns
scan_shift  FF       +1,071.9 ps  0            -58.8 ps     -0.3 ns
=========== ======== ============ ============ ============ ============

The worst setup path at SS runs from the ``evict_ready`` input to the
``evict_valid`` register, through three HB4xp67 delay cells (460 ps) that
the hold repair put on it. In OpenROAD's own report of the same layout the
worst path starts at the top's single ``reset`` register, whose synchronous
reset runs across the strip, and also carries two delay cells (356 ps). The
repair timed the nets it changed on wire-load models (OpenROAD's EST-0027
warning: no estimated parasitics for them), which is the likely reason why
delay cells that it judged safe cost those paths their setup once routed.

The worst hold path of the functional modes ends at the scan input of
``stage_0_0_data[44]``: the scan flop's hold check there stands whatever the
scan enable. In ``scan_shift`` the worst hold ends at the enable of clock
gate ``_55615_``.

Clock check
-----------

``make clock-check CLOCK_LEVELS=top`` on the final layout with its
parasitics:

- clk_core at SS: 12,403 registers clocked from 976.7 to 1,292.8 ps (skew
  316.1 ps), the partitions' clock pins from 903.1 to 920.2 ps.
- clk_core at TT: skew 259.6 ps; clock-pin slew up to 261.2 ps at
  ``clklocal_1032/A``, with 118 pins over the limit of 60 ps. The check
  fails there in both functional modes.
- hclk at SS: 397 registers, skew 95.1 ps.
- In ``scan_shift``, 11,156 of 12,808 clock pins are reached by no clock in
  OpenSTA, whose clock gates pass no edge with their test enable held at 1.
  The check's figures for that mode cover only the rest.

Power-sequence simulation on the final netlists
-----------------------------------------------

``make power-sequence-netlist NETLIST="build/top/6_final.v
build/partition/6_final.v"`` passed in 313 s (2,713 clk_core cycles): the
routed top with the eight routed partitions, off, on and off again.

Sign-off
--------

``signoff run signoff/conntrack_top.toml -j 8 --record`` ran on the final
layout (commit 521ed9f's final stage) with partition-4's views and GDS in
all eight placements. Its figures are in ``runs/signoff.csv``.

Passed: lock, size, structure, design, equivalence, bench, crossings,
coverage, rtl, placement (taps among them), gate-level simulation, power,
macros, grid, parasitics, corners, mutants, exceptions and constrained.
Structure and crossings pass since the sign-off configuration lists the
handshake between hclk and clk_core and the unread and constant ports with
their reasons; a first run on the layout before the repair failed both.

Failed, each in ``signoff/pending``:

- slack: setup -300.3 ps at SS, from the single ``reset`` register to
  ``u_return_slice_7.evict_credit`` (954 endpoints, TNS -76.5 ns); hold
  -170.8 ps at SS and -140.4 ps at FF at the scan input of
  ``stage_0_0_data[44]`` (652 endpoints at FF). Setup at TT misses by
  23.3 ps on one endpoint.
- electrical: slew up to 2.9 ns at the scan input of
  ``u_verdict_merge.g_stream[4].u_tag_fifo.entries[179]`` (163 pins over
  320 ps at SS), and one output 1.6 fF over its capacitance limit.
- clocks: clock-pin slew 154.8 ps at TT on 45 pins against 60; the port
  registers of clk_core clocked up to 127.9 ps from their mean at SS
  against 58.8 ps.
- sdc: in func_off, no port budget gives ``scan_out[0]`` an output delay,
  while the SDC sets one.
- lvs: VDD is shorted to VDD_TRK. Four rows of the top, at y = 134.2 to
  135.8 um, are not cut at the partitions: their M2 rails run from one end
  of the core to the other, through all eight partitions, over the
  partitions' own VDD_TRK rails (read from the final database's special
  wires). Four n-wells in those rows reach no tap. The floorplan must remove
  every row that a partition covers; the taps that the final stage adds
  there only hide the symptom in the taps check.
- ir: static drop 6.4% on VDD_TRK at the partitions, 2.2% on VSS and 1.6%
  on VDD, against 1.6%. Maps: ``doc/images/top_ir_vdd.png``,
  ``top_ir_vdd_trk.png`` and ``top_ir_vss.png``.
- drc: 5,220 markers of rule V1.S.1 (spacing of V1 on parallel M2
  tracks); the three it names lie at y = 135.0 um, in the band of the four
  uncut rows. The deck ran on 875 of the die's 4,374 windows.
- routing: 16 shorts of VDD to the partitions' M2 obstructions at
  y = 134.2 um, the same rails.
- levels: the partition's last full sign-off report (partition-4) reads
  FAIL, for a pending row that was removed after that run; the partition's
  sign-off has not run again since.

The verdict was SIGNOFF FAIL with 20 checks passed. Goals passed. The run
took about 1 h 30 min on 8 cores, most of it in DRC.
