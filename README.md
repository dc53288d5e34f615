# Hematite-CT

Hematite-CT is the switchable connection-tracking domain of a TCP state
anomaly tracker for a DDoS-scrubbing line card, in ASAP7 at 850 MHz. Two
segment descriptors a cycle are hashed on their 4-tuple, checked against a
connection table of 16,384 entries held in eight placements of one table
partition (72 SRAMs), and answered with one verdict each. The partitions run
on the switched rail VDD_TRK. The always-on top logic answers every
descriptor with a bypass verdict while they are off.

![routed top level (run top-11), eight partitions in one row between the north and south strips](doc/images/top_routed.png)

The design is **not signed off**. Figures below come from commits c6270db to
9b4b7b4 for the top (run top-11) and 1ece3ee for the partition (partition-4),
with the runs in `runs/README.rst`. The README's text is from the commit that
records top-11's sign-off run.
The RTL is frozen at commit 470885a (`runs/README.rst`, RTL freeze).

![routed partition](doc/images/partition_routed.png)

## What is closed and what is open

Closed: specification, interface, design review, Murphi models, RTL of both
levels (frozen), the bench (12 runs, figures 2000 / 13 / 500), mutants at both
levels (partition 26/30, top 27/30), line and branch coverage 100% at both
levels after five written exclusions (`make coverage`, in CI), top logic cells
34,982 against 42,000, both levels routed with zero router markers, GDS and
the partition's views one corner a session, the scan shift simulation
(partition in CI, top on its placed netlist), gate-level runs (24 of 24 at
each level), partition IR drop 0.49% (maps in `doc/images/partition_ir_*.png`),
and the power-sequence simulation on the final netlists of top-11 and the
eight partitions (partition-4; 4 min 54 s).

- Partition (run partition-5, `runs/partition_route.rst`): rebuilt by the
  committed flow, repaired on its routed database with 0 markers, GDS and
  views. Its sign-off run, recorded in `runs/signoff.csv`, ends SIGNOFF OPEN
  with 27 checks passed: setup +5.6 ps and hold +8.0 ps, DRC, LVS, IR (0.49%
  on VDD_TRK) and the rest pass. Open is clock-pin slew at TT, 76.4 ps
  against 60 on 8 pins, in `signoff/pending`.
- Top (run top-11, `runs/top_rerun.rst`): rebuilt from a floorplan whose rows
  are now cut at the partitions. Routed with 0 markers in 56 min on 14
  threads, repaired (setup -203.9 ps, hold -75.6 ps on OpenROAD's
  extraction), GDS with the eight partitions. Its sign-off run, recorded in
  `runs/signoff.csv` and run without the DRC deck, ends SIGNOFF PARTIAL with
  23 checks passed and none failed: LVS and routing pass (the VDD to VDD_TRK
  short of top-10 is gone), and so do sdc, structure, crossings,
  equivalence, bench, gate-level simulation, grid, macros and mutants. Open
  are setup (-205.3 ps) and hold (-108.6 ps), electrical (2.09 ns slew at one
  scan input), port skew (115.2 ps against 58.8) and clock-pin slew (66.6 ps
  on 2 pins), IR drop (6.44% on VDD_TRK), and levels (the partition's report
  reads OPEN). DRC has not run on top-11.
- Flat timing of both levels' final netlists (`make flat-timing`) ran in
  every mode and corner and fails: setup -284.9 ps at SS, hold -108.6 ps at
  SS and -86.3 ps at FF.
- The top's clock check (`make clock-check`) fails on slew inside the tree at
  TT (260.7 ps, 71 pins); skew is 245.3 ps at SS.

Every miss stands in `signoff/pending`, with the partition's utilization of
55.3% against 52. The IR maps of the top are in `doc/images/top_ir_*.png`
(from top-11's sign-off run).

CI (`make test`) passed from an empty clone at commit 23240cf in 20 min 37 s,
alone on the machine; the commit after it changes only this paragraph.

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
