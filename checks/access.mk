.PHONY: sram-access sram-access-bad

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
