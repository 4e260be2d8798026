ECO_START ?= build/ips
ECO_BUILD ?= build/ips_eco
ECO_KIT ?= build/kit
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_NETLIST = $(ECO_BUILD)/7_eco.v

.PHONY: eco-checks eco-flow-check check-kit-eco check-kit-eco-bad check-vt-eco check-vt-eco-bad check-frozen-floorplan \
	check-frozen-floorplan-bad scan-shift-eco scan-shift-eco-bad four-state-eco four-state-eco-bad

eco-checks:
	$(MAKE) -j 4 --output-sync=target eco-flow-check check-kit-eco check-kit-eco-bad check-vt-eco check-vt-eco-bad \
		check-frozen-floorplan check-frozen-floorplan-bad scan-shift-eco scan-shift-eco-bad four-state-eco four-state-eco-bad \
		check-spares-eco

# the frozen flow's own check on the ECO's layout and reports: wiring, antennas, supply, router DRC and slack
eco-flow-check: $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/reports/7_eco_slack.rpt signoff/pending
	CHECK_DEF=$(ECO_BUILD)/7_eco.def CHECK_REPORTS=$(ECO_BUILD)/reports CHECK_LEVEL=ips_eco \
		CHECK_DRC_REPORT=7_eco_drc.rpt CHECK_SLACK_REPORT=7_eco_slack.rpt CHECK_WIRING_REPORT=7_eco_wiring.rpt \
		$(CHECK_FLOW) > $(ECO_BUILD)/logs/check_flow.log 2>&1; status=$$?; \
		grep '^FAIL\|^OPEN\|^NOTE\|passed,\|^Error' $(ECO_BUILD)/logs/check_flow.log; exit $$status

# withdrawn cells, by the kit update's own check
check-kit-eco: $(ECO_KIT)/withdrawn.txt $(ECO_NETLIST)
	scripts/check_kit --kit $(ECO_KIT) --netlist $(ECO_NETLIST)

