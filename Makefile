BUILD   := build/ips
SIGNOFF := signoff run signoff/ips.toml
SIGNOFF_ECO := signoff run signoff/ips_eco.toml

.PHONY: all lint bench mutants coverage early ci ci-function ci-after-layout ci-layout equivalence-final ci-checks ci-eco \
	equivalence-eco signoff release model picture clean

all: $(BUILD)/6_final.def $(BUILD)/6_final.gds

include tools/synth.mk
include tools/layout.mk
include tools/equivalence.mk
include checks/checks.mk checks/access.mk
include model/model.mk
include checks/kit.mk tools/eco.mk checks/eco.mk checks/spares.mk tools/handoff.mk tools/spare_fix.mk

RTL := $(sort $(wildcard rtl/*.v))

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module ips $(RTL) tb/models/*.v

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: $(BUILD)/3_place.def
	$(SIGNOFF) --early $(BUILD)/3_place.def

# both levels from the same build: the frozen design, then the ECO on its routed database, each with its own scripts,
# and the hand-off views of both
signoff: $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.v
	$(SIGNOFF)
	$(MAKE) flow-check flow-check-bad
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(BUILD)/6_final.v
	$(MAKE) ci-checks
	$(MAKE) ci-eco
	$(SIGNOFF_ECO)
	$(MAKE) handoff handoff-eco check-handoff check-handoff-eco check-handoff-bad

# the same as signoff, under the release bars: nothing may be open, and the figures must lie within the bars of
# the committed runs/signoff.csv, which the sign-off command writes only in a run of its own (--record)
release:
	$(MAKE) signoff SIGNOFF="$(SIGNOFF) --release" SIGNOFF_ECO="$(SIGNOFF_ECO) --release"

# what CI runs on every landing: the function checks beside the layout, then the layout's own checks, the other own
# checks and the ECO side by side
ci:
	$(MAKE) -j 2 --output-sync=recurse ci-function ci-after-layout
	@echo "ci: every step passed"

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 6

# the kit is made ahead of the checks and the ECO, since both read it and would otherwise write it side by side
ci-after-layout:
	$(MAKE) final
	$(MAKE) kit
	$(MAKE) -j 3 --output-sync=recurse ci-layout ci-checks ci-eco

ci-layout:
	$(MAKE) final
	$(MAKE) -j 4 --output-sync=target flow-check flow-check-bad early equivalence-final

equivalence-final: $(BUILD)/6_final.v
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(BUILD)/6_final.v

ci-checks:
	$(MAKE) -j 4 --output-sync=target check-floorplan check-floorplan-bad scan-shift scan-shift-bad four-state \
		four-state-bad check-vt check-vt-bad sram-access sram-access-bad stale-readback define-stream tod-powerup \
		mutant-tests check-spares check-spares-bad

# the kit update and the ECO on the layout that the steps above routed, under the same failure rules
ci-eco:
	$(MAKE) kit
	$(MAKE) -j 2 --output-sync=target check-kit check-kit-bad eco
	$(MAKE) -j 2 --output-sync=recurse eco-checks equivalence-eco

equivalence-eco: build/ips_eco/7_eco.v
	$(MAKE) equivalence EQUIVALENCE_NETLIST=build/ips_eco/7_eco.v EQUIVALENCE_DIR=build/ips_eco/eqcheck

clean:
	rm -rf build/ips build/signoff
