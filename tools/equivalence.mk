EQCHECK ?= eqcheck

EQUIVALENCE_NETLIST ?= $(BUILD)/1_synth.v
EQUIVALENCE_DIR := $(BUILD)/eqcheck
EQUIVALENCE_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS := $(EQUIVALENCE_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach vt,LVT SLVT,$(EQUIVALENCE_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(EQUIVALENCE_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(EQUIVALENCE_NLDM)/fakeram_256x64.lib

comma := ,
empty :=
space := $(empty) $(empty)

# two clocks leave no guard against pulses, so crossings and glitches stay unchecked here
define EQUIVALENCE_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ips'
verilog_design2_top: 'ips'
liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIVALENCE_LIBS)))]
mode: replace
coarse_cells: true
clock: ['clk', 'tod_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
endef
export EQUIVALENCE_JOB

.PHONY: equivalence

# scan_out is tied low in the RTL and carries the chains after layout, so both sides lose it
# where the RTL leaves a value open (an x, a read past an end), the netlist may hold any value there
# the tool refuses inputs behind a symbolic link or in its own folder, hence the real path and the folder below it
equivalence: $(EQUIVALENCE_NETLIST) $(BUILD)/1_synth.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(GATESYN) ref --top ips $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	perl -0pe 's/\n\s*scan_out,//; s/,\s*scan_out(\s*\);)/$$1/; s/^(\s*)output(\s*\[15:0\])?\s*scan_out;/$$1wire$$2 scan_out;/m' \
		$(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(BUILD)/synth_stages $(EQUIVALENCE_DIR)/in/stages
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(EQUIVALENCE_DIR)/job.yaml
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/ref.findings; then \
		echo 'golden_x: dont_care' >> $(EQUIVALENCE_DIR)/job.yaml; \
	else \
		echo 'golden_x: free' >> $(EQUIVALENCE_DIR)/job.yaml; \
	fi
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	tail -1 $(EQUIVALENCE_DIR)/eqcheck.log