# one flop in SLVT, then one NOR2 at its smallest drive
check-kit-eco-bad: $(ECO_KIT)/withdrawn.txt $(ECO_NETLIST)
	mkdir -p $(ECO_CHECKS)/kit_bad
	sed -E '0,/^ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_SL /' $(ECO_NETLIST) > $(ECO_CHECKS)/kit_bad/sequential.v
	sed -E '0,/^ NOR2x1_ASAP7_75t_L /s// NOR2xp33_ASAP7_75t_L /' $(ECO_NETLIST) > $(ECO_CHECKS)/kit_bad/drive.v
	for case in sequential:SDFHx1_ASAP7_75t_SL drive:NOR2xp33_ASAP7_75t_L; do \
		name=$${case%%:*}; cell=$${case#*:}; \
		if cmp -s $(ECO_NETLIST) $(ECO_CHECKS)/kit_bad/$$name.v; then echo "$$name: the edit changed nothing"; exit 1; fi; \
		if scripts/check_kit --kit $(ECO_KIT) --netlist $(ECO_CHECKS)/kit_bad/$$name.v > $(ECO_CHECKS)/kit_bad/$$name.log 2>&1; then \
			echo "$$name: the check passed a netlist with $$cell"; exit 1; \
		fi; \
		grep -q "^FAIL withdrawn cells in netlist: 1 of .*$$cell 1" $(ECO_CHECKS)/kit_bad/$$name.log \
			|| { cat $(ECO_CHECKS)/kit_bad/$$name.log; echo "$$name: no failure of $$cell alone"; exit 1; }; \
		echo "$$name: fails on $$cell as it should"; \
	done

# threshold voltage mix before and after
check-vt-eco: $(ECO_START)/6_final.v $(ECO_NETLIST)
	scripts/check_vt $(ECO_START)/6_final.v
	scripts/check_vt $(ECO_NETLIST)

check-vt-eco-bad: $(ECO_NETLIST)
	mkdir -p $(ECO_CHECKS)/vt_bad
	sed -E '0,/^ (ICGx[0-9a-zA-Z]+)_ASAP7_75t_L /s// \1_ASAP7_75t_SL /' $(ECO_NETLIST) > $(ECO_CHECKS)/vt_bad/clock_gate.v
	sed -E '/^ (SDF|DFF|ICG|DHL|DLL)/!s/^ ([A-Za-z0-9]+)_ASAP7_75t_L / \1_ASAP7_75t_SL /' $(ECO_NETLIST) > $(ECO_CHECKS)/vt_bad/share.v
	for case in clock_gate:sequential share:SLVT; do \
		name=$${case%%:*}; item=$${case#*:}; \
		if cmp -s $(ECO_NETLIST) $(ECO_CHECKS)/vt_bad/$$name.v; then echo "$$name: the edit changed nothing"; exit 1; fi; \
		if scripts/check_vt $(ECO_CHECKS)/vt_bad/$$name.v > $(ECO_CHECKS)/vt_bad/$$name.log 2>&1; then \
			echo "$$name: the check passed a bad netlist"; exit 1; \
		fi; \
		grep '^FAIL' $(ECO_CHECKS)/vt_bad/$$name.log; \
		grep -q "^FAIL $$item" $(ECO_CHECKS)/vt_bad/$$name.log || { echo "$$name: no failure of $$item"; exit 1; }; \
		echo "$$name: fails as it should"; \
	done

# outline, macros and reserved M7 tracks against the signed-off layout
check-frozen-floorplan: $(ECO_START)/6_final.def $(ECO_BUILD)/7_eco.def
	scripts/check_frozen_floorplan $(ECO_START)/6_final.def $(ECO_BUILD)/7_eco.def

# each case damages a copy of the ECO layout and must fail the item that it names
check-frozen-floorplan-bad: $(ECO_START)/6_final.def $(ECO_BUILD)/7_eco.def
	mkdir -p $(ECO_CHECKS)/floorplan_bad
	for recipe in tests/cases/eco_floorplan_*.sed; do \
		case=$$(basename $$recipe .sed); \
		item=$$(sed -n 's/^# fails: //p' $$recipe); \
		sed -f $$recipe $(ECO_BUILD)/7_eco.def > $(ECO_CHECKS)/floorplan_bad/$$case.def; \
		if scripts/check_frozen_floorplan $(ECO_START)/6_final.def $(ECO_CHECKS)/floorplan_bad/$$case.def \
			> $(ECO_CHECKS)/floorplan_bad/$$case.log 2>&1; then \
			echo "$$case: the check passed a damaged layout"; exit 1; \
		fi; \
		grep -q "^FAIL $$item" $(ECO_CHECKS)/floorplan_bad/$$case.log || { echo "$$case: no failure of $$item"; exit 1; }; \
		echo "$$case: fails $$item as it should"; \
	done

# scan shift through the chains of the start, which the ECO keeps
scan-shift-eco: $(ECO_NETLIST) $(ECO_START)/scan_chains.tsv
	scripts/scan_shift --netlist $(ECO_NETLIST) --chains $(ECO_START)/scan_chains.tsv --work $(ECO_CHECKS)/scan_shift \
		--simulator '$(SIMULATE)'

scan-shift-eco-bad: $(ECO_NETLIST) $(ECO_START)/scan_chains.tsv
	mkdir -p $(ECO_CHECKS)/scan_shift_bad
	if scripts/scan_shift --netlist $(ECO_NETLIST) --chains $(ECO_START)/scan_chains.tsv --work $(ECO_CHECKS)/scan_shift_bad \
		--simulator '$(SIMULATE)' --break $(SCAN_BREAK_CHAIN):$(SCAN_BREAK_POSITION) > $(ECO_CHECKS)/scan_shift_bad/check.log 2>&1; then \
		echo "scan-shift-eco-bad: the check passed a broken chain"; exit 1; \
	fi
	grep '^FAIL\|^damaged\| passed, ' $(ECO_CHECKS)/scan_shift_bad/check.log
	test "$$(grep -c '^PASS chain [0-9]* shift' $(ECO_CHECKS)/scan_shift_bad/check.log)" = 15 \
		&& grep -q '^FAIL chain $(SCAN_BREAK_CHAIN) shift' $(ECO_CHECKS)/scan_shift_bad/check.log \
		&& grep -q '^FAIL chain $(SCAN_BREAK_CHAIN) order' $(ECO_CHECKS)/scan_shift_bad/check.log \
		|| { echo "scan-shift-eco-bad: chain $(SCAN_BREAK_CHAIN) alone should fail"; exit 1; }
	echo "scan-shift-eco-bad: fails chain $(SCAN_BREAK_CHAIN) as it should"

# four-state reset on the ECO netlist
four-state-eco: $(ECO_NETLIST)
	scripts/four_state --netlist $(ECO_NETLIST) --work $(ECO_CHECKS)/four_state --simulator '$(SIMULATE)'

# each case feeds one register its own QN in a copy of the netlist, so that it never leaves the unknown state
# (register, port that must go unknown)
FOUR_STATE_ECO_CASES := u_ingress.clear_active:upd_ready u_sequencer.u_output.spare_valid:imp_valid \
	u_sequencer.readback_held:imp_valid

four-state-eco-bad: $(ECO_NETLIST)
	for case in $(FOUR_STATE_ECO_CASES); do \
		register=$${case%%:*}; port=$${case#*:}; \
		copy=$(ECO_CHECKS)/four_state_bad/$$register; \
		rm -rf $$copy; mkdir -p $$copy; \
		block="/\\\\$$(echo $$register | sed 's/[.[]/\\&/g')\\$$/,/);/"; \
		output=$$(sed -n "$$block s/.*\.QN(\([^)]*\)).*/\1/p" $(ECO_NETLIST)); \
		test -n "$$output" || { echo "$$register: no such register in $(ECO_NETLIST)"; exit 1; }; \
		sed "$$block s/\.D([^)]*)/.D($$output)/" $(ECO_NETLIST) > $$copy/netlist.v; \
		if cmp -s $(ECO_NETLIST) $$copy/netlist.v; then echo "$$register: the edit changed nothing"; exit 1; fi; \
		if scripts/four_state --netlist $$copy/netlist.v --work $$copy --simulator '$(SIMULATE)' > $$copy/check.log 2>&1; then \
			echo "$$register: the check passed without its reset"; exit 1; \
		fi; \
		grep -q "^FAIL $$port known" $$copy/check.log || { cat $$copy/check.log; echo "$$register: no failure of $$port known"; exit 1; }; \
		echo "$$register: fails $$(grep -c '^FAIL' $$copy/check.log) items, $$port known among them, as it should"; \
	done
