# Hematite-CT

Hematite-CT is the switchable connection-tracking domain of a TCP state
anomaly tracker for a DDoS-scrubbing line card, in ASAP7 at 850 MHz. Two
segment descriptors a cycle are hashed on their 4-tuple, checked against a
connection table of 16,384 entries held in eight placements of one table
partition (72 SRAMs), and answered with one verdict each. The partitions run
on the switched rail VDD_TRK. The always-on top logic answers every
descriptor with a bypass verdict while they are off.

![routed top level (run top-22e, final stage), eight partitions in one row between the north and south strips](doc/images/top_routed.png)

The design is **not signed off**. The partition passed sign-off as run
partition-13, which the flow at this commit builds from synthesis (flow of
commit 5d87a9e). Its sign-off run at this commit fails one check, the
gate-level run of the top's bench in test mode, on the drain assertion that
the top's RTL gained with top-22 (see `signoff/pending`). The top does not
pass. Its RTL, floorplan and flow at this
commit are those of run top-22e on partition-13's views. Its sign-off run
misses setup by 22.1 ps on 9 endpoints, hold by 43.2 ps on 2, slew at 82
scan enables, and levels, since partition-13's sign-off run predates
comment-only edits of the partition's RTL. Its routing, IR drop, clock
items, power, LVS and constraints pass. Its DRC deck fails on M9 wider
than 2 um (145 markers), the 16 um pad straps of the new power grid. The figures below name their runs. The runs are listed in
`runs/README.rst`; this text is from the commit that records top-22e's
sign-off run.

![routed partition (run partition-13)](doc/images/partition_routed.png)

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| partition setup at SS, 1.176 ns | 0 ps | +4.4 ps | partition-13, sign-off |
| partition hold at FF | 0 ps | +7.8 ps | partition-13, sign-off |
| partition IR drop | 0.8% | 0.49% | partition-13, sign-off |
| partition outline | 30,400 um2 | 30,382 um2 | partition-13, sign-off |
| partition utilization, placed | 52% within 1 | 52.93% | partition-13 (placement identical to partition-7's) |
| partition clock network slew at TT | 60 ps | 59.6 ps | partition-13, `make clock-check` |
| SLVT share | 28% | 8.3% | partition-13 |
| top setup at SS | 0 ps | -22.1 ps (9 endpoints) | top-22e, sign-off |
| top hold | 0 ps | -43.2 ps at SS (2 endpoints) | top-22e, sign-off |
| top router markers | 0 | 0 (the router's own count: 351) | top-22e, sign-off |
| top clk_core registers' skew at SS | about 120 ps (60 ps from the mean, aim) | 187.3 ps | top-22e, `make clock-check` |
| flat timing, setup and hold | 0 ps | -22.1 ps, -43.2 ps | top-22e, `make flat-timing` |
| port registers from their mean, clock-pin slew | 58.8 ps, 60 ps | pass | top-22e, sign-off |
| top clock network slew at TT | 60 ps | 105.9 ps | top-22e, `make clock-check` |
| top IR drop | 1.6% | 1.10% on VSS, 0.74% on VDD_TRK, 0.72% on VDD | top-22e, sign-off |
| top outline | 437,400 um2 | 437,400 um2 | top-22e |
| top logic cells | 42,000 | 34,982 | frozen RTL |
| descriptors per 1,000 cycles | 2,000 | 2,000 | bench, CI |
| descriptor to verdict | 14 cycles | 13 cycles | bench, CI |
| partition segments per 1,000 cycles | 500 | 500 | bench, CI |

## What is closed and what is open

Closed: specification, interface, design review, Murphi models, the bench
(12 runs, with the phase for verdict order at the switch run with each
verdict output held in turn; run `power` passes on seeds 1 to 60 since
commit a5a1d4a, where 7 had failed on bench checks, listed in
`runs/top_floorplan.rst`), mutants
at both levels, line and branch coverage 100% at both levels after six
written exclusions, lint, and the partition. Partition-13
(`runs/partition_route.rst`) is the flow at this commit from synthesis: it
repeats partition-11 up to the repair on the routed database, and its last
repair also sizes up setup paths short on the extraction. Its sign-off run
ends SIGNOFF PASS with 28 checks (setup +4.4 ps, hold +7.8 ps), its clock
check passes every item, and `make views-partition` writes its hand-off
views. Run again at this commit on the same layout, its sign-off fails
gatesim, as above, and passes its 28 other checks. The assertion is the
top's, and the partition's layout and netlist are unchanged.

Open are the top and the partition's gatesim item. Every miss stands in
`signoff/pending` with its figure.

- Top-11 (`runs/top_rerun.rst`), on partition-4 and the frozen RTL, was
  the top's sign-off run before top-22e. It missed setup by 205.3 ps, hold
  by 108.6 ps, and port skew, clock slew, IR drop, slew and levels.
- Top-19 (`runs/top_partition13.rst`, flow of commit 6590d7d) was the
  first top routed on partition-13's views with the port registers
  (`runs/top_port_registers.rst`), the binary trunk clock tree
  (`runs/top_clock_trunk.rst`) and the power grid drawn to the IR budget
  (`runs/top_ir_grid.rst`). Its repair stalled at 1,842 router markers, and
  it was stopped for top-22e, so it has no final stage.
- Top-22 (`runs/top_floorplan.rst`) is the RTL, floorplan and flow at this
  commit, with the RTL changed under the freeze for the reports named there.
  It takes in the trial top-20 (select registers per partition for the
  request slices' capture enables, the alarm sender's capture registers at
  the centre, slice registers beside their pins, the verdict merge in a
  region), and adds the eviction status by region with its drain argument
  and bench cases, and head registers in the verdict merge's queues, proved
  equal at their ports by `make equivalence`. Run top-22e routed clean at
  -138.4 ps, and its repair and last repair took it to -22.1 ps setup and
  -43.2 ps hold at sign-off. Its sign-off run misses slack, slew at 82 scan
  enables, DRC (M9 pad straps wider than 2 um), and levels, since
  partition-13's sign-off run predates comment-only edits of the
  partition's RTL. Routing, IR drop (1.10% on VSS, 0.74% on VDD_TRK, with
  each partition drawing its own run's 55.34 mW), the clock items, power,
  LVS and the constraints pass, and its final netlist passes the power
  sequence. The router's own count ended at 351 markers in the north strip
  where the ingress buffer and the hash stage sit, which the sign-off's
  routing check does not find. The second setup class lies there too (the
  ingress buffer's spare valid bit to the hash stage's inputs). The first
  class is the request lanes to partition 7's slice, and the worst hold
  path lies in the alarm sender. On the repair's extraction about 240 return-queue registers were
  clocked 100 to 140 ps late, because the repair splits slow clock nets
  after it balances the strips; the fix to that order has not run.
- The partition's skew is 155.6 ps at SS. A new tree (partition-10) cut it
  to 49.6 ps on global-route parasitics, but routed to sign-off as
  partition-12 (`runs/partition_clock_tree.rst`) it failed on setup, data
  slew and clock slew. The flow went back to partition-11's tree.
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
commit ecd917c in 24 min 58 s on a 15-core machine that was also running
the top's DRC deck and the partition's sign-off. The commits after it
change records, this file and rows of `signoff/pending` only.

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
