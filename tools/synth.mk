BUILD ?= build/ips
GATESYN ?= gatesyn

SYNTH_RTL := $(sort $(wildcard rtl/*.v))

.PHONY: synth

synth: $(BUILD)/1_synth.v

# the stages feed the equivalence check, so they come from the same run as the netlist
$(BUILD)/1_synth.v: $(SYNTH_RTL) tools/synth.tcl constraints/func.sdc
	mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/synth_stages
	$(GATESYN) tools/synth.tcl $(BUILD) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-6]' $(BUILD)/logs/1_synth.log || true
