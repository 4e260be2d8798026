BUILD   := build/ips
SIGNOFF := signoff run signoff/ips.toml
SIGNOFF_ECO := signoff run signoff/ips_eco.toml

.PHONY: all lint bench mutants coverage early ci ci-function ci-layout ci-checks ci-eco signoff release model picture clean

all: $(BUILD)/6_final.def $(BUILD)/6_final.gds

include tools/synth.mk
include tools/layout.mk
include tools/equivalence.mk
include checks/checks.mk
include model/model.mk
include checks/kit.mk tools/eco.mk checks/eco.mk tools/handoff.mk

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

# what CI runs on every landing, in this order
ci: ci-function ci-layout ci-checks ci-eco
	@echo "ci: every step passed"

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 12

ci-layout:
	$(MAKE) final
	$(MAKE) flow-check flow-check-bad
	$(SIGNOFF) --early $(BUILD)/3_place.def
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(BUILD)/6_final.v

ci-checks:
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) scan-shift scan-shift-bad
	$(MAKE) four-state four-state-bad
	$(MAKE) check-vt check-vt-bad

# the kit update and the ECO on the layout that the steps above routed, under the same failure rules
ci-eco:
	$(MAKE) kit check-kit check-kit-bad
	$(MAKE) eco
	$(MAKE) eco-checks
	$(MAKE) equivalence EQUIVALENCE_NETLIST=build/ips_eco/7_eco.v EQUIVALENCE_DIR=build/ips_eco/eqcheck

clean:
	rm -rf build/ips build/signoff
