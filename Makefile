# numbat-ibe build

SHELL := /bin/bash
LEVELS := ibe_channel ibe_top

.PHONY: all ci bench function early equivalence netlists signoff clean

all: synth pnr

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
-include tools/equiv.mk
-include tools/netsim.mk
-include tools/reference.mk
-include tools/flat.mk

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

# Every check of CI, in order
ci: function synth-ihp pnr early equivalence netlists

# Whole sign-off of every level, the partition first, then the project's own checks across the
# levels and the hand-off views
signoff: pnr pnr-gds
	signoff run signoff/ibe_channel.toml --out build/signoff/ibe_channel
	signoff run signoff/ibe_top.toml --out build/signoff/ibe_top
	$(MAKE) flat-timing flat-check-cases netlists handoff

clean:
	rm -rf build/*
