.PHONY: partition-synth partition-floorplan partition-place partition-dplace partition-cts partition-groute \
  partition-route partition-eco partition-trim partition-final partition-picture partition-abstract top-synth top-floorplan top-place top-dplace \
  top-cts top-groute top-route top-eco top-trim top-final top-picture top-abstract views views-partition views-top \
  flow-ci flow-checks flow-check-cases FORCE

FLOW_THREADS ?= 8
FLOW_TIMEOUT ?= 3600
PYTHON_EXE ?= python3
PARTITION_OUT := build/partition
TOP_OUT := build/top
PARTITION_MODES := func scan_shift
TOP_MODES := func_on func_off scan_shift

# the partition's views come from its routed database once that exists
PARTITION_ABSTRACT_SOURCE ?= $(PARTITION_OUT)/$(if $(wildcard $(PARTITION_OUT)/6_final.odb),6_final,3_dplace).odb
abstract_spef = $(filter %/6_final.$(2).spef,$(basename $(1)).$(2).spef)
PARTITION_ABSTRACT := $(PARTITION_OUT)/abstract
PARTITION_VIEWS := $(PARTITION_ABSTRACT)/conntrack_partition.lef \
  $(foreach corner,SS TT FF,$(PARTITION_ABSTRACT)/conntrack_partition_$(corner).lib)

# shared stage inputs
FLOW_LIBRARY := flow/lib/kit.tcl flow/lib/common.tcl
CHECK_SCRIPTS := flow/lib/check_flow.tcl scripts/check_floorplan.tcl scripts/check_vt_share.tcl

# a stamp holds the hashes of a stage's scripts and sources, so a stage reruns when their content
# changes, not their dates
define content_stamp
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# $(call run_openroad,block,out,script,log[,environment])
define run_openroad
	@mkdir -p $(2)/logs
	@echo "openroad $(3) -> $(2)/logs/$(4).log"
	@BLOCK=$(1) OUT_DIR=$(2) THREADS=$(FLOW_THREADS) $(5) \
	  timeout $(FLOW_TIMEOUT) openroad -no_init -exit $(3) > $(2)/logs/$(4).log 2>&1 || \
	  { tail -40 $(2)/logs/$(4).log; false; }
endef

# own stage script, else the library's
stage_script = $(firstword $(wildcard flow/$(1)/stage_$(2).tcl) flow/lib/$(2).tcl)

# $(call block_rules,block,out,prefix,picture aspect,block lefs,block layouts)
define block_rules
# synthesis
$(2)/synth.stamp: designs/$(1).json $$(shell python3 scripts/design_files.py designs/$(1).json) \
  flow/lib/kit.tcl flow/lib/synth.tcl flow/$(1)/setup.tcl FORCE
	$$(content_stamp)

$(2)/1_synth.v: $(2)/synth.stamp
	@mkdir -p $(2)/logs
	@echo "yosys flow/lib/synth.tcl -> $(2)/logs/synth.log"
	@BLOCK=$(1) OUT_DIR=$(2) timeout $(FLOW_TIMEOUT) yosys -c flow/lib/synth.tcl > $(2)/logs/synth.log 2>&1 || \
	  { tail -40 $(2)/logs/synth.log; false; }

# floorplan
$(2)/floorplan.stamp: $(FLOW_LIBRARY) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/lib/power.tcl \
  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl FORCE
	$$(content_stamp)

$(2)/2_floorplan.odb: $(2)/1_synth.v $(2)/floorplan.stamp
	$$(call run_openroad,$(1),$(2),flow/lib/floorplan.tcl,floorplan)

