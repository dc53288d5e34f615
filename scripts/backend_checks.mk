.PHONY: scan-shift scan-shift-bad flat-timing flat-timing-bad clock-check clock-check-bad excerpt-bad stopped-session-bad \
  backend-checks

# latest clocked database
latest_database = $(if $(wildcard build/$(1)/6_final.odb),build/$(1)/6_final.odb,build/$(1)/4_cts.odb)

# bad case that must fail
define expect_fail
	@echo "bad case $(1): expecting '$(2)'"
	@mkdir -p build/checks/cases
	@$(3) > build/checks/cases/$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "bad case $(1) passed the check"; exit 1; fi; \
	  grep "$(2)" build/checks/cases/$(1).log || \
	    { echo "bad case $(1) failed for another reason:"; tail -5 build/checks/cases/$(1).log; exit 1; }
endef

# scan shift of every chain
SCAN_LEVELS ?= partition top
SCAN_PARTITION_NETLIST ?= build/partition/6_final.v
SCAN_TOP_NETLIST ?= build/top/6_final.v
SCAN_PARTITION_ODB ?= build/partition/6_final.odb

scan-shift:
	@for level in $(SCAN_LEVELS); do \
	  case $$level in \
	    partition) scripts/scan_shift.sh build/scan_shift/partition conntrack_partition build/partition/scan_chains.txt \
	      build/partition/scan_chains.txt $(SCAN_PARTITION_NETLIST) || exit 1 ;; \
	    top) scripts/scan_shift.sh build/scan_shift/top conntrack_top build/top/scan_chains.txt \
	      build/partition/scan_chains.txt $(SCAN_TOP_NETLIST) || exit 1 ;; \
	  esac; \
	done

# bad case, one flop skipped
scan-shift-bad:
	$(call expect_fail,scan_shift_skip,chain scan_in/scan_out: FAIL,\
	  SCAN_EDIT=tests/scan_shift/skip_flop.tcl scripts/scan_shift.sh build/scan_shift/partition_bad conntrack_partition \
	  build/partition/scan_chains.txt build/partition/scan_chains.txt $(SCAN_PARTITION_ODB))

# flat timing of the top
FLAT_TOP_NETLIST ?= build/top/6_final.v
FLAT_PARTITION_NETLIST ?= build/partition/6_final.v
FLAT_TOP_SPEF ?= build/top/6_final.CORNER.spef
FLAT_PARTITION_SPEF ?= build/partition/6_final.CORNER.spef

flat-timing:
	scripts/flat_timing.sh build/flat_timing/final $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
	  $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF)

# bad cases, parasitics missing or partial
FLAT_PARTIAL_SPEF := build/flat_timing/partial/partition.SS.spef

flat-timing-bad:
	$(call expect_fail,flat_timing_missing,FAIL missing input build/flat_timing/missing,\
	  FLAT_CORNERS=slow FLAT_MODES=func_on scripts/flat_timing.sh build/flat_timing/bad_missing \
	  $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_SPEF) \
	  $(foreach index,0 1 2,$(FLAT_PARTITION_SPEF)) build/flat_timing/missing/6_final.CORNER.spef \
	  $(foreach index,4 5 6 7,$(FLAT_PARTITION_SPEF)))
	@mkdir -p $(dir $(FLAT_PARTIAL_SPEF))
	awk -f tests/flat_timing/drop_inner_nets.awk $(subst CORNER,SS,$(FLAT_PARTITION_SPEF)) > $(FLAT_PARTIAL_SPEF)
	$(call expect_fail,flat_timing_partial,without parasitics on every load: [0-9]* in u_partition_5 ,\
	  FLAT_CORNERS=slow FLAT_MODES=func_on scripts/flat_timing.sh build/flat_timing/bad_partial \
	  $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_SPEF) \
	  $(foreach index,0 1 2 3 4,$(FLAT_PARTITION_SPEF)) $(subst SS,CORNER,$(FLAT_PARTIAL_SPEF)) \
	  $(foreach index,6 7,$(FLAT_PARTITION_SPEF)))

# clock check of each level
CLOCK_LEVELS ?= partition top
CLOCK_PARTITION_ODB ?= $(call latest_database,partition)
CLOCK_TOP_ODB ?= $(call latest_database,top)
clock_spef = $(if $(filter %6_final.odb,$(1)),$(dir $(1))6_final.CORNER.spef)

