FIX_BUILD ?= build/ips_fix

.PHONY: spare-fix spare-fix-signoff

spare-fix: $(FIX_BUILD)/6_final.def $(FIX_BUILD)/6_final.v $(FIX_BUILD)/6_final.gds

# a metal-only change wired into free spares of the routed layout; a trial, kept out of the release
$(FIX_BUILD)/5_route.odb $(FIX_BUILD)/6_final.def $(FIX_BUILD)/6_final.v &: $(BUILD)/5_route.odb flow/settings.tcl \
		flow/spare_fix.tcl flow/spare_fix.txt
	mkdir -p $(FIX_BUILD)/logs
	FIX_START=$(BUILD) FIX_BUILD=$(FIX_BUILD) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit flow/spare_fix.tcl \
		> $(FIX_BUILD)/logs/spare_fix.log 2>&1 || { tail -20 $(FIX_BUILD)/logs/spare_fix.log; exit 1; }
	grep '^spare fix:' $(FIX_BUILD)/logs/spare_fix.log

$(FIX_BUILD)/6_final.gds: $(FIX_BUILD)/6_final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(FIX_BUILD)/6_final.def -rd out=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(FIX_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(FIX_BUILD)/logs/6_gds.log; exit 1; }
	tail -1 $(FIX_BUILD)/logs/6_gds.log

spare-fix-signoff: spare-fix
	signoff run signoff/spare_fix.toml --only frozen,routing,drc --out build/signoff/spare_fix
