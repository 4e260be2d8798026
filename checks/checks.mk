BUILD ?= build/ips
CHECKS := build/checks

include tools/sim.mk

.PHONY: scan-shift scan-shift-bad four-state four-state-bad check-vt check-vt-bad

# the final netlist once it exists, else the placed one
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(CHECKS)/3_place.v)
SCAN_CHAINS ?= $(BUILD)/scan_chains.tsv
VT_NETLIST ?= $(SCAN_NETLIST)

$(CHECKS)/3_place.v: $(BUILD)/3_place.odb
	mkdir -p $(CHECKS)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(CHECKS)/write_netlist.tcl
	$(LAYOUT_NETLIST_RUN) $(CHECKS)/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1 \
		|| { tail -20 $(CHECKS)/write_netlist.log; rm -f $@; exit 1; }

# scan shift
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	scripts/scan_shift --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS)/scan_shift \
		--simulator '$(SIMULATE)'

# flop 999 of chain 5 is cut out of the chain, so that chain and no other must fail
SCAN_BREAK_CHAIN := 5
SCAN_BREAK_POSITION := 1000

scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(CHECKS)/scan_shift_bad
	if scripts/scan_shift --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS)/scan_shift_bad \
		--simulator '$(SIMULATE)' --break $(SCAN_BREAK_CHAIN):$(SCAN_BREAK_POSITION) > $(CHECKS)/scan_shift_bad/check.log 2>&1; then \
		echo "scan-shift-bad: the check passed a broken chain"; exit 1; \
	fi
	grep '^FAIL\|^damaged\| passed, ' $(CHECKS)/scan_shift_bad/check.log
	test "$$(grep -c '^PASS chain [0-9]* shift' $(CHECKS)/scan_shift_bad/check.log)" = 15 \
		&& grep -q '^FAIL chain $(SCAN_BREAK_CHAIN) shift' $(CHECKS)/scan_shift_bad/check.log \
		&& grep -q '^FAIL chain $(SCAN_BREAK_CHAIN) order' $(CHECKS)/scan_shift_bad/check.log \
		|| { echo "scan-shift-bad: chain $(SCAN_BREAK_CHAIN) alone should fail"; exit 1; }
	echo "scan-shift-bad: fails chain $(SCAN_BREAK_CHAIN) as it should"

# four-state reset
four-state:
	scripts/four_state --work $(CHECKS)/four_state --simulator '$(SIMULATE)'

# each case drops the reset of one register from a copy of the RTL (file, register, port that must go unknown)
FOUR_STATE_CASES := ips_ingress.v:clear_active:upd_ready \
	ips_sequencer_output.v:spare_valid:imp_valid \
	ips_sequencer.v:readback_held:imp_valid

four-state-bad:
	for case in $(FOUR_STATE_CASES); do \
		file=$${case%%:*}; rest=$${case#*:}; register=$${rest%%:*}; port=$${rest#*:}; \
		copy=$(CHECKS)/four_state_bad/$$register; \
		rm -rf $$copy; mkdir -p $$copy/rtl; cp rtl/*.v $$copy/rtl/; \
		sed -i "/^ *$$register <= [0-9]*'[bdh][0-9a-f]*;/d" $$copy/rtl/$$file; \
		if cmp -s rtl/$$file $$copy/rtl/$$file; then echo "$$register: no reset found in $$file"; exit 1; fi; \
		if scripts/four_state --rtl $$copy/rtl --work $$copy --simulator '$(SIMULATE)' > $$copy/check.log 2>&1; then \
			echo "$$register: the check passed without its reset"; exit 1; \
		fi; \
		grep -q "^FAIL $$port known" $$copy/check.log || { cat $$copy/check.log; echo "$$register: no failure of $$port known"; exit 1; }; \
		echo "$$register: fails $$(grep -c '^FAIL' $$copy/check.log) items, $$port known among them, as it should"; \
	done

# threshold voltage mix
check-vt: $(VT_NETLIST)
	scripts/check_vt $(VT_NETLIST)

# the cases edit a Verilog netlist as OpenROAD writes it: one clock gate in SLVT, then all LVT logic in SLVT
check-vt-bad: $(VT_NETLIST)
	mkdir -p $(CHECKS)/vt_bad
	sed -E '0,/^ (ICGx[0-9a-zA-Z]+)_ASAP7_75t_L /s// \1_ASAP7_75t_SL /' $(VT_NETLIST) > $(CHECKS)/vt_bad/clock_gate.v
	sed -E '/^ (SDF|DFF|ICG|DHL|DLL)/!s/^ ([A-Za-z0-9]+)_ASAP7_75t_L / \1_ASAP7_75t_SL /' $(VT_NETLIST) > $(CHECKS)/vt_bad/share.v
	for case in clock_gate:sequential share:SLVT; do \
		name=$${case%%:*}; item=$${case#*:}; \
		if cmp -s $(VT_NETLIST) $(CHECKS)/vt_bad/$$name.v; then echo "$$name: the edit changed nothing"; exit 1; fi; \
		if scripts/check_vt $(CHECKS)/vt_bad/$$name.v > $(CHECKS)/vt_bad/$$name.log 2>&1; then \
			echo "$$name: the check passed a bad netlist"; exit 1; \
		fi; \
		grep '^FAIL' $(CHECKS)/vt_bad/$$name.log; \
		grep -q "^FAIL $$item" $(CHECKS)/vt_bad/$$name.log || { echo "$$name: no failure of $$item"; exit 1; }; \
		echo "$$name: fails as it should"; \
	done
