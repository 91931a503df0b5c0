# Echo output of the sky130 reference netlist against the IHP netlist

POPPY ?= poppy
REFERENCE_BUILD ?= build/reference
REFERENCE_THREADS ?= 4
REFERENCE_RUNS = tb/reference/runs.txt

# Netlists of each kit. The IHP levels are the routed ones with their scan chains,
# which the bench holds off with scan_en and test_mode low.
REFERENCE_IHP_NETLISTS ?= build/pnr/ibe_channel/$(CHANNEL_LAST).v build/pnr/ibe_top/$(TOP_LAST).v
REFERENCE_SKY130_NETLISTS ?= build/synth/sky130/channel/synth.v build/synth/sky130/top/synth.v

# Four states with the kits' zero-delay cell models, whose specify blocks hold only zero
# delays and limits. A run marked random in the run list starts its cell flops from
# random values instead of X. The sky130 SRAM models and the netlists set no time unit,
# so --timescale gives them nanoseconds.
REFERENCE_SIM = $(POPPY) sim --top ibe_top_tb --seed 1 --timescale 1ns/1ps \
  --threads $(REFERENCE_THREADS) --build-threads $(REFERENCE_THREADS)
REFERENCE_RANDOM_START = -initreg random:2

# One view at a time, also under make -j, to stay within the thread count
REFERENCE_LOCK = flock $(REFERENCE_BUILD)/run.lock

.PHONY: reference reference-rtl reference-ihp reference-sky130 reference-compare reference-check-cases

reference: reference-compare reference-check-cases

# The bench runs of the run list on each view
reference-rtl:
	@mkdir -p $(REFERENCE_BUILD)
	@echo "reference: RTL"
	@$(REFERENCE_LOCK) bash tb/reference/run.sh $(REFERENCE_BUILD)/rtl $(REFERENCE_RUNS) \
	  $(REFERENCE_SIM) -f tb/files.f

reference-ihp:
	@mkdir -p $(REFERENCE_BUILD)
	@for netlist in $(REFERENCE_IHP_NETLISTS); do \
	  test -f $$netlist || { echo "reference: no $$netlist, run make pnr first"; exit 1; }; \
	  for source in rtl/common/*.sv rtl/ihp/*.sv; do \
	    if [ $$source -nt $$netlist ]; then echo "reference: note that $$source is newer than $$netlist"; break; fi; \
	  done; \
	done
	@echo "reference: IHP netlist"
	@$(REFERENCE_LOCK) env RANDOM_START_OPTIONS="$(REFERENCE_RANDOM_START)" \
	  bash tb/reference/run.sh $(REFERENCE_BUILD)/ihp $(REFERENCE_RUNS) \
	  $(REFERENCE_SIM) -nospecify -f tb/reference/ihp.f $(REFERENCE_IHP_NETLISTS)

reference-sky130: $(REFERENCE_SKY130_NETLISTS)
	@mkdir -p $(REFERENCE_BUILD)
	@echo "reference: sky130 netlist"
	@$(REFERENCE_LOCK) env RANDOM_START_OPTIONS="$(REFERENCE_RANDOM_START)" \
	  bash tb/reference/run.sh $(REFERENCE_BUILD)/sky130 $(REFERENCE_RUNS) \
	  $(REFERENCE_SIM) -nospecify -f tb/reference/sky130.f $(REFERENCE_SKY130_NETLISTS)

# Echo logs of both netlists and the RTL, beat by beat
reference-compare: reference-ihp reference-sky130 reference-rtl
	@echo "reference: echo logs against the IHP netlist's"
	@set -o pipefail; tclsh tb/reference/compare.tcl $(REFERENCE_RUNS) ihp=$(REFERENCE_BUILD)/ihp \
	  sky130=$(REFERENCE_BUILD)/sky130 rtl=$(REFERENCE_BUILD)/rtl | tee $(REFERENCE_BUILD)/compare.txt

# The comparison must fail on a sky130 log with one bit flipped
REFERENCE_CASE = $(REFERENCE_BUILD)/cases/flipped_bit

reference-check-cases: reference-compare
	@rm -rf $(REFERENCE_CASE)
	@mkdir -p $(REFERENCE_CASE)
	@cp $(REFERENCE_BUILD)/sky130/*.echo $(REFERENCE_CASE)/
	@sed -f tests/cases/reference_flipped_bit.sed $(REFERENCE_BUILD)/sky130/workload_1.echo \
	  > $(REFERENCE_CASE)/workload_1.echo
	@! cmp -s $(REFERENCE_BUILD)/sky130/workload_1.echo $(REFERENCE_CASE)/workload_1.echo \
	  || { echo "reference: reference_flipped_bit.sed changed nothing"; exit 1; }
	@echo "reference: bad case flipped_bit, which must fail"
	@if tclsh tb/reference/compare.tcl $(REFERENCE_RUNS) ihp=$(REFERENCE_BUILD)/ihp sky130=$(REFERENCE_CASE) \
	    > $(REFERENCE_CASE)/compare.txt; then \
	  echo "reference: the comparison passed a log with a flipped bit"; exit 1; \
	fi
	@grep -A1 '^workload_1 .*DIFFERENT' $(REFERENCE_CASE)/compare.txt
	@grep -q 'sky130 differs from ihp at beat 27 in bit 0 ' $(REFERENCE_CASE)/compare.txt \
	  || { echo "reference: the comparison failed, but not at beat 27, bit 0"; exit 1; }
	@echo "reference: the comparison failed on the bad case as it must"
