# Hematite-CT

Hematite-CT is the switchable connection-tracking domain of a TCP state
anomaly tracker for a DDoS-scrubbing line card, in ASAP7 at 850 MHz. Two
segment descriptors a cycle are hashed on their 4-tuple, checked against a
connection table of 16,384 entries held in eight placements of one table
partition (72 SRAMs), and answered with one verdict each. The partitions run
on the switched rail VDD_TRK. The always-on top logic answers every
descriptor with a bypass verdict while they are off.

![routed top level (run top-27, final layout, drawn by scripts/layout_picture.sh), eight partitions in one row between the north and south strips](doc/images/top_routed.png)

The design is **not signed off**. Partition-14, built from synthesis by the
flow of commit a5ba5db, passed sign-off (SIGNOFF PASS, 28 checks) at commit
ab65de3, with the top's RTL and bench of that commit. The top does not pass.
Commit 534c724 changed the top's RTL: the hash stage's pairs hashed with
the key of the last session are now answered with BYPASS. Top-29
(`runs/top_regions.rst`) is the top on this RTL, with the repairs' cells
kept in their units' regions and a denser grid over the partitions. On partition-14's
views it routed with no marker (-88.2 ps setup, -68.0 ps hold on the
extraction); its repair was stopped in its detailed route at the end of a
working session. Top-30 (`runs/top_evict_levels.rst`) is top-29 with a
region for every register level of the eviction paths and a buffer in a
channel for each net across the partition row; rebuilt from synthesis on
a new machine with 20 congestion iterations a round (commit da28772), its
global-route stage ends at -23.7 ps setup and -70.2 ps hold with no
overflow, and its detailed route has not run. Top-27
(`runs/top_closure.rst`), on the RTL before commit 534c724, is the last top
with a final layout and a sign-off run, and the top's layout figures below
are its own: setup misses by 89.6 ps on 46 endpoints, hold by 3.2 ps on 2,
slew at 137 pins and static drop (VSS 2.48%, VDD_TRK 1.99%, against 1.6%);
its DRC deck (875 of 4,374 windows), levels, routing, LVS and clock items
find no miss. The figures below name their runs, which are listed with their
commits in `runs/README.rst`.

![routed partition (run partition-14, final layout, drawn by scripts/layout_picture.sh)](doc/images/partition_routed.png)

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| partition setup at SS, 1.176 ns | 0 ps | +6.4 ps | partition-14, sign-off |
| partition hold at FF | 0 ps | +7.1 ps | partition-14, sign-off |
| partition IR drop | 0.8% | 0.49% | partition-14, sign-off |
| partition outline | 30,400 um2 | 30,382 um2 | partition-14, sign-off |
| partition utilization, placed | 52% within 1 | 52.93% | partition-14 (placement identical to partition-13's and partition-7's) |
| partition clock network slew at TT | 60 ps | 59.9 ps | partition-14, `make clock-check` |
| partition SLVT share | 28% | 8.3% | partition-14, final layout (commit a5ba5db) |
| top setup at SS | 0 ps | -89.6 ps (46 endpoints) | top-27, sign-off |
| top hold | 0 ps | -3.2 ps at FF (2 endpoints) | top-27, sign-off |
| top signal slew at SS | 320 ps | 414 ps (137 pins over) | top-27, sign-off |
| top router markers, DRC deck | 0 | 0, 0 in 875 windows | top-27, sign-off |
| top clk_core registers' skew at SS | about 120 ps (60 ps from the mean, aim) | 161.1 ps | top-27, `make clock-check` |
| flat timing, setup and hold | 0 ps | -89.6 ps at SS, -11.0 ps at FF | top-27, `make flat-timing` |
| port registers from their mean, clock-pin slew | 58.8 ps, 60 ps | pass | top-27, sign-off |
| top clock network slew at TT | 60 ps | 96.7 ps | top-27, `make clock-check` |
| top IR drop | 1.6% | 2.48% on VSS, 1.99% on VDD_TRK, 0.86% on VDD | top-27, sign-off |
| top outline | 437,400 um2 | 437,400 um2 | top-27 |
| top logic cells, buffers and ties aside | 42,000 | 39,592 (top-27: 39,676) | top-29 synthesis at commit 534c724, `signoff run --only size` |
| top SLVT share | 28% | 6.6% | top-27, final layout (commit a1e3b15) |
| off-on-off netlist simulation, no unknown at the top outputs | pass | not run on a final netlist of this RTL; passed on top-22e's final netlist with partition-13's (commit 0d003a9) and on top-29s' global-route netlist with the partition's synthesized one (commit 534c724) | `make power-sequence-netlist` |
| top scan shift through every chain | pass | not run on a final netlist of this RTL; passed on top-29s' global-route database (commit 534c724) | `make scan-shift SCAN_LEVELS=top` |
| descriptors per 1,000 cycles | 2,000 | 2,000 | bench, CI |
| descriptor to verdict | 14 cycles | 13 cycles | bench, CI |
| partition segments per 1,000 cycles | 500 | 500 | bench, CI |

