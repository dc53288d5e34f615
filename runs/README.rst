Runs
====

Each row is one stage of one run of the flow at the full size of its level,
timed at the SS corner for setup and the FF corner for hold, with OCV derates
and clock uncertainty. Rows before the clock tree use ideal clocks. Rows
marked sign-off are the sign-off command's figures on extracted parasitics;
the others are OpenROAD's on estimated or global-route parasitics. Area is
the placed standard-cell area that OpenROAD reports with the core
utilization.

============ =========== ========== ================ ========= ========== ====== ========= ===== =====================
Run          Level       Commit     Stage            WNS (ps)  TNS (ps)   Hold   Overflow  DRC   Area
============ =========== ========== ================ ========= ========== ====== ========= ===== =====================
partition-1  partition   b269b42*   detailed place   -50.3     -222.8     none   none      none  15,081 um2, 52%
partition-2  partition   b752ddb    detailed place   -125.4    -780.4     none   none      none  15,289 um2, 53%
partition-3  partition   b416906    detailed place   +1.2      0          none   none      none  15,292 um2, 53%
top-1        top         da7cddb*   detailed place   -155.2    -5,544.2   none   none      none  251,594 um2, 58%
top-2        top         b416906    detailed place   -176.8    -5,932.9   none   none      none  252,187 um2, 58%
partition-4  partition   1ece3ee    clock tree       -5.5      -78.7      -9.8   none      none  15,939 um2, 55%
partition-4  partition   1ece3ee    global route     -5.0      -11.3      +10.6  0         none  15,985 um2, 55%
partition-4  partition   1ece3ee    routed, sign-off -64.1     -2,930     +6.5   0         0     55.3%
partition-4  partition   1ece3ee    repaired, s-off  -22.9     -1,323     +10.0  0         0     55.4%
top-7        top         bcbec96    detailed place   -9.5      -30.9      none   none      none  252,150 um2, 58%
top-8        top         bcbec96    clock tree       -421.7    -72,502    -413.7 none      none  58.4%
top-8        top         bcbec96    global route     -672.0    -466,642   -599.6 0         none  58.4%
top-9        top         3a2c775    clock tree       -318.6    -6,083     -155.8 none      none  58.4%
top-9        top         3a2c775    global route     -828.9    -51,396    -274.7 0         none  58.4%, before repair
top-10       top         049a895    clock tree       -360.8    -11,742    -125.9 none      none  58.3%
top-10       top         049a895    global route     -395.8    -43,740    -182.3 0         none  58.3%, hold not repaired
partition-5  partition   daece03    clock tree       -4.1      -9.2       +7.6   none      none  55.3%
partition-5  partition   daece03    global route     -1.0      -1.0       +9.4   0         none  55.3%
partition-5  partition   daece03    global, repaired +15.0     0          +15.1  0         none  55.3%
partition-5  partition   daece03    routed, extr.    -56.3     -2,919     +6.0   0         0     55.3%
top-10       top         049a895    routed, extr.    -337.4    -34,519    -193.3 0         0     58.3%
top-10       top         521ed9f    repaired, extr.  -300.3    -78,555    -140.4 0         0     58.5%
top-10       top         521ed9f    repaired, s-off  -300.3    -76,470    -170.8 0         5,220 58.5%
top-11       top         c6270db    detailed place   -66.5     -171.6     none   none      none  252,172 um2, 58%
top-11       top         edf962c    clock tree       -349.1    -12,372    -117.9 none      none  58.3%
top-11       top         edf962c    global route     -312.5    -27,423    -157.4 0         none  58.3%
top-11       top         edf962c    routed, extr.    -224.3    -19,885    -153.2 0         0     58.3%
top-11       top         9b4b7b4    repaired, extr.  -203.9    -6,410     -75.6  0         0     58.6%
top-11       top         9b4b7b4    repaired, s-off  -205.3    -6,522     -108.6 0         0     58.6%
partition-5  partition   bf91d59    repaired, extr.  +2.5      0          +12.2  0         0     55.3%
partition-5  partition   bf91d59    repaired, s-off  +5.6      0          +8.0   0         0     55.3%
partition-6  partition   c905a14*   repaired, extr.  -44.9     -633.9     -10.4  0         0     55.4%
partition-6  partition   c905a14*   repaired, s-off  -44.9     -628.5     -10.4  0         0     55.4%
partition-7  partition   c905a14    repaired, extr.  -9.5      -29.5      +1.9   0         0     55.4%
partition-7  partition   c905a14    repaired, s-off  -9.5      -29.5      +1.9   0         0     55.4%
partition-8  partition   4eec65f    repaired, extr.  +1.7      0          -3.6   0         0     55.4%
partition-9  partition   45fb565    repaired, extr.  -9.2      -28.6      -18.9  0         0     55.4%
partition-9  partition   45fb565    last repair, ex. +1.4      0          +10.5  0         0     55.3%
partition-9  partition   45fb565    last repair, s-o +1.4      0          +7.7   0         0     55.3%
partition-11 partition   453e061    repaired, extr.  -8.6      -24.8      +12.3  0         0     55.3%
partition-11 partition   453e061    last repair, ex. +1.6      0          +12.2  0         0     55.3%
partition-11 partition   453e061    last repair, s-o +1.6      0          +7.8   0         0     55.3%
partition-10 partition   f23a127    clock tree       +0.2      0          +14.4  none      none  55.2%
partition-10 partition   f23a127    global route     +1.7      0          +3.3   0         none  55.3%
top-14       top         424b57c    clock tree       -370.7    -12,367    -81.9  none      none  58.3%
top-14       top         424b57c    global route     -153.5    -5,982     -57.6  0         none  58.3%
top-15       top         5033aaa    clock tree       -156.9    -18,360    -91.4  none      none  58.4%
top-15       top         5033aaa    global route     -190.7    -21,125    -66.6  0         none  58.4%
partition-12 partition   01f1804    clock tree       +0.2      0          +14.4  none      none  55.2%
partition-12 partition   01f1804    global route     +1.7      0          +3.3   0         none  55.3%
partition-12 partition   01f1804    routed, extr.    -34.0     -230.4     +3.4   0         0     55.3%
partition-12 partition   01f1804    last repair, ex. -5.4      -5.4       +9.7   0         0     55.4%
partition-12 partition   01f1804    last repair, s-o -5.4      -5.4       +9.7   0         0     55.4%
top-16       top         f844815    detailed place   -49.4     -672.8     none   none      none  58%
top-17       top         44cb78e    detailed place   -21.2     -22.0      none   none      none  58%
top-17       top         44cb78e    clock tree       -138.2    -18,960    -111.4 none      none  58.4%
top-17       top         44cb78e    global route     -442.9    -16,884    -68.5  0         none  58.4%
top-18       top         42ca5d9    detailed place   -31.9     -73.7      none   none      none  58%
top-18       top         42ca5d9    clock tree       -233.8    -16,640    -78.2  none      none  58.4%
top-18       top         42ca5d9    global route     -337.6    -12,291    -65.7  0         none  58.4%
partition-13 partition   5d87a9e    routed, extr.    -56.3     -2,919     +6.0   0         0     55.3%
partition-13 partition   5d87a9e    repaired, extr.  -8.6      -24.8      +12.3  0         0     55.3%
partition-13 partition   5d87a9e    last repair, ex. +4.4      0          +12.2  0         0     55.3%
partition-13 partition   5d87a9e    last repair, s-o +4.4      0          +7.8   0         0     55.3%
partition-13 partition   52051ce    last repair, s-o +4.4      0          +7.8   0         0     55.3%, again at the top's RTL
partition-13 partition   bbb5d12    last repair, s-o +4.4      0          +7.8   0         0     55.3%, again at the top's RTL
top-19       top         424183e    global route     -218.1    -20,167    -75.5  0         none  58.4%, first start
top-19       top         ebd518f    global route     -229.1    -24,344    -84.4  0         none  58.4%
top-19       top         ebd518f    routed, extr.    -178.0    -18,287    -79.3  0         0     58.4%
top-20       top         e3902b3    global route     -144.3    -12,656    -67.3  0         none  58.4%, branch top20
top-22a      top         9b629ee    clock tree       -171.1    -11,084    -83.4  none      none  58.4%
top-22a      top         9b629ee    global route     -153.7    -13,443    -78.7  0         none  58.4%
top-22b      top         a02ed8b    clock tree       -98.1     -3,701     -89.0  none      none  58.5%
top-22b      top         a02ed8b    global route     -235.7    -18,536    -78.4  0         none  58.5%, first pass, stage out of time
top-22c      top         462d9ee    clock tree       -180.9    -27,665    -76.6  none      none  58.5%, not taken
top-22c      top         462d9ee    global route     -170.2    -30,462    -68.2  0         none  58.5%, not taken
top-22d      top         c1aaf3f    clock tree       -210.4    -21,560    -84.3  none      none  58.5%, not taken
top-22e      top         da4279b    clock tree       -101.3    -4,076     -85.1  none      none  58.5%
top-22e      top         da4279b    global route     -111.5    -9,697     -80.1  0         none  58.5%
top-22e      top         da4279b    routed, extr.    -138.4    -10,325    -84.9  0         0     58.5%
top-22e      top         0d003a9    repaired, extr.  -106.6    -2,691     -59.9  0         1,061 58.6%
top-22e      top         0d003a9    final, extr.     -22.1     -119       -39.4  0         351   58.6%
top-22e      top         0d003a9    final, sign-off  -22.1     -119       -43.2  0         0     58.6%, hold at SS, DRC deck apart
top-23       top         87bd53a    clock tree       -142.8    -19,265    -67.7  none      none  58.5%
top-23       top         87bd53a    global route     -129.7    -30,631    -66.4  0         none  58.5%
top-23       top         87bd53a    routed, extr.    -181.7    -23,526    -65.3  0         0     58.5%
top-23       top         27c10a1    repaired, extr.  -186.6    -24,864    -62.8  0         1,313 58.6%
top-24       top         43241f0    clock tree       -193.4    -19,262    -100.3 none      none  58.5%, trial
top-24       top         43241f0    global route     -108.4    -11,586    -86.8  0         none  58.5%, trial
top-26       top         28908e3    clock tree       -69.8     -2,421     -83.5  none      none  58.6%
top-26       top         28908e3    global route     -47.1     -1,303     -73.6  0         none  58.6%, fails size
top-27       top         25e1c32    clock tree       -116.9    -6,604     -94.1  none      none  58.5%
top-27       top         25e1c32    global route     -104.1    -7,305     -85.9  0         none  58.5%
top-27       top         25e1c32    routed, extr.    -106.5    -4,155     -82.4  0         0     58.5%
top-27       top         a1e3b15    repaired, extr.  -66.7     -1,658     -80.7  0         0     58.7%
top-27       top         a1e3b15    final, extr.     -89.6     -683       -3.2   0         0     58.7%
top-27       top         a1e3b15    final, sign-off  -89.6     -683       -3.2   0         0     58.7%, DRC deck apart
top-28       top         479347e    clock tree       -197.6    -18,318    -86.5  none      none  58.5%, trial
top-28       top         479347e    global route     -142.4    -8,998     -82.6  0         none  58.5%, trial
partition-14 partition   a5ba5db    routed, extr.    -56.3     -2,919     +6.0   0         0     55.3%
partition-14 partition   a5ba5db    repaired, extr.  -6.0      -13.3      +12.7  0         0     55.3%
partition-14 partition   a5ba5db    last repair, ex. +6.4      0          +12.8  0         0     55.3%
partition-14 partition   ab65de3    last repair, s-o +6.4      0          +7.1   0         0     55.3%
top-29s      top         534c724    detailed place   -16.7     -53.4      none   none      none  58%, trial, see below
top-29s      top         649b7cb    detailed place   +2.1      0          none   none      none  58%, trial, see below
top-29       top         9265b70    detailed place   -7.2      -7.2       none   none      none  58%
top-29       top         9265b70    clock tree       -104.1    -4,881     -88.1  none      none  58.5%
top-29       top         9265b70    global route     -67.0     -5,323     -70.4  0         none  58.5%
top-29       top         9265b70    routed, extr.    -88.2     -1,084     -68.0  0         0     58.5%
top-30       top         5ef48df    detailed place   +1.4      0          none   none      none  58%
top-30       top         5ef48df    clock tree       -109.9    -10,531    -77.4  none      none  58.6%
top-30       top         af683b0    clock tree       -107.3    -9,928     -78.6  none      none  58.6%
top-30       top         da28772    global route     -23.7     -97.2      -70.2  0         none  58.6%
============ =========== ========== ================ ========= ========== ====== ========= ===== =====================

