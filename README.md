# Hematite-CT

Hematite-CT is the switchable connection-tracking domain of a TCP state
anomaly tracker for a DDoS-scrubbing line card, in ASAP7 at 850 MHz. Two
segment descriptors a cycle are hashed on their 4-tuple, checked against a
connection table of 16,384 entries held in eight placements of one table
partition (72 SRAMs), and answered with one verdict each. The partitions run
on the switched rail VDD_TRK. The always-on top logic answers every
descriptor with a bypass verdict while they are off.

![routed top level (run top-10), eight partitions in one row between the north and south strips](doc/images/top_routed.png)

The design is **not signed off**. Figures below come from commits 049a895 to
521ed9f and the runs in `runs/README.rst` (partition-4, partition-5, top-10).
The RTL is frozen at commit 470885a (`runs/README.rst`, RTL freeze).

![routed partition](doc/images/partition_routed.png)

## What is closed and what is open

Closed: specification, interface, design review, Murphi models, RTL of both
levels (frozen), the bench (12 runs, figures 2000 / 13 / 500), mutants at both
levels (partition 26/30, top 27/30), line and branch coverage 100% at both
levels after five written exclusions (`make coverage`, in CI), top logic cells
34,982 against 42,000, the partition routed with zero router markers, GDS and
views one corner a session, the scan shift simulation (partition in CI, top on
its placed netlist), gate-level runs of the partition (24 of 24), partition IR
drop 0.50% (maps in `doc/images/partition_ir_*.png`), and the power-sequence
simulation on the synthesized top with the eight routed partitions (206 s).

The partition's sign-off on its repaired layout (run partition-4) passes 26
checks and is recorded in `runs/signoff.csv`. It misses setup by 22.9 ps and
clock-pin slew at TT (117 ps against 60). Run partition-5 splits the far
loads of each clock net after the tree and repairs with a margin. It routed
with 0 markers, with clock-pin slew down to 76.4 ps on 8 pins at TT, but
setup reads -56.3 ps on the extracted layout against +15.0 ps on its global
routes, and its repair on the routed database stopped on a pin without an
access point (`runs/partition_route.rst`). The built partition is still
partition-4's.

Open, each in `signoff/pending`: the partition's setup and clock-pin slew;
the top's clock tree, which misses setup by 360.8 ps and hold by 125.9 ps
(run top-10, `runs/top_clock_tree.rst`); the top's detailed routing, GDS and
sign-off, which have not run; flat timing; the clock skew and insertion check
on the top; the partition's utilization of 55.3% against 52.

CI (`make test`) passed from an empty clone at commit d7700b6 in 27 min 51 s, beside a routing run of the partition; later commits change only documents.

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
