# Routed stage timing against sign-off, in OpenROAD as sign-off times

CORRELATION = build/correlation
CORRELATION_LIMIT = 0.010
CORRELATION_MODES = func shift bist
CORRELATION_CORNERS = slow fast
CORRELATION_STAGE_ibe_channel = $(CHANNEL_LAST)
CORRELATION_STAGE_ibe_top = $(TOP_LAST)
CORRELATION_RUN_ibe_channel ?= build/signoff/ibe_channel
CORRELATION_RUN_ibe_top ?= build/signoff/ibe_top

.PHONY: correlation correlation-channel correlation-top correlation-check-cases correlation-ci

correlation: correlation-channel correlation-top

correlation-channel: $(CHANNEL_PNR)/$(CHANNEL_LAST).timing.txt
	$(call correlate,ibe_channel)

correlation-top: $(TOP_PNR)/$(TOP_LAST).timing.txt
	$(call correlate,ibe_top)

# One session for each mode and corner, then the comparison with the level's sign-off run
# $(1): level
define correlate
	@mkdir -p $(CORRELATION)/$(1)
	@for mode in $(CORRELATION_MODES); do \
	  for corner in $(CORRELATION_CORNERS); do \
	    echo "correlation: $(1) $$mode $$corner"; \
	    env $(ENV_$(1)) IBE_MODE=$$mode STAGE=$(CORRELATION_STAGE_$(1)) CORNER=$$corner \
	      FIGURES=$(CORRELATION)/$(1)/$${mode}_$$corner.txt \
	      $(PNR_TIMING) -log $(CORRELATION)/$(1)/$${mode}_$$corner.log flow/correlation.tcl > /dev/null \
	      || { tail -5 $(CORRELATION)/$(1)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 flow/correlation.py --level $(1) --flow $(CORRELATION)/$(1) --signoff $(CORRELATION_RUN_$(1)) \
	  --limit $(CORRELATION_LIMIT) | tee $(CORRELATION)/$(1)/summary.txt; exit $${PIPESTATUS[0]}
endef

# The comparison must fail on figures of which one endpoint is off
CORRELATION_CASE = $(CORRELATION)/cases/endpoint_off
correlation-check-cases:
	@rm -rf $(CORRELATION_CASE) && mkdir -p $(CORRELATION_CASE)
	@for file in $(CORRELATION)/ibe_channel/*_*.txt; do ln -s $(abspath $$file) $(CORRELATION_CASE)/; done
	@rm $(CORRELATION_CASE)/func_slow.txt
	sed -f tests/cases/correlation_endpoint_off.sed $(CORRELATION)/ibe_channel/func_slow.txt > $(CORRELATION_CASE)/func_slow.txt
	@! cmp -s $(CORRELATION)/ibe_channel/func_slow.txt $(CORRELATION_CASE)/func_slow.txt \
	  || { echo "correlation check cases: correlation_endpoint_off.sed changed nothing"; exit 1; }
	@if python3 flow/correlation.py --level case --flow $(CORRELATION_CASE) --signoff $(CORRELATION_RUN_ibe_channel) \
	    --limit $(CORRELATION_LIMIT) > $(CORRELATION_CASE)/summary.txt; then \
	  echo "correlation check cases: the comparison passed a bad input"; exit 1; fi
	grep -m3 '^FAIL' $(CORRELATION_CASE)/summary.txt
	@echo "correlation check cases: the comparison failed on the bad input as it must"

# CI's share: the partition against a sign-off run of its slack alone, then the bad case
correlation-ci: $(CHANNEL_PNR)/$(CHANNEL_LAST).timing.txt
	signoff run signoff/ibe_channel.toml --only slack --out build/signoff/ibe_channel.slack
	$(MAKE) correlation-channel correlation-check-cases CORRELATION_RUN_ibe_channel=build/signoff/ibe_channel.slack