"extr." stands for OpenROAD's timing on the kit's extraction. The DRC column of
sign-off rows counts judged markers in the windows that the sign-off command
draws: at the top 875 of 4,374 (top-11, in a run of its own); top-10's figure
came from its full sign-off run.

Top-29s is a scratch placement on the RTL of commit 534c724 with the
partition's views from its detailed placement and a trial grid, detailed
twice from one global placement: by the library's script, and by the top's
script of commit 649b7cb, which puts the repairs' cells in their regions.

A commit marked with * is the RTL of that commit run by flow scripts that
were committed later (in 0b96a79 and da7cddb), so the run cannot be repeated
exactly from it. Partition-6 (c905a14*) ran that commit's flow with the
partition's split limit at 50 ps, where the commit has 62.

Records of the runs that decided something:

- `partition_threshold.rst`: the configuration input that fed a 32-bit
  decrement (partition-1 to partition-3).
- `workload_depths.rst`: the queue depths that hold two descriptors a cycle.
- `top_placement.rst`: the first placements of the top.
- `top_clock_tree.rst`: the top's clock trees (top-8 to top-10).
- `mutants.rst`: the mutants that survive the bench, the sweep-flood phase
  that catches three of them, and why the others cannot be seen.
- `partition_route.rst`: the partition's second route and its repairs
  (partition-5 to partition-11, signed off), partition-13, signed off,
  which the flow of commit 5d87a9e builds from synthesis, and partition-14,
  the flow at commit a5ba5db rebuilt on a new machine.
