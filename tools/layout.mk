BUILD ?= build/ips
LAYPNR ?= laypnr
OPENROAD ?= openroad

# one thread count for every run, so that a stage repeats exactly
LAYOUT_THREADS := 8
LAYOUT_RUN = LAYOUT_RESULTS=$(BUILD) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl $(wildcard tools/hooks/*.tcl)

.PHONY: floorplan place picture check-floorplan check-floorplan-bad

floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.def

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/1_synth.v constraints/func.sdc $(LAYOUT_COMMON) \
		flow/floorplan.tcl flow/grid.tcl flow/scan_swap.tcl
	mkdir -p $(BUILD)/logs
	$(LAYOUT_RUN) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/2_floorplan.log; exit 1; }
	grep '^floorplan:\|scan swap:' $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/scan_chains.tsv &: $(BUILD)/2_floorplan.odb constraints/func.sdc \
		$(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(LAYOUT_RUN) flow/place.tcl > $(BUILD)/logs/3_place.log 2>&1 || { tail -20 $(BUILD)/logs/3_place.log; exit 1; }
	grep '^scan stitch:\|^worst slack\|^tns' $(BUILD)/logs/3_place.log

picture: doc/layout.png

doc/layout.png: $(BUILD)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE_FILE=$@ \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

# the check reads the layout with OpenROAD, which takes no database of the place and route tool
CHECK_FLOORPLAN = $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/3_place.def $(BUILD)/2_floorplan.def $(BUILD)/scan_chains.tsv
	CHECK_DEF=$(BUILD)/3_place.def CHECK_FLOORPLAN_DEF=$(BUILD)/2_floorplan.def CHECK_CHAINS=$(BUILD)/scan_chains.tsv \
		$(CHECK_FLOORPLAN) > $(BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
		grep -v '^\[INFO\|^PASS' $(BUILD)/logs/check_floorplan.log; exit $$status

# each case damages a copy of the placed layout and must fail the item that it names
check-floorplan-bad: $(BUILD)/3_place.def $(BUILD)/2_floorplan.def $(BUILD)/scan_chains.tsv
	mkdir -p $(BUILD)/bad
	for recipe in tests/cases/floorplan_*.sed; do \
		case=$$(basename $$recipe .sed); \
		item=$$(sed -n 's/^# fails: //p' $$recipe); \
		sed -f $$recipe $(BUILD)/3_place.def > $(BUILD)/bad/$$case.def; \
		if CHECK_DEF=$(BUILD)/bad/$$case.def CHECK_FLOORPLAN_DEF=$(BUILD)/2_floorplan.def CHECK_CHAINS=$(BUILD)/scan_chains.tsv \
			$(CHECK_FLOORPLAN) > $(BUILD)/bad/$$case.log 2>&1; then \
			echo "$$case: the check passed a damaged layout"; exit 1; \
		fi; \
		grep -q "^FAIL $$item" $(BUILD)/bad/$$case.log || { echo "$$case: no failure of $$item"; exit 1; }; \
		echo "$$case: fails $$item as it should"; \
	done