# global placement
$(2)/place.stamp: $(FLOW_LIBRARY) $$(call stage_script,$(1),place) flow/lib/scan.tcl flow/$(1)/setup.tcl \
  $$(wildcard constraints/$(1)/*.sdc) FORCE
	$$(content_stamp)

$(2)/3_place.odb: $(2)/2_floorplan.odb $(2)/place.stamp
	$$(call run_openroad,$(1),$(2),$$(call stage_script,$(1),place),place)

# detailed placement
$(2)/dplace.stamp: $(FLOW_LIBRARY) $$(call stage_script,$(1),dplace) flow/$(1)/setup.tcl \
  $$(wildcard constraints/$(1)/*.sdc) $$(wildcard flow/$(1)/regions.tcl) FORCE
	$$(content_stamp)

$(2)/3_dplace.odb: $(2)/3_place.odb $(2)/dplace.stamp
	$$(call run_openroad,$(1),$(2),$$(call stage_script,$(1),dplace),dplace)

# clock tree
$(2)/cts.stamp: $(FLOW_LIBRARY) flow/lib/built.tcl $$(call stage_script,$(1),cts) flow/lib/scan.tcl flow/$(1)/setup.tcl \
  flow/$(1)/clock.tcl $$(wildcard constraints/$(1)/*.sdc) $(patsubst %.lef,%_SS.lib,$(5)) $$(wildcard flow/$(1)/regions.tcl) FORCE
	$$(content_stamp)

$(2)/4_cts.odb: $(2)/3_dplace.odb $(2)/cts.stamp
	$$(call run_openroad,$(1),$(2),$$(call stage_script,$(1),cts),cts)

# global routing
$(2)/groute.stamp: $(FLOW_LIBRARY) flow/lib/built.tcl $$(call stage_script,$(1),groute) flow/$(1)/setup.tcl \
  $$(wildcard flow/$(1)/route.tcl) $$(wildcard flow/$(1)/clock_hold.tcl) $$(wildcard constraints/$(1)/*.sdc) \
  $$(wildcard flow/$(1)/regions.tcl) $$(wildcard flow/$(1)/channels.tcl) FORCE
	$$(content_stamp)

$(2)/5_groute.odb: $(2)/4_cts.odb $(2)/groute.stamp
	$$(call run_openroad,$(1),$(2),$$(call stage_script,$(1),groute),groute)

# detailed routing
$(2)/route.stamp: $(FLOW_LIBRARY) flow/lib/built.tcl $$(call stage_script,$(1),route) flow/$(1)/setup.tcl \
  $$(wildcard flow/$(1)/route.tcl) $$(wildcard constraints/$(1)/*.sdc) FORCE
	$$(content_stamp)

$(2)/5_route.odb: $(2)/5_groute.odb $(2)/route.stamp
	$$(call run_openroad,$(1),$(2),$$(call stage_script,$(1),route),route)

# extraction
$(2)/spef.stamp: $(FLOW_LIBRARY) flow/lib/built.tcl flow/lib/spef.tcl flow/$(1)/setup.tcl \
  $$(wildcard constraints/$(1)/*.sdc) FORCE
	$$(content_stamp)

$(2)/5_route.SS.spef $(2)/5_route.TT.spef $(2)/5_route.FF.spef &: $(2)/5_route.odb $(2)/spef.stamp
	$$(call run_openroad,$(1),$(2),flow/lib/spef.tcl,spef_5_route,SPEF_STAGE=5_route)

# routed-database repair
$(2)/eco.stamp: $(FLOW_LIBRARY) flow/lib/built.tcl flow/lib/eco_cells.tcl flow/$(1)/eco.tcl flow/$(1)/setup.tcl \
  $$(wildcard flow/$(1)/clock_hold.tcl) $$(wildcard flow/$(1)/eco_route.tcl) \
  $$(wildcard constraints/$(1)/*.sdc) $$(wildcard flow/$(1)/regions.tcl) $$(wildcard flow/$(1)/channels.tcl) FORCE
	$$(content_stamp)

$(2)/6_eco.odb: $(2)/5_route.odb $(2)/5_route.SS.spef $(2)/eco.stamp
	$$(call run_openroad,$(1),$(2),flow/$(1)/eco.tcl,eco)

# repaired extraction and hold trim
$(2)/6_eco.SS.spef $(2)/6_eco.TT.spef $(2)/6_eco.FF.spef &: $(2)/6_eco.odb $(2)/spef.stamp
	$$(call run_openroad,$(1),$(2),flow/lib/spef.tcl,spef_6_eco,SPEF_STAGE=6_eco)

$(2)/trim.stamp: $(FLOW_LIBRARY) flow/lib/built.tcl flow/lib/eco_cells.tcl flow/lib/trim.tcl flow/$(1)/setup.tcl \
  $$(wildcard flow/$(1)/trim.tcl) $$(wildcard flow/$(1)/eco_route.tcl) \
  $$(wildcard constraints/$(1)/*.sdc) $$(wildcard flow/$(1)/regions.tcl) $$(wildcard flow/$(1)/channels.tcl) FORCE
	$$(content_stamp)

$(2)/6_trim.odb: $(2)/6_eco.odb $(2)/6_eco.SS.spef $(2)/trim.stamp
	$$(call run_openroad,$(1),$(2),flow/lib/trim.tcl,trim)

# final layout
$(2)/final.stamp: $(FLOW_LIBRARY) flow/lib/built.tcl flow/lib/final.tcl flow/$(1)/setup.tcl \
  $$(wildcard flow/$(1)/final.tcl) $$(if $$(wildcard flow/$(1)/final.tcl),flow/lib/strap_spacing.tcl) \
  $$(wildcard constraints/$(1)/*.sdc) FORCE
	$$(content_stamp)

$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v &: $(2)/6_trim.odb $(2)/final.stamp
	$$(call run_openroad,$(1),$(2),flow/lib/final.tcl,final)

$(2)/6_final.SS.spef $(2)/6_final.TT.spef $(2)/6_final.FF.spef &: $(2)/6_final.odb $(2)/spef.stamp
	$$(call run_openroad,$(1),$(2),flow/lib/spef.tcl,spef_6_final,SPEF_STAGE=6_final)

# GDS from the DEF
$(2)/gds.stamp: flow/lib/kit.tcl flow/lib/gds.py FORCE
	$$(content_stamp)

$(2)/6_final.gds: $(2)/6_final.def $(2)/gds.stamp $(6)
	@echo "klayout flow/lib/gds.py -> $(2)/logs/gds.log"
	@DESIGN=$(1) BLOCK_LEFS="$(5)" BLOCK_GDS="$(6)" timeout $(FLOW_TIMEOUT) $(PYTHON_EXE) flow/lib/gds.py $(2)/6_final.def $$@ > $(2)/logs/gds.log 2>&1 || \
	  { tail -20 $(2)/logs/gds.log; false; }

$(2)/6_final.png: $(2)/6_final.odb scripts/layout_picture.sh scripts/layout_picture.py
	scripts/layout_picture.sh $(2)/6_final.odb $$@ 1200 $(4) $(5)

# stage targets
$(3)-synth: $(2)/1_synth.v
$(3)-floorplan: $(2)/2_floorplan.odb
$(3)-place: $(2)/3_place.odb
$(3)-dplace: $(2)/3_dplace.odb
$(3)-cts: $(2)/4_cts.odb
$(3)-groute: $(2)/5_groute.odb
$(3)-route: $(2)/5_route.odb
$(3)-eco: $(2)/6_eco.odb
$(3)-trim: $(2)/6_trim.odb
$(3)-final: $(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.SS.spef $(2)/6_final.TT.spef $(2)/6_final.FF.spef
$(3)-picture: $(2)/6_final.png
endef

$(eval $(call block_rules,conntrack_partition,$(PARTITION_OUT),partition,0.84))
$(eval $(call block_rules,conntrack_top,$(TOP_OUT),top,0.17,$(PARTITION_ABSTRACT)/conntrack_partition.lef,\
  $(PARTITION_OUT)/6_final.gds))

# partition as a hardened block
$(TOP_OUT)/2_floorplan.odb: $(PARTITION_VIEWS)

# the top's detailed routing runs alone on 14 threads, since on 8 it ran past the time-out (top-10
# route, top-19 last repair). FLOW_THREADS on the command line does not reach it (top-29's first
# route ran on 4 threads); TOP_ROUTE_THREADS does
TOP_ROUTE_THREADS ?= 14
$(TOP_OUT)/5_route.odb $(TOP_OUT)/6_eco.odb $(TOP_OUT)/6_trim.odb: private override FLOW_THREADS := $(TOP_ROUTE_THREADS)
$(TOP_OUT)/5_route.odb $(TOP_OUT)/6_eco.odb $(TOP_OUT)/6_trim.odb: private FLOW_TIMEOUT := 10800

# the partition's repair on the routed database can run past the hour (partition-5), and so can
# its detailed route beside other runs (twice on a rebuild of partition-13's flow)
$(PARTITION_OUT)/5_route.odb $(PARTITION_OUT)/6_eco.odb: private FLOW_TIMEOUT := 7200

# $(call abstract_rules,block,out,database)
define abstract_rules
$(2)/abstract.stamp: $(FLOW_LIBRARY) flow/lib/abstract.tcl flow/$(1)/setup.tcl \
  $$(wildcard constraints/$(1)/*.sdc) FORCE
	$$(content_stamp)

$(2)/abstract/$(1)_SS.lib $(2)/abstract/$(1).lef &: $(3) $(call abstract_spef,$(3),SS) $(2)/abstract.stamp
	$$(call run_openroad,$(1),$(2),flow/lib/abstract.tcl,abstract_slow,ABSTRACT_CORNER=slow ABSTRACT_SOURCE=$(3))

$(2)/abstract/$(1)_TT.lib: $(3) $(call abstract_spef,$(3),TT) $(2)/abstract.stamp
	$$(call run_openroad,$(1),$(2),flow/lib/abstract.tcl,abstract_typical,ABSTRACT_CORNER=typical ABSTRACT_SOURCE=$(3))

$(2)/abstract/$(1)_FF.lib: $(3) $(call abstract_spef,$(3),FF) $(2)/abstract.stamp
	$$(call run_openroad,$(1),$(2),flow/lib/abstract.tcl,abstract_fast,ABSTRACT_CORNER=fast ABSTRACT_SOURCE=$(3))
endef

$(eval $(call abstract_rules,conntrack_partition,$(PARTITION_OUT),$(PARTITION_ABSTRACT_SOURCE)))
$(eval $(call abstract_rules,conntrack_top,$(TOP_OUT),$(TOP_OUT)/6_final.odb))

partition-abstract: $(PARTITION_VIEWS)
top-abstract: $(TOP_OUT)/abstract/conntrack_top.lef $(foreach corner,SS TT FF,$(TOP_OUT)/abstract/conntrack_top_$(corner).lib)

# hand-off views; the UPF keeps its folder, since the top file loads the domains by path
VIEWS_OUT := build/views
VIEW_CORNERS := SS TT FF

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

# $(call view_rules,block,out,modes,name)
define view_rules
$(4)_VIEWS := $(addprefix $(VIEWS_OUT)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_power.v \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(3),$(1)_$(mode).sdc) upf/$(1).upf upf/$(1)_domains.upf)

$(VIEWS_OUT)/$(1)/$(1).gds: $(2)/6_final.gds
	$$(copy_view)

$(VIEWS_OUT)/$(1)/$(1).lef: $(2)/abstract/$(1).lef
	$$(copy_view)

$(VIEWS_OUT)/$(1)/$(1)_%.lib: $(2)/abstract/$(1)_%.lib
	$$(copy_view)

$(VIEWS_OUT)/$(1)/$(1)_%.spef: $(2)/6_final.%.spef
	$$(copy_view)

$(VIEWS_OUT)/$(1)/$(1).v: $(2)/6_final.v
	$$(copy_view)

$(VIEWS_OUT)/$(1)/$(1)_power.v: $(2)/6_final.odb flow/lib/views_netlist.tcl
	@mkdir -p $$(@D)
	$$(call run_openroad,$(1),$(2),flow/lib/views_netlist.tcl,views_netlist,VIEW_SOURCE=$(2)/6_final.odb VIEW_FILE=$$@)

$(VIEWS_OUT)/$(1)/$(1)_%.sdc: $(2)/6_final.odb $(foreach corner,$(VIEW_CORNERS),$(2)/6_final.$(corner).spef) \
  constraints/$(1)/%.sdc constraints/$(1)/interfaces.sdc flow/lib/views_sdc.tcl
	@mkdir -p $$(@D)
	$$(call run_openroad,$(1),$(2),flow/lib/views_sdc.tcl,views_sdc_$$*,VIEW_SOURCE=$(2)/6_final.odb VIEW_MODE=$$* VIEW_FILE=$$@)

$(VIEWS_OUT)/$(1)/upf/%.upf: upf/%.upf
	$$(copy_view)

# empty views fail
views-$(4): $$($(4)_VIEWS)
	@for view in $$^; do test -s $$$$view || { echo "view $$$$view is empty"; exit 1; }; done
	@ls -l $$^
endef

$(eval $(call view_rules,conntrack_partition,$(PARTITION_OUT),$(PARTITION_MODES),partition))
$(eval $(call view_rules,conntrack_top,$(TOP_OUT),$(TOP_MODES),top))

views: views-partition views-top

# $(call flow_checks,block,out,database,modes)
define flow_checks
	@for mode in $(4); do \
	  layout=$$([ $$mode = $(firstword $(4)) ] && echo CHECK_LAYOUT=1); \
	  log=$(2)/logs/check_$$mode.log; \
	  env BLOCK=$(1) OUT_DIR=$(2) THREADS=$(FLOW_THREADS) CHECK_ODB=$(3) CHECK_SDC=constraints/$(1)/$$mode.sdc $$layout \
	    timeout 900 openroad -no_init -exit flow/lib/check_flow.tcl > $$log 2>&1; status=$$?; \
	  grep '^check:' $$log; \
	  [ $$status -eq 0 ] || { tail -5 $$log; exit 1; }; \
	done
	@BLOCK=$(1) OUT_DIR=$(2) CHECK_ODB=$(3) timeout 900 openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(2)/logs/check_floorplan.log 2>&1; status=$$?; grep '^check_floorplan:' $(2)/logs/check_floorplan.log; \
	  [ $$status -eq 0 ] || { tail -5 $(2)/logs/check_floorplan.log; exit 1; }
	@CHECK_ODB=$(3) timeout 300 openroad -no_init -exit scripts/check_vt_share.tcl \
	  > $(2)/logs/check_vt_share.log 2>&1; status=$$?; grep '^check_vt_share:' $(2)/logs/check_vt_share.log; \
	  [ $$status -eq 0 ] || exit 1
endef

# CI through placement
flow-ci: $(PARTITION_OUT)/3_dplace.odb flow-check-cases
	$(call flow_checks,conntrack_partition,$(PARTITION_OUT),$(PARTITION_OUT)/3_dplace.odb,$(PARTITION_MODES))

flow-checks: $(PARTITION_OUT)/3_dplace.odb $(TOP_OUT)/3_dplace.odb
	$(call flow_checks,conntrack_partition,$(PARTITION_OUT),$(PARTITION_OUT)/3_dplace.odb,$(PARTITION_MODES))
	$(call flow_checks,conntrack_top,$(TOP_OUT),$(TOP_OUT)/3_dplace.odb,$(TOP_MODES))

# own checks on their bad cases
CASES := tests/cases/flow
define expect_failure
	@echo "bad case $(1): expecting '$(2)'"
	@$(3) > $(PARTITION_OUT)/logs/case_$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "bad case $(1) passed the check"; exit 1; fi; \
	  grep -q "$(2)" $(PARTITION_OUT)/logs/case_$(1).log || \
	    { echo "bad case $(1) failed for another reason:"; tail -5 $(PARTITION_OUT)/logs/case_$(1).log; exit 1; }
endef
CASE_ENVIRONMENT := BLOCK=conntrack_partition OUT_DIR=$(PARTITION_OUT) THREADS=$(FLOW_THREADS) \
  CHECK_ODB=$(PARTITION_OUT)/3_dplace.odb
CHECK_FLOW := timeout 600 openroad -no_init -exit flow/lib/check_flow.tcl

flow-check-cases: $(PARTITION_OUT)/3_dplace.odb
	@mkdir -p $(PARTITION_OUT)/logs
	$(call expect_failure,unmatched_name,FAIL sdc,\
	  $(CASE_ENVIRONMENT) CHECK_SDC=$(CASES)/unmatched_name.sdc $(CHECK_FLOW))
	$(call expect_failure,unconstrained,FAIL constrained,\
	  $(CASE_ENVIRONMENT) CHECK_SDC=$(CASES)/unconstrained.sdc $(CHECK_FLOW))
	$(call expect_failure,macro_overlap,FAIL macros,\
	  $(CASE_ENVIRONMENT) CHECK_SDC=constraints/conntrack_partition/func.sdc CHECK_LAYOUT=1 \
	  CHECK_EDIT=$(CASES)/macro_overlap.tcl $(CHECK_FLOW))
	$(call expect_failure,supply_open,FAIL supply,\
	  $(CASE_ENVIRONMENT) CHECK_SDC=constraints/conntrack_partition/func.sdc CHECK_LAYOUT=1 \
	  CHECK_EDIT=$(CASES)/supply_open.tcl $(CHECK_FLOW))
	$(call expect_failure,floorplan,FAIL macros.*,\
	  $(CASE_ENVIRONMENT) CHECK_EDIT=$(CASES)/floorplan_broken.tcl \
	  timeout 600 openroad -no_init -exit scripts/check_floorplan.tcl)
	@for item in utilization keepout rows pins macros scan layers "layers: net .* is routed on M7"; do \
	  grep -q "FAIL $$item" $(PARTITION_OUT)/logs/case_floorplan.log || \
	    { echo "bad floorplan case did not fail $$item"; exit 1; }; \
	done
	$(call expect_failure,placed_missing,FAIL utilization: no placed database,\
	  $(CASE_ENVIRONMENT) CHECK_PLACED_ODB=$(CASES)/missing/3_dplace.odb \
	  timeout 600 openroad -no_init -exit scripts/check_floorplan.tcl)
	$(call expect_failure,clock_hold,held clock network cells changed master,\
	  $(CASE_ENVIRONMENT) timeout 600 openroad -no_init -exit $(CASES)/clock_hold_broken.tcl)
	$(call expect_failure,slvt_share,FAIL SLVT,\
	  CHECK_NETLIST=$(CASES)/slvt_share.v CHECK_TOP=slvt_share timeout 300 openroad -no_init -exit scripts/check_vt_share.tcl)
	@echo "bad cases: every check failed as it should"