- `top_route.rst`: the top's detailed route, repair, flat timing, clock
  check and power-sequence run on its final netlist (top-10).
- `top_rerun.rst`: the top rebuilt from a floorplan whose rows are cut at the
  partitions, to its repaired layout and sign-off run (top-11).
- `top_partition5.rst`: the top rebuilt on partition-5 with its clock network
  held through the repairs, to its routed layout (top-12, stopped in its
  repair on the routed database).
- `bench_switch_order.rst`: the bench's phase for verdict order across the
  switch between bypass and table, with each verdict output held in turn,
  and the faults that it catches.
- `partition_clock_tree.rst`: the partition's clock tree balanced to 28.9 ps
  of skew at SS on placement estimates (49.6 ps on global-route parasitics)
  from partition-7's detailed placement, to global route (partition-10),
  and the same tree to sign-off, which it fails (partition-12).
- `early_exceptions.rst`: the top's early check on its synthesized netlist,
  which fails on one exception once the partition's views exist.
- `top_merged.rst`: the port registers, trunk tree and new grid in one
  top on partition-11's views, to global routing (top-15).
- `top_port_registers.rst`: the top's input ports taken into one register
  each and its clock gates enabled from registers, under the RTL freeze, to
  global routing.
- `top_clock_trunk.rst`: the top's clock tree rebuilt as a binary trunk of
  equal stages with equal local levels, on the placement of the top built on
  partition-7's views, to global routing (top-14).
