BUILD ?= build/ips
KIT ?= build/kit
ECO_BUILD ?= build/ips_eco
ECO_KIT ?= build/kit
SPARES_DEF ?= $(BUILD)/6_final.def
SPARES_BAD ?= $(BUILD)/bad
SPARES_PLAN := flow/spares.txt

.PHONY: check-spares check-spares-bad check-spares-eco

# spare clusters of the final layout, or of SPARES_DEF
check-spares: $(SPARES_DEF) $(SPARES_PLAN) $(KIT)/withdrawn.txt
	scripts/check_spares $(SPARES_DEF) --plan $(SPARES_PLAN) --withdrawn $(KIT)/withdrawn.txt

# each case damages a copy of the layout and must fail the item that it names
# a copy is as large as the layout, so only that of a case gone wrong is kept
check-spares-bad: $(SPARES_DEF) $(SPARES_PLAN) $(KIT)/withdrawn.txt
	mkdir -p $(SPARES_BAD)
	for recipe in tests/cases/spares_*.sed; do \
		case=$$(basename $$recipe .sed); \
		item=$$(sed -n 's/^# fails: //p' $$recipe); \
		sed -f $$recipe $(SPARES_DEF) > $(SPARES_BAD)/$$case.def; \
		if cmp -s $(SPARES_DEF) $(SPARES_BAD)/$$case.def; then echo "$$case: the damage changed nothing"; exit 1; fi; \
		if scripts/check_spares $(SPARES_BAD)/$$case.def --plan $(SPARES_PLAN) --withdrawn $(KIT)/withdrawn.txt \
			> $(SPARES_BAD)/$$case.log 2>&1; then \
			echo "$$case: the check passed a damaged layout"; exit 1; \
		fi; \
		grep -q "^FAIL $$item" $(SPARES_BAD)/$$case.log || { cat $(SPARES_BAD)/$$case.log; echo "$$case: no failure of $$item"; exit 1; }; \
		echo "$$case: fails $$(grep -c '^FAIL' $(SPARES_BAD)/$$case.log) items, $$item among them, as it should"; \
		rm $(SPARES_BAD)/$$case.def; \
	done

# the ECO must leave every spare as the place stage put it
check-spares-eco: $(ECO_BUILD)/7_eco.def $(SPARES_PLAN) $(ECO_KIT)/withdrawn.txt
	scripts/check_spares $(ECO_BUILD)/7_eco.def --plan $(SPARES_PLAN) --withdrawn $(ECO_KIT)/withdrawn.txt
