# Hematite-CT

Hematite-CT is the switchable connection-tracking domain of a TCP state
anomaly tracker for a DDoS-scrubbing line card, in ASAP7 at 850 MHz. Two
segment descriptors a cycle are hashed on their 4-tuple, checked against a
connection table of 16,384 entries held in eight placements of one table
partition (72 SRAMs), and answered with one verdict each. The partitions run
on the switched rail VDD_TRK. The always-on top logic answers every
descriptor with a bypass verdict while they are off.

![placed top level, eight partitions in one row](doc/images/top_placed.png)

The design is **not signed off**. Both levels are placed at full size. Clock
trees, routing, GDS and the hand-off views do not exist yet, and no sign-off
check that needs a layout has been run.

## Targets and results

Bench figures come from `signoff run --only bench` at commit b416906. Flow
figures come from the runs partition-3 and top-2 in `runs/README.rst`, both at
commit b416906. Cell counts are signoff's size check on those runs' synthesized
netlists. The partition's utilization and SLVT share come from the CI run at
commit f5e037c, the same RTL.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Descriptors per kilocycle (bench run `workload`) | at least 2,000 | 2,000 | met on RTL |
| Latency, descriptor to verdict (bench run `latency`) | at most 14 cycles | 13 | met on RTL |
| Segments of one connection per kilocycle (bench run `partition`) | at least 500 | 500 | met on RTL |
| Partition cells at synthesis (logic cells, WAYS = 8) | at most 66,000 (1.5 x 44,000) | 21,000 (23,411 with buffers) | met |
| Top cells of its own at synthesis (logic cells) | at most 42,000 (1.5 x 28,000) | 42,393 (45,001 with buffers) | open, 0.9% over |
| Partition setup slack after detailed placement, SS, ideal clocks | no worse than -59 ps | +1.2 ps | met at placement |
| Top setup slack after detailed placement, SS, ideal clocks | no worse than -59 ps | -176.8 ps (TNS -5,933 ps) | open |
| Setup and hold in all modes, signed off | no violation | not run | open |
| Static IR drop, VDD and VDD_TRK | 3% at 1.25 x peak | not run | open |
| SLVT share at each level (scripts/check_vt_share.tcl) | at most 28% | partition 9.3%, top 8.8% | met at placement |
| Power-sequence simulation, RTL (`make power-sequence`) | no unknown at top outputs, bypass continues | pass | met on RTL |
| Four-state reset simulation, RTL (`make four-state`) | no control output unknown after reset | pass | met on RTL |
| Partition utilization (scripts/check_floorplan.tcl) | 52% (52 +- 2 held) | 52.93% | met |
| Mutants caught | 85% of 30 | partition 63%, top 77% | open |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
the design review (`doc/design_review.rst`), the two Murphi models
(`make model`, `doc/models.rst`), the RTL of both levels, the testbench with
its reference model (all twelve runs pass), the constraints of every mode, UPF
for both rails (`upf/`), and placement of both levels on their floorplans.

Open:

- Mutant scores below the bar at both levels. The survivors are listed in
  `signoff/pending` and need directed bench cases, as do the model document's
  counterexamples, which the bench checks only through random traffic.
- Clock trees, routing, GDS, the partition's abstract from a routed layout,
  and every sign-off check that needs them (timing with parasitics, hold,
  electrical rules, IR drop, DRC, LVS, equivalence, gate-level simulation,
  crossings on the final netlist).
- The project's own scan shift simulation, flat timing and clock checks.
- Coverage is not yet in CI. It joins at RTL freeze, which has not been
  declared.
- The top has about 40,000 cells of its own at synthesis against the plan's
  estimate of 14,000. The estimate left out the storage that the plan itself
  asks for (about 12,000 flops), and every ASAP7 scan flop has only an
  inverted output, which adds an inverter to most flops. The count is inside
  the specification's ceiling.

## Use

The sign-off command `signoff` (version 1.6d) is a tool that the project
needs, with OpenROAD, Yosys, Verilator and Icarus Verilog. CI runs
`bash .ci/run`, which calls the test command:

    make test

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
partition flow through placement with its constraint, macro, supply,
floorplan and scan checks (each also run on a bad case that it must fail),
and `signoff run --early` on both levels. On a 15-core machine it took 19
minutes from an empty build at commit f5e037c.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run on Verilator |
| `make model` | the Murphi models (outside CI) |
| `make partition-dplace`, `make top-dplace` | synthesis, floorplan and placement |
| `make four-state`, `make power-sequence` | the project's own simulations |
| `make signoff` | the full sign-off of both levels (needs routed layouts) |
