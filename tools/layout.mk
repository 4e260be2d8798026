BUILD ?= build/ips
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout

# one thread count for every run, so that a stage repeats exactly
LAYOUT_THREADS := 8
LAYOUT_RUN = LAYOUT_RESULTS=$(BUILD) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit
# each stage follows the hooks of its own steps, so that a hook of a later stage leaves the placement standing
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl $(wildcard tools/hooks/setup.tcl tools/hooks/place*.tcl)
LAYOUT_TIMING := flow/settings.tcl flow/corners.tcl flow/timing_reports.tcl

.PHONY: floorplan place cts route final picture check-floorplan check-floorplan-bad flow-check flow-check-bad

floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.def
cts: $(BUILD)/4_cts.def
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/1_synth.v constraints/func.sdc $(LAYOUT_COMMON) \
		flow/floorplan.tcl flow/grid.tcl flow/scan_swap.tcl
	mkdir -p $(BUILD)/logs
	$(LAYOUT_RUN) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/2_floorplan.log; exit 1; }
	grep '^floorplan:\|scan swap:' $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/scan_chains_place.tsv &: $(BUILD)/2_floorplan.odb constraints/func.sdc \
		$(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl flow/spares.tcl flow/spares.txt
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(LAYOUT_RUN) flow/place.tcl > $(BUILD)/logs/3_place.log 2>&1 || { tail -20 $(BUILD)/logs/3_place.log; exit 1; }
	grep '^scan stitch:\|^spares:\|^worst slack\|^tns' $(BUILD)/logs/3_place.log

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def $(BUILD)/scan_chains.tsv &: $(BUILD)/3_place.odb constraints/func.sdc $(LAYOUT_TIMING) \
		$(wildcard tools/hooks/cts*.tcl) flow/cts.tcl flow/scan_trace.tcl flow/scan_reorder.tcl
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(LAYOUT_RUN) flow/cts.tcl > $(BUILD)/logs/4_cts.log 2>&1 || { tail -20 $(BUILD)/logs/4_cts.log; exit 1; }
	grep '^scan reorder:\|^hold buffers:\|^worst slack\|^tns\|^slack:\|^sram clocks:\|^clock ' $(BUILD)/logs/4_cts.log

# the route stage rebuilds the M4 tracks, so its DEF is the one to stream and check
$(BUILD)/5_route.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/reports/5_route_drc.rpt \
		$(BUILD)/reports/6_final_slack.rpt $(BUILD)/reports/6_final_wiring.rpt &: $(BUILD)/4_cts.odb constraints/func.sdc $(LAYOUT_TIMING) \
		$(wildcard tools/hooks/*route*.tcl) flow/route.tcl flow/gating.tcl flow/rail_vias.tcl $(BUILD)/rail_cuts.tcl \
		flow/v0_keepouts.tcl $(BUILD)/v0_keepouts.tcl
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(LAYOUT_RUN) flow/route.tcl > $(BUILD)/logs/5_route.log 2>&1 || { tail -20 $(BUILD)/logs/5_route.log; exit 1; }
	grep '^route:\|^hold buffers:\|^worst slack\|^tns\|^slack:\|^sram clocks:\|^clock ' $(BUILD)/logs/5_route.log

# the clock trees of the routed layout, timed on a new extraction at every corner
.PHONY: clock-report

clock-report: $(BUILD)/reports/clock_tree.rpt

$(BUILD)/reports/clock_tree.rpt: $(BUILD)/5_route.odb constraints/func.sdc $(LAYOUT_TIMING) flow/clock_report.tcl
	mkdir -p $(BUILD)/logs
	$(LAYOUT_RUN) flow/clock_report.tcl > $(BUILD)/logs/clock_report.log 2>&1 || { tail -20 $(BUILD)/logs/clock_report.log; exit 1; }
	grep '^clock' $(BUILD)/logs/clock_report.log

$(BUILD)/rail_cuts.tcl: flow/rail_cuts.py
	mkdir -p $(BUILD)/logs
	$(KLAYOUT) -zz -r flow/rail_cuts.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd out=$@ > $(BUILD)/logs/rail_cuts.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/rail_cuts.log; exit 1; }

$(BUILD)/v0_keepouts.tcl: flow/v0_keepouts.py
	mkdir -p $(BUILD)/logs
	$(KLAYOUT) -zz -r flow/v0_keepouts.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd out=$@ > $(BUILD)/logs/v0_keepouts.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/v0_keepouts.log; exit 1; }

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/merge_gds.py
	mkdir -p $(BUILD)/logs
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/6_final.def -rd out=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }
	tail -3 $(BUILD)/logs/6_gds.log

picture: doc/layout.png doc/layout_routed.png doc/layout_units.png

# OpenROAD draws these, because laypnr takes save_image but writes no file and still exits with 0.
# the old picture goes first, so that a run that draws nothing fails here
doc/layout.png: $(BUILD)/3_place.def flow/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE_FILE=$@ \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	test -s $@ || { tail -5 $(BUILD)/logs/picture.log; echo "no picture written to $@"; exit 1; }

doc/layout_routed.png: $(BUILD)/6_final.def flow/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_VIEW=routed PICTURE_DEF=$(BUILD)/6_final.def PICTURE_FILE=$@ \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture_routed.log 2>&1 || { tail -20 $(BUILD)/logs/picture_routed.log; exit 1; }
	test -s $@ || { tail -5 $(BUILD)/logs/picture_routed.log; echo "no picture written to $@"; exit 1; }

doc/layout_units.png: $(BUILD)/6_final.def flow/picture_units.py
	mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -r flow/picture_units.py -rd def_file=$(BUILD)/6_final.def -rd out=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(BUILD)/logs/picture_units.log 2>&1 || { tail -20 $(BUILD)/logs/picture_units.log; exit 1; }

# floorplan check
CHECK_FLOORPLAN = $(LAYPNR) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/3_place.def $(BUILD)/2_floorplan.def $(BUILD)/scan_chains_place.tsv
	CHECK_DEF=$(BUILD)/3_place.def CHECK_FLOORPLAN_DEF=$(BUILD)/2_floorplan.def CHECK_CHAINS=$(BUILD)/scan_chains_place.tsv \
		$(CHECK_FLOORPLAN) > $(BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
		grep -v '^\[INFO\|^PASS\|^read \|^generated-by' $(BUILD)/logs/check_floorplan.log; exit $$status

# each case damages a copy of the placed layout and must fail the item that it names
check-floorplan-bad: $(BUILD)/3_place.def $(BUILD)/2_floorplan.def $(BUILD)/scan_chains_place.tsv
	mkdir -p $(BUILD)/bad
	for recipe in tests/cases/floorplan_*.sed; do \
		case=$$(basename $$recipe .sed); \
		item=$$(sed -n 's/^# fails: //p' $$recipe); \
		sed -f $$recipe $(BUILD)/3_place.def > $(BUILD)/bad/$$case.def; \
		if CHECK_DEF=$(BUILD)/bad/$$case.def CHECK_FLOORPLAN_DEF=$(BUILD)/2_floorplan.def CHECK_CHAINS=$(BUILD)/scan_chains_place.tsv \
			$(CHECK_FLOORPLAN) > $(BUILD)/bad/$$case.log 2>&1; then \
			echo "$$case: the check passed a damaged layout"; exit 1; \
		fi; \
		grep -q "^FAIL $$item" $(BUILD)/bad/$$case.log || { echo "$$case: no failure of $$item"; exit 1; }; \
		echo "$$case: fails $$item as it should"; \
	done

# the flow's own check reads the final DEF and the router's reports, and spares what signoff/pending lists
CHECK_FLOW = $(LAYPNR) -no_splash -exit scripts/check_flow.tcl
CHECK_FLOW_INPUTS := $(BUILD)/6_final.def $(BUILD)/reports/5_route_drc.rpt $(BUILD)/reports/6_final_slack.rpt \
	$(BUILD)/reports/6_final_wiring.rpt signoff/pending

flow-check: $(CHECK_FLOW_INPUTS)
	CHECK_DEF=$(BUILD)/6_final.def CHECK_REPORTS=$(BUILD)/reports \
		$(CHECK_FLOW) > $(BUILD)/logs/check_flow.log 2>&1; status=$$?; \
		grep '^FAIL\|^OPEN\|^NOTE\|passed,\|^Error' $(BUILD)/logs/check_flow.log; exit $$status

# each case damages a copy of the final layout and must fail the item that it names; the cases run side by side
FLOW_BAD_CASES := $(basename $(notdir $(wildcard tests/cases/flow_*.sed)))

flow-check-bad: $(addprefix flow-check-bad-,$(FLOW_BAD_CASES))

flow-check-bad-%: $(CHECK_FLOW_INPUTS) tests/cases/%.sed
	mkdir -p $(BUILD)/bad
	item=$$(sed -n 's/^# fails: //p' tests/cases/$*.sed); \
	sed -f tests/cases/$*.sed $(BUILD)/6_final.def > $(BUILD)/bad/$*.def; \
	if CHECK_DEF=$(BUILD)/bad/$*.def CHECK_REPORTS=$(BUILD)/reports \
		$(CHECK_FLOW) > $(BUILD)/bad/$*.log 2>&1; then \
		echo "$*: the check passed a damaged layout"; exit 1; \
	fi; \
	grep -q "^FAIL $$item" $(BUILD)/bad/$*.log || { echo "$*: no failure of $$item"; exit 1; }; \
	echo "$*: fails $$item as it should"
