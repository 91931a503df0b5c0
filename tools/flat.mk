# Timing across the levels with laypnr

FLAT_THREADS := 4
FLAT_PNR = laypnr -threads $(FLAT_THREADS) -no_splash -exit

# Sign-off runs whose layout and parasitics are timed
FLAT_CHANNEL_RUN ?= build/signoff/ibe_channel
FLAT_TOP_RUN ?= build/signoff/ibe_top

# Folder of the cell Liberty files: the kit's, which the flow and sign-off read. Another folder
# times a layout on another revision.
FLAT_CELL_LIBRARY_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

FLAT = build/flat
FLAT_MODES = func shift bist
FLAT_CORNERS = slow fast
FLAT_MODELS = netlist views
FLAT_SECTIONS = inputs design setup hold pins clocks
FLAT_GROUPS = spine into out_of inside io_in io_out

# Boundary paths whose flat and view slack differ by more than this are listed, in ns
FLAT_AGREEMENT = 0.020

# Largest offset of a partition's mean register clock arrival from the spine's, in ns, and the
# largest difference from the routed top's own clock balance figure
FLAT_BALANCE_LIMIT = 0.100
FLAT_STAGE_AGREEMENT = 0.020
FLAT_STAGE_BALANCE ?= build/pnr/ibe_top/8_antenna.clock_balance

.PHONY: flat-timing flat-check-cases

# One session for each partition model, mode and corner, one at a time. The partition is either
# its routed netlist with its own parasitics on each copy, or its Liberty view.
# $(1): figures folder, $(2): extra SDC, $(3) to $(5): models, modes and corners if not all
define flat_sessions
	@mkdir -p $(1)
	@for model in $(or $(3),$(FLAT_MODELS)); do \
	  for mode in $(or $(4),$(FLAT_MODES)); do \
	    for corner in $(or $(5),$(FLAT_CORNERS)); do \
	      name=$${model}_$${mode}_$${corner}; \
	      echo "flat timing: $$model $$mode $$corner"; \
	      start=$$(date +%s); \
	      env CHANNEL_RUN=$(FLAT_CHANNEL_RUN) TOP_RUN=$(FLAT_TOP_RUN) PARTITION=$$model IBE_KIT=ihp \
	        IBE_MODE=$$mode CORNER=$$corner FIGURES=$(1)/$$name.txt EXTRA_SDC=$(2) CELL_LIBRARY_DIR=$(FLAT_CELL_LIBRARY_DIR) \
	        $(FLAT_PNR) -log $(1)/$$name.log flow/flat_timing.tcl > /dev/null 2>&1 \
	        || { grep -m3 -i 'error' $(1)/$$name.log; echo "flat timing: $$name failed, see $(1)/$$name.log"; exit 1; }; \
	      echo "flat timing: $$name took $$(( $$(date +%s) - start )) s"; \
	    done; \
	  done; \
	done
endef

# Shell functions that read one figure: figure FILE SECTION KEY, and group_slack FILE CHECK GROUP
FLAT_FIGURE = figure() { awk -v section=$$2 -v key=$$3 \
  '$$1 == "section" { inside = $$2 == section } inside && $$1 == key { print $$2; exit }' $$1 2>/dev/null; }; \
  group_slack() { awk -v section=$$2 -v group=$$3 \
  '$$1 == "section" { inside = $$2 == section } inside && $$1 == "group" && $$2 == group { print $$3; exit }' $$1 2>/dev/null; }

