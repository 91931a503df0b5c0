# numbat-ibe build

SHELL := /bin/bash
LEVELS := ibe_channel ibe_top

.PHONY: all ci bench bench-k4 units assertion-cases function early equivalence netlists ir-levels ir-levels-check-cases signoff release clean \
  handoff handoff-check handoff-check-cases handoff-limits handoff-limits-check-cases net-report \
  power-breakdown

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

handoff-check: handoff-views-check handoff-top-check handoff-limits

handoff-check-cases: handoff-views-check-cases handoff-top-check-cases handoff-limits-check-cases

# Transition limit of every hand-off model and SDC, and its bad case
HANDOFF_LIMIT_NS = 1.0
HANDOFF_LIMIT_CASE = build/handoff_limit_case

handoff-limits:
	python3 flow/handoff_limits.py --views $(HANDOFF) --limit $(HANDOFF_LIMIT_NS)

handoff-limits-check-cases: tests/cases/handoff_limit_raised.sed
	rm -rf $(HANDOFF_LIMIT_CASE) && mkdir -p $(HANDOFF_LIMIT_CASE)/ibe_top
	cp $(HANDOFF)/ibe_top/*.sdc $(HANDOFF_LIMIT_CASE)/ibe_top/
	sed -f tests/cases/handoff_limit_raised.sed $(HANDOFF)/ibe_top/ibe_top_func_slow.lib \
	  > $(HANDOFF_LIMIT_CASE)/ibe_top/ibe_top_func_slow.lib
	! cmp -s $(HANDOFF)/ibe_top/ibe_top_func_slow.lib $(HANDOFF_LIMIT_CASE)/ibe_top/ibe_top_func_slow.lib
	if python3 flow/handoff_limits.py --views $(HANDOFF_LIMIT_CASE) --limit $(HANDOFF_LIMIT_NS) \
	    > $(HANDOFF_LIMIT_CASE)/check.log 2>&1; then echo "handoff limits passed a bad input"; exit 1; fi
	grep 'FAIL .*allows 2.5 ns' $(HANDOFF_LIMIT_CASE)/check.log
	@echo "handoff limits: failed on the bad input as it must"

# Every check of CI, in order
ci: function bench-k4 units assertion-cases synth-ihp pnr early equivalence equivalence-check-cases netlists correlation-ci

# Whole sign-off of every level, the partition first, then the project's own checks across the
# levels, the flow's timing against sign-off's, and the hand-off views with their checks. The
# release runs follow.
signoff: pnr pnr-gds
	signoff run signoff/ibe_channel.toml --out build/signoff/ibe_channel
	signoff run signoff/ibe_top.toml --out build/signoff/ibe_top
	$(MAKE) ir-levels ir-levels-check-cases flat-timing flat-check-cases netlists correlation \
	  handoff handoff-check handoff-check-cases net-report
	$(MAKE) release

# Slow nets of both levels at every corner and the top's port distances, on sign-off's parasitics
NET_REPORT = build/net_report
NET_REPORT_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

net-report:
	rm -rf $(NET_REPORT) && mkdir -p $(NET_REPORT)/tables
	for level in $(LEVELS); do \
	  for pair in $(NET_REPORT_CORNERS); do \
	    corner=$${pair%%:*}; \
	    echo "net report: $$level $$corner"; \
	    env DESIGN=$$level CORNER=$$corner DEF=build/pnr/$$level/final.def SDC=constraints/$$level.sdc \
	      SPEF=build/signoff/$$level/parasitics/$${pair#*:}.spef OUT=$(NET_REPORT)/tables/$${level}_$$corner.tsv \
	      IBE_KIT=ihp IBE_MODE=func openroad -threads 4 -no_splash -exit flow/net_report.tcl \
	      > $(NET_REPORT)/$${level}_$$corner.log 2>&1 || { tail -3 $(NET_REPORT)/$${level}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 flow/net_report.py --tables $(NET_REPORT)/tables --title "Slow nets and port distances" \
	  --figures $(NET_REPORT)/figures.tsv > $(NET_REPORT)/nets.rst
	cat $(NET_REPORT)/figures.tsv

# Power of both levels by group, unit, clock gate, SRAM and clock-tree level, from sign-off's
# per-instance power and workload activity, against the breakdown of release 1.4
POWER = build/power
POWER_BEFORE = runs/power_1_4
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_ARGS = --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LEF_ibe_channel = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
POWER_LEF_ibe_top = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  build/pnr/ibe_channel/ibe_channel.lef

power-breakdown:
	rm -rf $(POWER) && mkdir -p $(POWER)
	python3 flow/power_breakdown.py --level ibe_channel --signoff build/signoff/ibe_channel \
	  --def build/pnr/ibe_channel/final.def --lef $(POWER_LEF_ibe_channel) $(POWER_ARGS) --out $(POWER)/ibe_channel.json
	python3 flow/power_breakdown.py --level ibe_top --signoff build/signoff/ibe_top \
	  --def build/pnr/ibe_top/final.def --lef $(POWER_LEF_ibe_top) $(POWER_ARGS) \
	  --partition-report build/signoff/ibe_channel/report.json --out $(POWER)/ibe_top.json
	python3 flow/power_report.py --before $(POWER_BEFORE)/ibe_channel.json $(POWER_BEFORE)/ibe_top.json \
	  --after $(POWER)/ibe_channel.json $(POWER)/ibe_top.json --labels 1.4 now > $(POWER)/breakdown.rst
	echo "power breakdown: $(POWER)/breakdown.rst"

release:
	signoff run signoff/ibe_channel.toml --release --out build/signoff/ibe_channel.release
	signoff run signoff/ibe_top.toml --release --out build/signoff/ibe_top.release

clean:
	rm -rf build/*
