SHELL := /bin/bash
export TMPDIR := /tmp

LEVELS := conntrack_partition conntrack_top

.PHONY: all test lint bench model signoff-fast early ci signoff clean scan-shift-ci

all: test

include flow/flow.mk
include tb/bench.mk
include formal/model.mk
include formal/equivalence.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/backend_checks.mk
include scripts/coverage.mk

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-LATCH \
	  $(shell python3 scripts/design_files.py designs/conntrack_top.json) \
	  sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/cells/*.v \
	  --top-module conntrack_top

# function checks, as in CI
signoff-fast:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/fast_$$level || exit 1; \
	done

early: build/partition/3_dplace.odb build/top/1_synth.v
	signoff run signoff/conntrack_partition.toml --early build/partition/3_dplace.odb --out build/signoff/early_partition
	signoff run signoff/conntrack_top.toml --early build/top/1_synth.v --out build/signoff/early_top

# partition scan chain, as in CI
scan-shift-ci: build/partition/3_dplace.odb
	$(MAKE) scan-shift SCAN_LEVELS=partition SCAN_PARTITION_NETLIST=build/partition/3_dplace.odb
	$(MAKE) scan-shift-bad SCAN_PARTITION_ODB=build/partition/3_dplace.odb

test: signoff-fast coverage coverage-bad equivalence equivalence-bad flow-ci scan-shift-ci early excerpt-bad \
  stopped-session-bad

# each step runs even when an earlier one fails, and the target fails if any did
SIGNOFF_OUT := build/signoff
signoff: partition-final partition-abstract partition-picture top-final top-picture
	@status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/conntrack_partition.toml --out $(SIGNOFF_OUT)/partition_final || status=1; \
	signoff run signoff/conntrack_top.toml --out $(SIGNOFF_OUT)/top_final || status=1; \
	for check in scan-shift scan-shift-bad flat-timing flat-timing-bad clock-check clock-check-bad \
	  four-state four-state-bad ir-maps; do \
	  $(MAKE) $$check || status=1; \
	done; \
	$(MAKE) power-sequence-netlist NETLIST="build/top/6_final.v build/partition/6_final.v" || status=1; \
	exit $$status

clean:
	rm -rf build/*
