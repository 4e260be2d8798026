.PHONY: sram-access sram-access-bad stale-readback define-stream tod-powerup mutant-tests

SRAM_ACCESS_TEST ?= workload
SRAM_COUNT := 40

# counts of each SRAM's reads, writes, idle cycles and clock-pin rises in the bench's sustained workload, and the
# check that each macro's clock rises exactly in the cycles in which it is accessed
sram-access:
	scripts/sram_access --test $(SRAM_ACCESS_TEST) --work $(CHECKS)/sram_access --simulator '$(SIMULATE)' --keep-trace

# the clock gate's enable in a copy of the wrapper is tied high, so every macro is clocked in every cycle, as in
# release 1.0: the edge item of every SRAM must fail, and no other item
sram-access-bad:
	rm -rf $(CHECKS)/sram_access_bad
	mkdir -p $(CHECKS)/sram_access_bad/rtl
	cp rtl/*.v $(CHECKS)/sram_access_bad/rtl/
	sed -i "s/^\( *\.enable *\)(enable),/\1(1'b1),/" $(CHECKS)/sram_access_bad/rtl/ips_sram_256x64.v
	if cmp -s rtl/ips_sram_256x64.v $(CHECKS)/sram_access_bad/rtl/ips_sram_256x64.v; then \
		echo "sram-access-bad: no clock gate enable found in ips_sram_256x64.v"; exit 1; \
	fi
	if scripts/sram_access --test $(SRAM_ACCESS_TEST) --rtl $(CHECKS)/sram_access_bad/rtl \
		--work $(CHECKS)/sram_access_bad --simulator '$(SIMULATE)' > $(CHECKS)/sram_access_bad/check.log 2>&1; then \
		echo "sram-access-bad: the check passed an ungated SRAM clock"; exit 1; \
	fi
	grep '^FAIL\| passed, ' $(CHECKS)/sram_access_bad/check.log
	test "$$(grep -c '^FAIL edge ' $(CHECKS)/sram_access_bad/check.log)" = $(SRAM_COUNT) \
		&& test "$$(grep -c '^FAIL' $(CHECKS)/sram_access_bad/check.log)" = $(SRAM_COUNT) \
		&& test "$$(grep -c '^PASS access ' $(CHECKS)/sram_access_bad/check.log)" = $(SRAM_COUNT) \
		|| { echo "sram-access-bad: the edge items of all $(SRAM_COUNT) SRAMs, and nothing else, should fail"; exit 1; }
	echo "sram-access-bad: fails the edge item of all $(SRAM_COUNT) SRAMs and no other item, as it should"

# a definition write clears the stale bit of an implied whose recomputation is held, in every lane
stale-readback:
	scripts/stale_readback --work $(CHECKS)/stale_readback --simulator '$(SIMULATE)'

# a lane recomputes the implieds of a leg update while a definition write comes in every cycle, at 8 and 5 lanes
define-stream:
	scripts/define_stream --work $(CHECKS)/define_stream --simulator '$(SIMULATE)'

# time valid after a power-up with tod_clk stopped through both resets, from several states of the handshake
tod-powerup:
	scripts/tod_powerup --work $(CHECKS)/tod_powerup --simulator '$(SIMULATE)'

# faults in a copy of the RTL that the bench can't see: each recipe in tests/cases names the file it edits,
# the check to run and every item that must fail, and the check must fail those items and no other
MUTANT_RECIPES := $(sort $(wildcard tests/cases/mutant_*.sed))
MUTANTS := $(CHECKS)/mutants

mutant-tests:
	rm -rf $(MUTANTS)
	mkdir -p $(MUTANTS)
	test -n "$(MUTANT_RECIPES)" || { echo "mutant-tests: no recipes in tests/cases"; exit 1; }
	for check in sram_access stale_readback define_stream tod_powerup; do \
		if ! scripts/$$check --work $(MUTANTS)/clean_$$check --simulator '$(SIMULATE)' > $(MUTANTS)/clean_$$check.log 2>&1; then \
			grep '^FAIL\| passed, ' $(MUTANTS)/clean_$$check.log; echo "mutant-tests: $$check fails on the RTL"; exit 1; \
		fi; \
		echo "clean $$check: $$(grep ' passed, ' $(MUTANTS)/clean_$$check.log), $$(grep -o '[0-9.]* s (log' $(MUTANTS)/clean_$$check.log | cut -d' ' -f1-2)"; \
	done
	for recipe in $(MUTANT_RECIPES); do \
		name=$$(basename $$recipe .sed); copy=$(MUTANTS)/$$name; \
		file=$$(sed -n 's/^# file: //p' $$recipe); check=$$(sed -n 's/^# check: //p' $$recipe); \
		rm -rf $$copy; mkdir -p $$copy/rtl; cp rtl/*.v $$copy/rtl/; \
		sed -i -f $$recipe $$copy/rtl/$$file; \
		if cmp -s rtl/$$file $$copy/rtl/$$file; then echo "$$name: the edit changed nothing in $$file"; exit 1; fi; \
		if scripts/$$check --rtl $$copy/rtl --work $$copy --simulator '$(SIMULATE)' > $$copy/check.log 2>&1; then \
			echo "$$name: $$check passed the fault"; exit 1; \
		fi; \
		sed -n 's/^# fails: //p' $$recipe | sort > $$copy/expected.txt; \
		sed -n 's/^FAIL \([^:]*\):.*/\1/p' $$copy/check.log | sort > $$copy/failed.txt; \
		grep '^FAIL' $$copy/check.log | cut -c1-200; \
		if ! cmp -s $$copy/expected.txt $$copy/failed.txt; then \
			diff $$copy/expected.txt $$copy/failed.txt; echo "$$name: $$check should fail exactly the items of the recipe"; exit 1; \
		fi; \
		echo "$$name: $$check fails $$(wc -l < $$copy/failed.txt) items, those of the recipe and no other, as it should"; \
	done
