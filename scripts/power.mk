.PHONY: power-sequence power-sequence-bad power-sequence-netlist power-sequence-netlist-bad upf-check

POWER_DIR := build/power

# power sequence on the RTL
power-sequence:
	scripts/power_sequence.sh $(POWER_DIR)/sequence_rtl

# bad case, a clamp open while the domain is off, to fail in the check and not the build
power-sequence-bad:
	! scripts/power_sequence.sh $(POWER_DIR)/sequence_bad +open_clamp
	grep -q "^POWER-SEQUENCE FAIL" $(POWER_DIR)/sequence_bad/power_sequence.log

# power sequence on netlists, the partitions as RTL unless NETLIST names theirs too
power-sequence-netlist:
	@test -n "$(NETLIST)" || (echo "power-sequence-netlist needs NETLIST=..."; false)
	scripts/power_sequence.sh $(POWER_DIR)/sequence_netlist $(foreach item,$(NETLIST),--netlist $(item))

# bad case on the netlists
power-sequence-netlist-bad:
	@test -n "$(NETLIST)" || (echo "power-sequence-netlist-bad needs NETLIST=..."; false)
	! scripts/power_sequence.sh $(POWER_DIR)/sequence_netlist_bad \
	  $(foreach item,$(NETLIST),--netlist $(item)) +open_clamp
	grep -q "^POWER-SEQUENCE FAIL" $(POWER_DIR)/sequence_netlist_bad/power_sequence.log

# power intent against the netlists
upf-check:
	@test -n "$(TOP_NETLIST)" -a -n "$(PARTITION_NETLIST)" || \
	  (echo "upf-check needs TOP_NETLIST=... and PARTITION_NETLIST=..."; false)
	mkdir -p $(POWER_DIR)/upf
	for level in conntrack_partition conntrack_top; do \
	  LEVEL=$$level TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST) \
	    openroad -no_init -exit scripts/upf_check.tcl > $(POWER_DIR)/upf/$$level.log 2>&1; \
	  grep -E "^(ERROR|UPF-CHECK|partition|u_partition|upf/)" $(POWER_DIR)/upf/$$level.log; \
	  grep -q "^UPF-CHECK PASS" $(POWER_DIR)/upf/$$level.log || exit 1; \
	done
