MODEL_DIR := build/formal
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_RUMUR := rumur --deadlock-detection off --threads $(MODEL_THREADS)
MODEL_CC := cc -std=c11 -O2 -mcx16

# a run is a model, its name and the constants it changes
set_constant = s/^  $(1): [^;]*;/  $(1): $(2);/;
no_liveness := /^liveness/d;

# checked runs of the design
connection_peers :=
connection_attacker := $(call set_constant,ATTACKER,true)
pipeline_entries := $(no_liveness)
pipeline_buckets := $(no_liveness) $(call set_constant,VALUES,1) $(call set_constant,BUCKETS,2)
pipeline_drain := $(call set_constant,VALUES,1)

MODEL_RUNS := connection:connection_peers connection:connection_attacker \
  pipeline:pipeline_entries pipeline:pipeline_buckets pipeline:pipeline_drain

# runs that must fail
plan_syn_retransmit := $(call set_constant,SYN_RETRANSMIT_FIX,false)
plan_synack_retransmit := $(call set_constant,SYNACK_RETRANSMIT_FIX,false)
plan_early_fin := $(call set_constant,EARLY_FIN_FIX,false)
plan_both_fins := $(call set_constant,BOTH_FINS_ACKED_FIX,false)
plan_simultaneous_open := $(call set_constant,SIMULTANEOUS_OPEN,true)
plan_sweep_forward := $(no_liveness) $(call set_constant,VALUES,1) $(call set_constant,SWEEP_GUARD_FIX,false)
plan_sweep_port := $(no_liveness) $(call set_constant,VALUES,1) $(call set_constant,COMBINE_FIX,false)
plan_combine_reject := $(no_liveness) $(call set_constant,REWRITE_REJECTED,false)

plan_syn_retransmit_message := a real peer's segment was rejected
plan_synack_retransmit_message := a real peer's segment was rejected
plan_early_fin_message := a real peer's segment was rejected
plan_both_fins_message := deleted before both FINs were acknowledged
plan_simultaneous_open_message := a real peer's segment was rejected
plan_sweep_forward_message := entry seen differs from the sequential machine
plan_sweep_port_message := sweep progresses
plan_combine_reject_message := table equals the sequential machine once drained

MODEL_PLAN_RUNS := connection:plan_syn_retransmit connection:plan_synack_retransmit \
  connection:plan_early_fin connection:plan_both_fins connection:plan_simultaneous_open \
  pipeline:plan_sweep_forward pipeline:plan_sweep_port pipeline:plan_combine_reject

model_source = $(word 1,$(subst :, ,$(1)))
model_run = $(word 2,$(subst :, ,$(1)))

# one model run
define model_target
.PHONY: model-$(2)
model-$(2):
	@mkdir -p $(MODEL_DIR)
	sed -e '$($(2))' formal/$(1).m > $(MODEL_DIR)/$(2).m
	$(MODEL_RUMUR) --output $(MODEL_DIR)/$(2).c $(MODEL_DIR)/$(2).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
	$(if $(3),! )timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log
	$(if $(3),grep -q "$(3)" $(MODEL_DIR)/$(2).log,grep -A 2 'State Space Explored' $(MODEL_DIR)/$(2).log)
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_target,$(call model_source,$(run)),$(call model_run,$(run)),)))
$(foreach run,$(MODEL_PLAN_RUNS),$(eval $(call model_target,$(call model_source,$(run)),$(call model_run,$(run)),$($(call model_run,$(run))_message))))

.PHONY: model model-plan model-checked model-failing

# one verifier at a time, since each takes MODEL_THREADS threads
model:
	$(MAKE) --no-print-directory -j1 model-checked

model-plan:
	$(MAKE) --no-print-directory -j1 model-failing

model-checked: $(foreach run,$(MODEL_RUNS),model-$(call model_run,$(run)))

# first-design runs, all failing
model-failing: $(foreach run,$(MODEL_PLAN_RUNS),model-$(call model_run,$(run)))