- `top_floorplan.rst`: the alarm handshake at the centre, the verdict merge
  in a region and the slice registers fixed beside their pins, to global
  routing on partition-11's views (top-16 to top-18, flow not taken), and
  top-20's flow on the main flow, the eviction status by region, and the
  verdict merge's head registers and bound-stream registers (top-22a to
  top-22e).
- `top_closure.rst`: the top from synthesis on the changed drain assertion,
  with M9 pad straps of 2 um, the repair's clock split ahead of its balance,
  and the last repair's hold buffers at scan inputs and split slow nets
  (top-23); the lane copies and the count registers' region (top-24), the
  verdict merge's registers ungated, all (top-26) or its head registers
  only (top-27), regions for the eviction path's stages (trial top-28), the
  east channel's M9 spacing, and top-27's repair, last repair, final stage
  and sign-off with every net routed again in the repairs.
- `top_regions.rst`: the key fence's bypass in the hash stage and
  dispatch, the repairs' cells kept in their units' regions, and the M9
  bands drawn as one stripe, with the static-drop estimates that locate
  the drop on M8 (top-29).
- `top_evict_levels.rst`: a region for every register level of the
  eviction paths, and a buffer in a channel for each net across the
  partition row (top-30), and top-30 rebuilt from synthesis to its global
  route with 20 congestion iterations a round.
- `top_partition13.rst`: the main flow's top on partition-13's views, the
  first top with the trunk tree and the new grid to be routed (top-19).
- `top_ir_grid.rst`: the top's power grid and bumps redrawn for the static-drop
  budget, with an estimate of the drop on its floorplan and placed database
  (no sign-off).

Worst setup paths of partition-3, top-2 and top-10, and the worst hold path of
top-10 at its clock tree, are in `excerpts/` (OpenROAD reports, cut to one path).
The worst setup and hold paths of the routed top-10 and top-11 in every mode
and corner, from flat timing, are in `excerpts/top-10_flat_*.txt` and
`excerpts/top-11_flat_*.txt`, cut by `scripts/timing_excerpt.py`. The worst
setup and hold paths of partition-7's sign-off run in each mode and corner
are in `excerpts/partition-7_signoff_*.txt`, cut by the same script from the
run's setup and hold reports (in ns).

RTL freeze
----------

The RTL is frozen at commit 470885a: the files under `rtl/` and the design
lists under `designs/` as they stand there. Runs partition-4 and later, and
top-7 and later, are of that RTL. A later change to the RTL needs a reason
from a report, a review or a failing test, named in its commit message.

The reports already give one such reason. The top's clock trees of runs top-9
and top-10 leave the enables of clock gates `_55654_`, `_55643_`, `_55659_`
and `_55660_` 250 to 320 ps late (`top_clock_tree.rst`). Those enables come
from the dispatch logic and the `desc1_valid` input.
