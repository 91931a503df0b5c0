# numbat-ibe build

SHELL := /bin/bash
LEVELS := ibe_channel ibe_top

.PHONY: all ci bench bench-k4 units function early equivalence netlists ir-levels ir-levels-check-cases signoff release clean \
  handoff handoff-check handoff-check-cases

all: synth pnr

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
-include tools/equiv.mk
-include tools/netsim.mk
-include tools/reference.mk
-include tools/flat.mk
-include tools/units.mk
-include tools/handoff_top.mk
-include tools/correlation.mk

# Bench, design and lock checks of both levels
function:
	@for level in $(LEVELS); do \
	  echo "function checks: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/$$level.function || exit 1; \
	done

bench:
	bash tb/run_bench.sh

# The bench at K = 4, which the sign-off runs leave out
bench-k4:
	BENCH_BUILD=build/bench_k4 LANES=4 bash tb/run_bench.sh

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

# Hand-off views of both levels and their checks
handoff: handoff-views

handoff-check: handoff-views-check handoff-top-check

handoff-check-cases: handoff-views-check-cases handoff-top-check-cases

# Every check of CI, in order
ci: function bench-k4 units synth-ihp pnr early equivalence equivalence-check-cases netlists correlation-ci

# Whole sign-off of every level, the partition first, then the project's own checks across the
# levels, the flow's timing against sign-off's, and the hand-off views with their checks. The
# release runs follow.
signoff: pnr pnr-gds
	signoff run signoff/ibe_channel.toml --out build/signoff/ibe_channel
	signoff run signoff/ibe_top.toml --out build/signoff/ibe_top
	$(MAKE) ir-levels ir-levels-check-cases flat-timing flat-check-cases netlists correlation \
	  handoff handoff-check handoff-check-cases
	$(MAKE) release

release:
	signoff run signoff/ibe_channel.toml --release --out build/signoff/ibe_channel.release
	signoff run signoff/ibe_top.toml --release --out build/signoff/ibe_top.release

clean:
	rm -rf build/*
