# Scan flush and reset simulations of the layout netlists

POPPY ?= poppy
NETSIM_BUILD ?= build/netsim
NETSIM_THREADS ?= 2
NETSIM_CHANNEL_NETLIST ?= build/pnr/ibe_channel/$(CHANNEL_LAST).v
NETSIM_TOP_NETLIST ?= build/pnr/ibe_top/$(TOP_LAST).v
NETSIM_CHANNEL_CHAINS ?= build/pnr/ibe_channel/3_scan.log
NETSIM_TOP_CHAINS ?= build/pnr/ibe_top/scan_chains.txt

# Four states from X with the kit's zero-delay models. Their specify blocks are left out,
# because every delay and limit in them is zero.
NETSIM_SIM = $(POPPY) sim -f tb/netlist/models.f -nospecify --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS)

# Run one simulation: name, arguments, and the line that a pass prints. Only exit 0 with
# that line passes, so a run that never reaches its report fails.
define netsim_run
	@mkdir -p $(NETSIM_BUILD)
	@set -o pipefail; log=$(NETSIM_BUILD)/$(1).log; echo "netsim: $(1), log $$log"; \
	start=$$(date +%s%N); \
	$(NETSIM_SIM) $(2) 2>&1 | tee $$log | { grep -E '^(flush|reset):|rror' || true; }; status=$${PIPESTATUS[0]}; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
	if [ $$status -eq 0 ] && grep -q '$(3)' $$log; then \
	  echo "netsim: $(1) passed in $$seconds s"; \
	else \
	  echo "netsim: $(1) FAILED (exit $$status) in $$seconds s"; exit 1; \
	fi
endef

# Run one simulation that must fail with the given line
define netsim_run_bad
	@mkdir -p $(NETSIM_BUILD)/cases
	@set -o pipefail; log=$(NETSIM_BUILD)/cases/$(1).log; echo "netsim: bad case $(1), log $$log"; \
	start=$$(date +%s%N); \
	$(NETSIM_SIM) $(2) 2>&1 | tee $$log | { grep -E '^(flush|reset):|rror' || true; }; status=$${PIPESTATUS[0]}; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
	if [ $$status -ne 0 ] && grep -q '$(3)' $$log; then \
	  echo "netsim: bad case $(1) failed as it must, in $$seconds s"; \
	else \
	  echo "netsim: bad case $(1) was not caught (exit $$status) in $$seconds s"; exit 1; \
	fi
endef

# Chain lengths from the layout logs. A partition chain n is top chain 4p + n in partition p.
NETSIM_CHANNEL_LENGTHS = $(NETSIM_BUILD)/channel_lengths.f
NETSIM_TOP_LENGTHS = $(NETSIM_BUILD)/top_lengths.f

.PHONY: scan-flush scan-flush-channel scan-flush-top netsim-lengths
.PHONY: reset-x reset-x-channel reset-x-top netsim-check-cases

netsim-lengths:
	@mkdir -p $(NETSIM_BUILD)
	@awk '$$1 == "scan:" && $$2 == "chain" { print "+length" $$3 "=" $$6 }' $(NETSIM_CHANNEL_CHAINS) > $(NETSIM_CHANNEL_LENGTHS)
	@awk '$$1 == "scan:" && $$2 == "chain" { for (p = 0; p < 4; p++) print "+length" (4 * p + $$3) "=" $$6 }' \
	  $(NETSIM_CHANNEL_CHAINS) > $(NETSIM_TOP_LENGTHS)
	@awk '$$1 == "chain" && $$3 == "clock" { print "+length" $$2 "=" $$6 }' $(NETSIM_TOP_CHAINS) >> $(NETSIM_TOP_LENGTHS)
	@test $$(wc -l < $(NETSIM_CHANNEL_LENGTHS)) -eq 4 || { echo "netsim: $(NETSIM_CHANNEL_CHAINS) does not give 4 chains"; exit 1; }
	@test $$(wc -l < $(NETSIM_TOP_LENGTHS)) -eq 20 || { echo "netsim: $(NETSIM_TOP_CHAINS) does not give chains 16 to 19"; exit 1; }
	@echo "netsim: expected chain lengths" $$(sort -V $(NETSIM_TOP_LENGTHS) | sed "s/+length//")

# Scan flush of every chain at both levels
scan-flush: scan-flush-channel scan-flush-top

scan-flush-channel: netsim-lengths
	$(call netsim_run,channel_flush,$(NETSIM_CHANNEL_NETLIST) tb/netlist/ibe_channel_flush_tb.sv --top ibe_channel_flush_tb -f $(NETSIM_CHANNEL_LENGTHS),flush: PASS)

scan-flush-top: netsim-lengths
	$(call netsim_run,top_flush,$(NETSIM_CHANNEL_NETLIST) $(NETSIM_TOP_NETLIST) tb/netlist/ibe_top_flush_tb.sv --top ibe_top_flush_tb -f $(NETSIM_TOP_LENGTHS),flush: PASS)

# Control outputs after the minimum reset, at both levels
reset-x: reset-x-channel reset-x-top

reset-x-channel:
	$(call netsim_run,channel_reset,$(NETSIM_CHANNEL_NETLIST) tb/netlist/ibe_channel_reset_tb.sv --top ibe_channel_reset_tb,reset: PASS)

reset-x-top:
	$(call netsim_run,top_reset,$(NETSIM_CHANNEL_NETLIST) $(NETSIM_TOP_NETLIST) tb/netlist/ibe_top_reset_tb.sv --top ibe_top_reset_tb,reset: PASS)

# Both checks must fail on the bad inputs of tests/cases
NETSIM_BROKEN_NETLIST = $(NETSIM_BUILD)/cases/channel_chain_broken.v

netsim-check-cases: netsim-lengths
	@mkdir -p $(NETSIM_BUILD)/cases
	@sed -f tests/cases/netsim_chain_broken.sed $(NETSIM_CHANNEL_NETLIST) > $(NETSIM_BROKEN_NETLIST)
	@! cmp -s $(NETSIM_CHANNEL_NETLIST) $(NETSIM_BROKEN_NETLIST) || { echo "netsim: netsim_chain_broken.sed changed nothing"; exit 1; }
	$(call netsim_run_bad,chain_broken,$(NETSIM_BROKEN_NETLIST) tb/netlist/ibe_channel_flush_tb.sv --top ibe_channel_flush_tb -f $(NETSIM_CHANNEL_LENGTHS),flush: FAIL)
	$(call netsim_run_bad,no_reset,$(NETSIM_CHANNEL_NETLIST) tb/netlist/ibe_channel_reset_tb.sv --top ibe_channel_reset_tb -f tests/cases/netsim_no_reset.f,reset: FAIL)
