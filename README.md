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
simulation on the final netlists of the routed top and the eight routed
partitions (313 s).

Both levels now have a routed database, GDS and a sign-off run in every mode.

- Partition (run partition-4, recorded in `runs/signoff.csv`): 26 checks
  pass; setup misses by 22.9 ps and clock-pin slew at TT (117 ps against
  60). Run partition-5 routed with 0 markers and clock-pin slew down to
  76.4 ps on 8 pins, but its repair on the routed database stops on a pin
  without access point (`runs/partition_route.rst`); the built partition is
  still partition-4's.
- Top (run top-10, `runs/top_route.rst`): detailed routing with 0 markers in
  1 h 30 min on 8 threads (25.4 GB), a repair on the routed database, GDS
  with the eight partitions, and a sign-off run in every mode. Structure,
  crossings, equivalence, bench, gate-level simulation, taps, grid, macros
  and mutants pass. Open: setup -300.3 ps and hold -170.8 ps, electrical
  slew and capacitance, clock-pin slew and port skew, one port budget, IR
  drop (6.4% on VDD_TRK), and a VDD to VDD_TRK short that LVS, routing and DRC
  all find: four rows of the top are not cut at the partitions, so their
  rails run through all eight. The run's verdict is SIGNOFF FAIL, with 20
  checks passed; its figures are recorded in `runs/signoff.csv`.
- Flat timing of both levels' final netlists (`make flat-timing`) ran in
  every mode and corner and fails: setup -340.1 ps at SS, hold -170.8 ps.
- The clock check of the top (`make clock-check`) fails on clock-pin slew at
  TT (261.2 ps on 118 pins); skew is 316.1 ps at SS.

Every miss stands in `signoff/pending`, with the partition's utilization of
55.3% against 52. The IR maps of the top are in `doc/images/top_ir_*.png`.

CI (`make test`) passed from an empty clone at commit 1167e64 in 23 min 39 s,
beside the top's repair run; later commits change the final stage, the top's
sign-off configuration, documents and run records.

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