clock-check:
	@status=0; for level in $(CLOCK_LEVELS); do \
	  case $$level in \
	    partition) scripts/clock_check.sh build/clock_check/partition conntrack_partition $(CLOCK_PARTITION_ODB) \
	      $(call clock_spef,$(CLOCK_PARTITION_ODB)) || status=1 ;; \
	    top) scripts/clock_check.sh build/clock_check/top conntrack_top $(CLOCK_TOP_ODB) \
	      $(call clock_spef,$(CLOCK_TOP_ODB)) || status=1 ;; \
	  esac; \
	done; exit $$status

# bad case, a slew limit of 10 ps at the typical corner, below any measured slew
clock-check-bad:
	$(call expect_fail,clock_slew_limit,FAIL slew .* over the limit of 10 ,\
	  CLOCK_CORNERS=typical CLOCK_SLEW_LIMITS=typical=10 scripts/clock_check.sh build/clock_check/bad conntrack_partition \
	  $(CLOCK_PARTITION_ODB) $(call clock_spef,$(CLOCK_PARTITION_ODB)))

# bad cases, sessions that stop before their verdict with status 0 and 1
stopped-session-bad:
	@mkdir -p build/checks/stopped
	@: > build/checks/stopped/empty.odb
	$(call expect_fail,clock_check_stopped,FAIL the session stopped with status 0 before its verdict,\
	  env PATH=$(CURDIR)/tests/stopped_session:$$PATH CLOCK_CORNERS=slow \
	  scripts/clock_check.sh build/checks/stopped/clock conntrack_partition build/checks/stopped/empty.odb)
	$(call expect_fail,clock_check_floorplan_stopped,check_floorplan: FAIL the session ended with status 0 before its verdict,\
	  env PATH=$(CURDIR)/tests/stopped_session:$$PATH CLOCK_CORNERS=slow \
	  scripts/clock_check.sh build/checks/stopped/clock_floorplan conntrack_partition build/checks/stopped/empty.odb)
	$(call expect_fail,clock_check_no_modes,FAIL no modes read,\
	  env PATH=$(CURDIR)/tests/stopped_session:$$PATH CLOCK_CORNERS=slow \
	  scripts/clock_check.sh build/checks/stopped/no_modes no_such_block build/checks/stopped/empty.odb)
	@printf 'conntrack_partition u_partition_0 ();\n' > build/checks/stopped/top.v
	$(call expect_fail,flat_timing_stopped,FAIL the session stopped with status 1 before its verdict,\
	  env PATH=$(CURDIR)/tests/stopped_session:$$PATH STOPPED_STATUS=1 FLAT_CORNERS=slow FLAT_MODES=func_on \
	  scripts/flat_timing.sh build/checks/stopped/flat build/checks/stopped/top.v build/checks/stopped/top.v \
	  tests/stopped_session/minimal.spef tests/stopped_session/minimal.spef)

# bad case, setup paths only
excerpt-bad:
	$(call expect_fail,excerpt_no_hold,lacks setup or hold paths,\
	  python3 scripts/timing_excerpt.py tests/timing_excerpt/setup_only.rpt setup-only)

backend-checks: scan-shift scan-shift-bad flat-timing flat-timing-bad clock-check clock-check-bad excerpt-bad

# IR-drop maps for the documents
IR_PARTITION_RUN ?= build/signoff/partition_final
IR_TOP_RUN ?= build/signoff/top_final
IR_SUPPLY_V ?= 0.7

.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_map.py $(IR_PARTITION_RUN)/ir/VDD_TRK.voltage.csv doc/images/partition_ir_vdd_trk.png $(IR_SUPPLY_V) supply 800
	python3 scripts/ir_map.py $(IR_PARTITION_RUN)/ir/VSS.voltage.csv doc/images/partition_ir_vss.png $(IR_SUPPLY_V) ground 800
	python3 scripts/ir_map.py $(IR_TOP_RUN)/ir/VDD.voltage.csv doc/images/top_ir_vdd.png $(IR_SUPPLY_V) supply 1600
	python3 scripts/ir_map.py $(IR_TOP_RUN)/ir/VDD_TRK.voltage.csv doc/images/top_ir_vdd_trk.png $(IR_SUPPLY_V) supply 1600
	python3 scripts/ir_map.py $(IR_TOP_RUN)/ir/VSS.voltage.csv doc/images/top_ir_vss.png $(IR_SUPPLY_V) ground 1600