## What is closed and what is open

Closed: specification, interface, design review, Murphi models, the bench
(12 runs, with the phase for verdict order at the switch run with each
verdict output held in turn and a phase that holds SYNs across a loss of
power-good, a new key and a power-up; run `power` passes on seeds 1 to 180
at commit f2b2aa8; run `registers` puts a second AHB slave with wait states
on the bus),
mutants at both levels, line and branch coverage 100% at both levels after
five written exclusions (`make coverage` at commit f44553f), lint, and
partition-14 (`runs/partition_route.rst`), built by the flow of commit
a5ba5db. Its sign-off run at commit ab65de3 ends SIGNOFF PASS with 28
checks (setup +6.4 ps, hold +7.1 ps); built again from synthesis on a new
machine, it repeats every stage's figures, and a sign-off run on that
build at commit da28772 ends SIGNOFF PASS with 29 checks and the same
figures. Its clock check passes every item,
its scan shift passes, and `make views-partition` writes its hand-off
views.

Open is the top. Every miss stands in
`signoff/pending` with its figure.

- Top-29 (`runs/top_regions.rst`) is the top on the RTL of commit 534c724,
  whose hash stage and dispatch answer the pairs hashed with the last
  session's key with BYPASS. Its flow adds every cell of no group that a
  repair places inside a unit's region to that region before each
  legalization, since the legalizer keeps such cells out of every region:
  on a scratch placement (top-29s) 1,091 of them lay in the regions after
  global placement and none after detailed placement, and detailed
  placement went from -16.7 ps to +2.1 ps once they joined. Its grid over
  the partitions has M9 bands 1.1 um apart with rungs across them every
  6 um, and M7 every 1.28 um (commit 9265b70). On a scratch floorplan the
  static-drop estimate gives 1.18% on VSS and 1.17% on VDD_TRK, against
  2.25% and 1.82% with neither the rungs nor the dense M7. Top-29's
  placement, clock tree and global route give -7.2 ps, -104.1 ps and
  -67.0 ps setup (top-27: -104.1 ps at its global route), with no
  overflow. Its detailed route on 14 threads ended with no marker after
  3 h 33 min; on the extraction setup misses by 88.2 ps (TNS -1.08 ns) and
  hold by 68.0 ps. The worst setup paths are the eviction paths:
  `evict_empty` (-88.2 ps), whose OR tree sat at the merge 650 um from
  its register, and the merge's return queues from partition 1's path
  stage, 860 um away (-80.6 ps). The return slices and stages of
  partitions 0 to 3 had been placed together between x = 433 and 833 um.
  Its repair balanced the strip groups to 786.3 to 818.2 ps (target
  801.5 ps), added 91 hold buffers and swapped 361 cells' threshold
  voltage; its detailed route was stopped after three iterations (3,311
  markers) at the end of a working session, and no repaired database
  exists.