# Summary of one figures folder, and the gate: every file complete, every figure a number, no
# loaded net without parasitics, and no negative flat slack
# $(1): figures folder
define flat_summary
	@$(FLAT_FIGURE); faults=(); \
	fault() { faults+=("$$*"); }; \
	number() { [[ "$$1" =~ ^-?[0-9]+(\.[0-9]+)?$$ ]]; }; \
	echo "Flat timing against the partition views (ns)"; echo; \
	printf "%-6s %-5s %-6s %9s %9s %5s %9s %9s %5s\n" mode corner check "flat WNS" "flat TNS" fail "view WNS" "view TNS" fail; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  for model in $(FLAT_MODELS); do \
	    file=$(1)/$${model}_$${mode}_$${corner}.txt; \
	    if [ ! -f $$file ]; then fault "$$file: missing"; continue; fi; \
	    grep -qx done $$file || fault "$$file: ends early"; \
	    for section in $(FLAT_SECTIONS); do \
	      grep -qx "section $$section" $$file && grep -qx "end $$section" $$file || fault "$$file: no section $$section"; \
	    done; \
	    unannotated=$$(figure $$file design unannotated); \
	    number "$$unannotated" || fault "$$file: unparsed annotation"; \
	    [ "$${unannotated:-0}" = 0 ] || fault "$$file: $$unannotated loaded nets without parasitics"; \
	    for clock in sample_clk link_clk; do \
	      grep -q "^latency $$clock die all " $$file || fault "$$file: no latency of $$clock"; \
	    done; \
	    awk '$$1 == "latency" { for (field = 5; field <= 11; field++) if ($$field !~ /^-?[0-9]+(\.[0-9]+)?$$/) bad++ } \
	      $$1 == "entry" && $$3 !~ /^-?[0-9]+(\.[0-9]+)?$$/ { bad++ } END { exit bad > 0 }' $$file \
	      || fault "$$file: unparsed clock latency"; \
	  done; \
	  for check in setup hold; do \
	    row=""; \
	    for model in $(FLAT_MODELS); do \
	      file=$(1)/$${model}_$${mode}_$${corner}.txt; \
	      for key in wns tns failing; do \
	        value=$$([ -f $$file ] && figure $$file $$check $$key); \
	        number "$$value" || { fault "$$file: unparsed $$check $$key"; value=-; }; \
	        row="$$row $$value"; \
	      done; \
	    done; \
	    printf "%-6s %-5s %-6s %9s %9s %5s %9s %9s %5s\n" $$mode $$corner $$check $$row; \
	    flat=$$(echo $$row | cut -d' ' -f1); \
	    if number "$$flat" && awk -v slack=$$flat 'BEGIN { exit !(slack < 0) }'; then \
	      fault "$$mode $$corner: flat $$check slack $$flat"; \
	    fi; \
	  done; \
	done; done; \
	echo; echo "Worst slack by path group, flat and view (ns)"; echo; \
	printf "%-6s %-5s %-6s" mode corner check; \
	for group in $(FLAT_GROUPS); do printf " %17s" $$group; done; echo; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do for check in setup hold; do \
	  printf "%-6s %-5s %-6s" $$mode $$corner $$check; \
	  for group in $(FLAT_GROUPS); do \
	    flat=$$(group_slack $(1)/netlist_$${mode}_$${corner}.txt $$check $$group); \
	    view=$$(group_slack $(1)/views_$${mode}_$${corner}.txt $$check $$group); \
	    printf " %8s/%-8s" "$${flat:--}" "$${view:--}"; \
	  done; echo; \
	done; done; done; \
	echo; echo "Partition pins whose flat and view slack differ by more than $(FLAT_AGREEMENT) ns (clock pins left out)"; echo; \
	printf "%-6s %-5s %-6s %5s %8s  %s\n" mode corner check pins worst "worst pin: flat, view"; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  flat=$(1)/netlist_$${mode}_$${corner}.txt; view=$(1)/views_$${mode}_$${corner}.txt; \
	  [ -f $$flat ] && [ -f $$view ] || continue; \
	  join <(grep '^pin ' $$flat | grep -v '/sample_clk ' | cut -d' ' -f2,4,5 | sort) \
	       <(grep '^pin ' $$view | cut -d' ' -f2,4,5 | sort) > $(1)/pins_$${mode}_$${corner}.txt; \
	  for check in setup hold; do \
	    awk -v mode=$$mode -v corner=$$corner -v check=$$check -v limit=$(FLAT_AGREEMENT) \
	      '{ flat = check == "setup" ? $$2 : $$3; view = check == "setup" ? $$4 : $$5; \
	         if (flat == "-" || view == "-") next; gap = flat - view; if (gap < 0) gap = -gap; \
	         if (gap > limit) { count++; if (gap > worst) { worst = gap; name = $$1 ": " flat ", " view } } } \
	       END { printf "%-6s %-5s %-6s %5d %8.3f  %s\n", mode, corner, check, count, worst, name }' \
	      $(1)/pins_$${mode}_$${corner}.txt; \
	  done; \
	done; done; \
	echo; echo "Clock latency at the sinks, flat, func mode (ns, midway between early and late)"; echo; \
	printf "%-5s %-10s %-10s %-9s %6s %7s %7s %7s %7s\n" corner clock level sinks count min mean max skew; \
	for corner in $(FLAT_CORNERS); do \
	  grep '^latency ' $(1)/netlist_func_$${corner}.txt | \
	    awk -v corner=$$corner '{ printf "%-5s %-10s %-10s %-9s %6d %7.3f %7.3f %7.3f %7.3f\n", corner, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9 }'; \
	done; \
	echo; echo "Clock entry and insertion of each partition, flat, func mode (ns)"; echo; \
	printf "%-5s %-10s %7s %9s %9s\n" corner partition pin registers insertion; \
	for corner in $(FLAT_CORNERS); do \
	  awk -v corner=$$corner '$$1 == "latency" && $$2 == "sample_clk" && $$4 == "register" { mean[$$3] = $$7 } \
	    $$1 == "entry" { entry[$$2] = $$3 } \
	    END { for (level in entry) printf "%-5s %-10s %7.3f %9.3f %9.3f\n", corner, level, entry[level], mean[level], \
	      mean[level] - entry[level] }' $(1)/netlist_func_$${corner}.txt | sort; \
	done; \
	echo; echo "Clock balance: each partition's registers against the spine's, flat, func mode (ns, limit $(FLAT_BALANCE_LIMIT))"; echo; \
	printf "%-5s %-10s %9s %9s %9s  %s\n" corner partition registers spine offset status; \
	for corner in $(FLAT_CORNERS); do \
	  file=$(1)/netlist_func_$${corner}.txt; \
	  [ -f $$file ] || continue; \
	  balance=$$(awk -v corner=$$corner -v limit=$(FLAT_BALANCE_LIMIT) \
	    '$$1 == "latency" && $$2 == "sample_clk" && $$4 == "register" { mean[$$3] = $$7 } \
	    END { if (!("spine" in mean)) { print "nospine"; exit } \
	      for (level in mean) if (level ~ /^u_channel/) { offset = mean[level] - mean["spine"]; \
	        status = (offset > limit || -offset > limit) ? "FAIL" : "ok"; \
	        printf "%-5s %-10s %9.3f %9.3f %+9.3f  %s\n", corner, level, mean[level], mean["spine"], offset, status; found++ } \
	      if (!found) print "nopartition" }' $$file | sort); \
	  case "$$balance" in *nospine*|*nopartition*) fault "$$file: no spine or partition register latency";; esac; \
	  echo "$$balance"; \
	  echo "$$balance" | grep -q ' FAIL$$' && fault "$$corner: a partition's registers are off the spine's by more than $(FLAT_BALANCE_LIMIT) ns"; \
	  stage=$(FLAT_STAGE_BALANCE)_$$corner.txt; \
	  if [ ! -f $$stage ]; then fault "$$stage: missing"; continue; fi; \
	  agreement=$$(echo "$$balance" | awk -v limit=$(FLAT_STAGE_AGREEMENT) 'NR == FNR { if ($$1 ~ /^u_channel/) stage[$$1] = $$6; next } \
	    { gap = $$5 - stage[$$2]; status = (gap > limit || -gap > limit || !($$2 in stage)) ? "FAIL" : "ok"; \
	      printf "%-5s %-10s flat %+7.3f  layout stage %+7.3f  difference %+7.3f  %s\n", $$1, $$2, $$5, stage[$$2], gap, status }' $$stage -); \
	  echo "$$agreement"; \
	  echo "$$agreement" | grep -q ' FAIL$$' && fault "$$corner: flat and the layout stage's clock balance differ by more than $(FLAT_STAGE_AGREEMENT) ns"; \
	done; \
	echo; echo "Failing flat paths (ns)"; echo; \
	for file in $(1)/netlist_*_*.txt; do \
	  grep '^path -' $$file | sed "s|^path|$$(basename $$file .txt)|"; \
	done | head -40 | grep . || echo none; \
	echo; echo "Inputs of the func slow sessions"; echo; \
	grep -h '^input ' $(1)/netlist_func_slow.txt $(1)/views_func_slow.txt 2>/dev/null | cut -d' ' -f2- | sort -u; \
	echo; echo "Run time per session (s)"; echo; \
	for file in $(1)/*_*_*.txt; do case $$file in */pins_*) continue;; esac; \
	  printf "%-24s %8s\n" $$(basename $$file .txt) "$$(grep '^seconds' $$file | cut -d' ' -f2)"; done; \
	echo; \
	for text in "$${faults[@]}"; do echo "FAIL  $$text"; done; \
	if [ $${#faults[@]} -gt 0 ]; then echo "FLAT TIMING FAIL ($${#faults[@]} faults)"; exit 1; fi; \
	echo "FLAT TIMING PASS"
endef

FLAT_SCRIPTS = flow/flat_timing.tcl flow/clock_skew.tcl flow/settings.tcl constraints/ibe_top.sdc tools/flat.mk

flat-timing: $(FLAT_SCRIPTS)
	@rm -f $(FLAT)/*.txt
	$(call flat_sessions,$(FLAT),)
	@set -o pipefail; $(MAKE) --no-print-directory flat-summary FLAT_FOLDER=$(FLAT) | tee $(FLAT)/summary.txt

.PHONY: flat-summary
flat-summary:
	$(call flat_summary,$(FLAT_FOLDER))

# The gate must fail on each bad input: a sample clock tightened past the layout, a top run
# without parasitics, and a partition whose registers are clocked early
FLAT_CASES = $(FLAT)/cases
flat-check-cases: $(FLAT_SCRIPTS) tests/cases/flat_sample_clock_tight.sdc tests/cases/flat_partition_clock_early.sed
	@rm -rf $(FLAT_CASES)
	$(call flat_sessions,$(FLAT_CASES)/tight,tests/cases/flat_sample_clock_tight.sdc,netlist,func,slow)
	@if $(MAKE) --no-print-directory flat-summary FLAT_FOLDER=$(FLAT_CASES)/tight FLAT_MODELS=netlist \
	    FLAT_MODES=func FLAT_CORNERS=slow > $(FLAT_CASES)/tight.log 2>&1; then \
	  echo "flat check cases: the gate passed a tightened clock"; exit 1; fi
	grep "FAIL  func slow: flat setup slack -[1-9]" $(FLAT_CASES)/tight.log
	@mkdir -p $(FLAT_CASES)/no_spef/layout
	ln -sf $(abspath $(FLAT_TOP_RUN))/layout/final.v $(FLAT_CASES)/no_spef/layout/final.v
	@if env CHANNEL_RUN=$(FLAT_CHANNEL_RUN) TOP_RUN=$(FLAT_CASES)/no_spef PARTITION=netlist IBE_KIT=ihp \
	    IBE_MODE=func CORNER=slow FIGURES=$(FLAT_CASES)/missing.txt \
	    $(FLAT_PNR) -log $(FLAT_CASES)/missing.log flow/flat_timing.tcl > /dev/null 2>&1; then \
	  echo "flat check cases: a session ran without the top's parasitics"; exit 1; fi
	grep "missing input .*no_spef/parasitics" $(FLAT_CASES)/missing.log
	@rm -rf $(FLAT_CASES)/early && mkdir -p $(FLAT_CASES)/early
	cp $(FLAT)/*_*_*.txt $(FLAT_CASES)/early/
	sed -f tests/cases/flat_partition_clock_early.sed $(FLAT)/netlist_func_slow.txt > $(FLAT_CASES)/early/netlist_func_slow.txt
	@! cmp -s $(FLAT)/netlist_func_slow.txt $(FLAT_CASES)/early/netlist_func_slow.txt \
	  || { echo "flat check cases: flat_partition_clock_early.sed changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory flat-summary FLAT_FOLDER=$(FLAT_CASES)/early > $(FLAT_CASES)/early.log 2>&1; then \
	  echo "flat check cases: the gate passed a partition clocked early"; exit 1; fi
	grep "FAIL  slow: a partition's registers are off the spine's" $(FLAT_CASES)/early.log
	@echo "flat check cases: the gate failed on every bad input"
