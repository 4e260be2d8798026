ECO_START ?= build/ips
ECO_BUILD ?= build/ips_eco
ECO_KIT ?= build/kit

ECO_RUN = ECO_START=$(ECO_START) ECO_KIT=$(ECO_KIT) ECO_BUILD=$(ECO_BUILD) \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit

.PHONY: eco

eco: $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.v $(ECO_BUILD)/7_eco.gds

# the kit's list of withdrawn cells stands for the whole update, which one rule writes
$(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.v $(ECO_BUILD)/reports/7_eco_slack.rpt &: \
		$(ECO_START)/5_route.odb $(ECO_START)/reports/6_final_slack.rpt $(ECO_KIT)/withdrawn.txt \
		constraints/func.sdc flow/settings.tcl flow/timing_reports.tcl flow/eco.tcl flow/gating.tcl \
		$(wildcard tools/hooks/eco*.tcl)
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_RUN) flow/eco.tcl > $(ECO_BUILD)/logs/7_eco.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/7_eco.log; exit 1; }
	grep '^eco:' $(ECO_BUILD)/logs/7_eco.log

$(ECO_BUILD)/7_eco.gds: $(ECO_BUILD)/7_eco.def flow/merge_gds.py
	mkdir -p $(ECO_BUILD)/logs
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_BUILD)/7_eco.def -rd out=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(ECO_BUILD)/logs/7_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/7_gds.log; exit 1; }
	tail -1 $(ECO_BUILD)/logs/7_gds.log
