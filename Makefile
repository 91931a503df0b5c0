# numbat-ibe build

SHELL := /bin/bash
LEVELS := ibe_channel ibe_top

.PHONY: all ci bench units function early equivalence netlists ir-levels ir-levels-check-cases signoff signoff-1.0 clean

all: synth pnr

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
-include tools/equiv.mk
-include tools/netsim.mk
-include tools/reference.mk
-include tools/flat.mk
-include tools/units.mk
-include tools/eco.mk

# Bench, design and lock checks of both levels
function:
	@for level in $(LEVELS); do \
	  echo "function checks: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/$$level.function || exit 1; \
	done

bench:
	bash tb/run_bench.sh

# Constraints and taps of each placed level
early: build/pnr/ibe_channel/4_place.def build/pnr/ibe_top/4_place.def
	signoff run signoff/ibe_channel.toml --early build/pnr/ibe_channel/4_place.def --out build/signoff/ibe_channel.early
	signoff run signoff/ibe_top.toml --early build/pnr/ibe_top/4_place.def --out build/signoff/ibe_top.early

build/pnr/%/4_place.def: build/pnr/%/4_place.odb ;

# Netlist simulations of the routed levels and the sky130 reference
netlists: scan-flush reset-x netsim-check-cases reference

# Static drop of each level and of both together, per rail, and its bad case
IR_CASE = build/ir_cases/ibe_top

ir-levels:
	python3 flow/ir_levels.py build/signoff/ibe_top build/signoff/ibe_channel

ir-levels-check-cases:
	rm -rf $(IR_CASE) && mkdir -p $(IR_CASE)/ir
	cp build/signoff/ibe_top/report.json $(IR_CASE)/
	cp build/signoff/ibe_top/ir/VSS.voltage.csv $(IR_CASE)/ir/
	sed -f tests/cases/ir_levels_drop.sed build/signoff/ibe_top/ir/VDD.voltage.csv > $(IR_CASE)/ir/VDD.voltage.csv
	if python3 flow/ir_levels.py $(IR_CASE) build/signoff/ibe_channel; then echo "ir levels passed a bad input"; exit 1; fi
	echo "ir levels: failed on the bad input as it must"

# Every check of CI, in order, then the ECO of release 1.1 and its checks
ci: function units synth-ihp pnr early equivalence equivalence-check-cases netlists eco-ci

# Release 1.1: the release 1.0 layouts are rebuilt and shown to be that release's, the ECO is
# applied, both levels are signed off with the ECO's configurations, and the project's own checks
# and the hand-off views run on the ECO's layout. The release runs follow.
signoff: pnr pnr-gds
	$(MAKE) eco-start-check
	$(MAKE) eco-signoff
	$(MAKE) eco-project-checks handoff handoff-check handoff-check-cases
	$(MAKE) eco-release

# Release 1.0: whole sign-off of every level, the partition first, then the project's own checks
# across the levels, and the hand-off views timed against the top's sign-off run
signoff-1.0: pnr pnr-gds
	signoff run signoff/ibe_channel.toml --out build/signoff/ibe_channel
	signoff run signoff/ibe_top.toml --out build/signoff/ibe_top
	$(MAKE) ir-levels ir-levels-check-cases flat-timing flat-check-cases netlists handoff-views \
	  handoff-views-check handoff-views-check-cases

clean:
	rm -rf build/*