- Top-30 (`runs/top_evict_levels.rst`, commits 5ef48df and 9f4ed95) gives
  each register level of each eviction path (the return slice, then each
  path stage, with their valid, status and credit registers and clock
  gates, found on the netlist) a region at even steps from the partition's
  evict pins to the merge, and `evict_empty` a place between partition
  0's first stage and the merge. Its placement gives +1.9 ps (global) and
  +1.4 ps (detailed) and its clock tree -109.9 ps setup and -77.4 ps hold.
  Its first global route left four 2-pin nets straight over partitions
  after 100 congestion iterations, since the router does not detour them
  to a channel and the dense M7 leaves few tracks over the partitions;
  each net across the row with no pin beside the partitions now gets a
  buffer in the nearest channel (10 nets). A scratch global route of the
  clock-tree database with them ends with no overflow (20 congestion
  iterations a round, two clock nets' NDR dropped). Its global-route stage
  routed with no overflow and repaired setup from -141.1 ps to -35.0 ps on
  the global routes, but the detailed placement after that repair stopped
  (DPL-0017, a verdict-merge register it could not place). A scratch
  repeat found one cell that had joined the verdict region with its centre
  inside and its edge 0.16 um outside; `join_unit_regions` now moves such a
  cell inside (commit af683b0), after which detailed placement passed on
  that database. Rebuilt from synthesis with partition-14's views built
  again, and with 20 congestion iterations a round in place of 100 (commit
  da28772), its clock tree repeats -107.3 ps and -78.6 ps, its global
  route ends with no overflow in 38 min 36 s (1 h 41 min before) with the
  same two NDRs dropped, and its repair on the global routes gives
  -23.7 ps setup (10 endpoints, `u_hash_stage.input_partition[0]` from
  `u_ingress_buffer.spare_valid[0]`) and -70.2 ps hold, where top-29 gave
  -67.0 ps and -70.4 ps. Its detailed route, repairs, final stage and
  sign-off have not run.
- Top-27 (`runs/top_closure.rst`), on the RTL before commit 534c724, leaves only the merge's head registers
  and its return queues' head registers ungated (39,676 logic cells, size
  check passes). It routed clean at -106.5 ps setup (TNS -4.2 ns) and
  -82.4 ps hold on the extraction. Its repair balanced the strip groups to
  763.7 to 826.5 ps (target 779.3 ps) and gave -66.7 ps and -80.7 ps; the
  last repair's sizing and hold buffers gave +1.0 ps and -2.9 ps on its
  estimates. Routed, the final layout reads -89.6 ps setup (TNS -0.68 ns)
  and -3.2 ps hold. The four worst endpoints, in the verdict merge, are fed
  by two hold buffers of the last repair whose routed wires came out three
  to four times their estimates (149.7 ps against 89.0 ps); without them
  the worst is -57.5 ps, with 90 ps of clock skew against it. The eviction
  class that led when routed fell to -16.6 ps. Slew misses at the 81 loads
  of one buffered net (414 ps, 137 pins). Routing, the DRC deck (875 of
  4,374 windows), levels, power (476.6 mW), the clock items of the
  sign-off, LVS and the constraints find no miss. Static drop misses on VSS (2.48%)
  and VDD_TRK (1.99%) on the 2 um M9 straps; top-22e's 16 um straps gave
  1.10% and 0.74% but broke M9.W.5.
  `make clock-check` gives 161.1 ps of skew at SS and 96.7 ps of clock slew
  at TT (24 pins over 60 ps); `make flat-timing` gives -89.6 ps setup and
  -11.0 ps hold at FF.
- The top's repair and last repair route every net again from its global
  route (commit a1e3b15). Routed incrementally, every top repair so far had
  stopped on a pin without access point, and those that went on ended with
  351 to 1,313 router markers. Both routes of top-27 ended with none.
- Top-22e (`runs/top_floorplan.rst`) was the top's previous sign-off run,
  on RTL, a power grid and a repair flow that have changed since: setup
  -22.1 ps, hold -43.2 ps, slew at 82 scan enables, DRC on M9 pad straps
  wider than 2 um, and levels.
- The partition's skew is 155.6 ps at SS. A new tree (partition-10) cut it
  to 49.6 ps on global-route parasitics, but routed to sign-off as
  partition-12 (`runs/partition_clock_tree.rst`) it failed on setup, data
  slew and clock slew. The flow went back to partition-11's tree.
- The off-on-off netlist simulation and the top's scan shift have not run
  on a final netlist of this RTL. Both passed on top-29s' global-route
  netlist, a scratch build with the partition's views from its placement.
- Mutants: the sign-off's samples leave 2 of 30 and 2 of 20 control
  mutants alive at the top and 4 of 30 at the partition, within the
  check's thresholds (`runs/mutants.rst`). The aging run's sweep-flood
  phase (commit ab65de3) catches three that had survived. Of the eight
  left, six cannot change any behaviour that the specification defines,
  and two need more counted events than a bench run can give.
- Release 1.0 and a full `make signoff` from a clean checkout have not run.
  Built in series on this machine, the two levels and their sign-off take
  longer than one working session.

## Use

The sign-off command `signoff` (version 1.6d) is a tool that the project
needs, with OpenROAD, Yosys, Verilator and Icarus Verilog. CI runs
`bash .ci/run`, which calls the test command:

    make test

It runs `signoff run --only lock,design,bench,mutants` on both levels,
coverage, the queues' equivalence proof, the partition flow through
placement with its constraint, macro, supply, floorplan and scan checks
(each of the project's checks also run on a bad case that it must fail),
and `signoff run --early` on both levels. It passed from an empty clone at
commit da28772 in 37 min 31 s on a 15-core machine, beside the
partition's flow on 8 threads, from synthesis to its detailed route. The commits after it change
records, pending rows and this file only.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run on Verilator |
| `make model` | the Murphi models (outside CI) |
| `make partition-dplace`, `make top-dplace` | synthesis, floorplan and placement |
| `make four-state`, `make power-sequence` | the project's own simulations |
| `make equivalence` | proves the verdict merge's queues with head registers equal at their ports to their versions without (`make equivalence-bad` must fail) |
| `make views` | the hand-off views of both levels in `build/views/` (needs routed layouts); `make views-partition` for the partition alone |
| `make signoff` | the full sign-off of both levels (needs routed layouts) |
