# Equivalence of the layout netlists with the RTL

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
EQUIV = build/equiv
EQUIV_THREADS = 3
EQUIV_WALL_S = 1200
EQUIV_RSS_GB = 16

# One step at a time, also under make -j, to stay within three threads
EQUIV_LOCK = flock $(EQUIV)/run.lock

# Sources with the package first, and the slow views with the macros last
EQUIV_SOURCES = rtl/common/ibe_pkg.sv $(filter-out rtl/common/ibe_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/ihp/*.sv)))
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
EQUIV_LIBERTY = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Clocks and black boxes of each level
EQUIV_CLOCKS_channel = sample_clk
EQUIV_CLOCKS_top = sample_clk link_clk
EQUIV_BOXES_top = --blackbox ibe_channel

# Each level gets a function proof with the control rule off. A controls proof follows with the
# rule on and test_mode held at 0, taking crossings as best effort beside two clocks. At the top
# the rule stops at the scan links out of the synchronizer first stages, although scan_en is
# held at 0 (tools/logs/equiv_controls.txt). Its controls proof therefore runs on a copy in which
# every scan flop whose enable follows scan_en has its scan data tied to 0, and
# EQUIV_CONTROLS_top=on runs it on the netlist as it is.
EQUIV_CONTROLS_channel = on
EQUIV_CONTROLS_top = tied
EQUIV_CROSSINGS_channel = refused
EQUIV_CROSSINGS_top = best_effort

# The netlist of each level is found in its layout folder when the check runs, unless
# EQUIV_NETLIST_channel or EQUIV_NETLIST_top names one.
EQUIV_NETLIST_channel ?=
EQUIV_NETLIST_top ?=

EQUIV_LEVELS = equivalence-channel equivalence-top

.PHONY: equivalence $(EQUIV_LEVELS)

equivalence: $(EQUIV_LEVELS)
	@cat $(EQUIV)/ibe_channel/result.txt $(EQUIV)/ibe_top/result.txt

# Reference of each level, with the scan outputs left out
$(EQUIV)/ibe_channel/in/ref.v $(EQUIV)/ibe_top/in/ref.v: $(EQUIV)/ibe_%/in/ref.v: $(EQUIV_SOURCES) tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equivalence: reference of ibe_$*"
	@$(EQUIV_LOCK) $(GATESYN) ref --top ibe_$* $(addprefix --lib ,$(EQUIV_LIBERTY)) $(EQUIV_BOXES_$*) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(@D)/findings.txt -o $@ $(EQUIV_SOURCES) \
	  > $(EQUIV)/ibe_$*/ref.log 2>&1 || { tail -20 $(EQUIV)/ibe_$*/ref.log; exit 1; }

# Synthesis of each level again, as the flow runs it, with the stages that guide the proof
$(EQUIV)/ibe_channel/in/stages/hints.lec $(EQUIV)/ibe_top/in/stages/hints.lec: $(EQUIV)/ibe_%/in/stages/hints.lec: \
    tools/synth.tcl tools/equiv_synth.tcl constraints/ibe_%.sdc constraints/ihp.sdc $(EQUIV_SOURCES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "equivalence: synthesis of ibe_$* with its stages"
	@$(EQUIV_LOCK) $(GATESYN) tools/equiv_synth.tcl ihp $* out=$(EQUIV)/ibe_$*/synth stages=$(@D) \
	  > $(EQUIV)/ibe_$*/synth.log 2>&1 || { tail -20 $(EQUIV)/ibe_$*/synth.log; exit 1; }

# Check the latest layout stage of a level. A stage without a netlist of its own gets one
# written from its database. eqcheck refuses paths through the build link and inputs in
# its working folder, so it runs in the real folder with the inputs in in/.
$(EQUIV_LEVELS): equivalence-%: $(EQUIV)/ibe_%/in/ref.v $(EQUIV)/ibe_%/in/stages/hints.lec \
    tools/equiv_job.yaml tools/equiv_netlist.tcl tools/equiv_ports.tcl tools/equiv_scan_ties.tcl
	@set -o pipefail; exec 9> $(EQUIV)/run.lock; flock 9; \
	design=ibe_$*; layout=build/pnr/$$design; work=$(EQUIV)/$$design; \
	netlist="$(EQUIV_NETLIST_$*)"; stage=given; \
	if [ -z "$$netlist" ]; then \
	  stage=$$(ls $$layout 2>/dev/null | sed -n 's/^\([0-9][0-9]*_[A-Za-z0-9_]*\)\.\(odb\|v\)$$/\1/p' | sort -V -u | tail -1); \
	  if [ -z "$$stage" ]; then echo "equivalence: no layout stage in $$layout"; exit 1; fi; \
	  netlist=$$layout/$$stage.v; \
	  if [ ! -f $$netlist ] || [ $$netlist -ot $$layout/$$stage.odb ]; then \
	    netlist=$$work/$$stage.v; \
	    echo "equivalence: $$design netlist written from $$layout/$$stage.odb"; \
	    env ODB=$$layout/$$stage.odb NETLIST=$$netlist laypnr -threads $(EQUIV_THREADS) -no_splash -exit \
	      tools/equiv_netlist.tcl > $$work/netlist.log 2>&1 || { tail -20 $$work/netlist.log; exit 1; }; \
	  fi; \
	fi; \
	if [ ! -f $$netlist ]; then echo "equivalence: no netlist $$netlist"; exit 1; fi; \
	echo "equivalence: $$design stage $$stage, netlist $$netlist"; \
	if ! cmp -s $$work/synth/synth.v build/synth/ihp/$*/synth.v; then \
	  echo "equivalence: note that the sources now give a netlist other than build/synth/ihp/$*/synth.v, so the layout may be older than the RTL"; \
	fi; \
	tclsh tools/equiv_ports.tcl $$netlist $$work/in/net.v scan_out || exit 1; \
	liberty=$$(realpath -e $(EQUIV_LIBERTY) | sed "s/.*/'&'/" | paste -sd , - | sed 's/,/, /g') || exit 1; \
	clocks=$$(printf "'%s'\n" $(EQUIV_CLOCKS_$*) | paste -sd , - | sed 's/,/, /g'); \
	real=$$(realpath $$work); \
	rm -f $$work/result.txt; \
	prove() { \
	  job=$$1; \
	  sed -e "s|@DESIGN@|$$design|" -e "s|@LIBERTY@|$$liberty|" -e "s|@CLOCKS@|$$clocks|" \
	    -e "s|@CONSTANTS@|$$2|" -e "s|@CONTROL_RULE@|$$3|" -e "s|@CROSSINGS@|$$4|" -e "s|@JOB@|$$job|" \
	    -e "s|@NETLIST@|$$5|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@RSS_GB@|$(EQUIV_RSS_GB)|" \
	    tools/equiv_job.yaml > $$work/$$job.yaml; \
	  echo "equivalence: $$design $$job proof in $$real, at most $(EQUIV_WALL_S) s"; \
	  start=$$(date +%s); \
	  (cd $$real && $(EQCHECK) --config $$job.yaml > $$job.out 2>&1); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  case $$status in 0) result=equal ;; 1) result=different ;; 2) result=undecided ;; 3|4) result=refused ;; *) result=failed ;; esac; \
	  printf "equivalence: %-11s %-9s %-8s %-9s exit %d, %d s\n" $$design $$stage $$job $$result $$status $$seconds | tee -a $$work/result.txt; \
	  if [ $$status -ne 0 ]; then grep -h 'Verdict\|diagnosis' $$real/$$job.out | cut -c1-400; return 1; fi; \
	}; \
	prove function 'scan_en: 0' off refused in/net.v || exit 1; \
	if [ "$(EQUIV_CONTROLS_$*)" = on ]; then \
	  prove controls 'scan_en: 0, test_mode: 0' on $(EQUIV_CROSSINGS_$*) in/net.v || exit 1; \
	elif [ "$(EQUIV_CONTROLS_$*)" = tied ]; then \
	  tclsh tools/equiv_scan_ties.tcl $$work/in/net.v $$work/in/net_tied.v scan_en || exit 1; \
	  prove controls_tied 'scan_en: 0, test_mode: 0' on $(EQUIV_CROSSINGS_$*) in/net_tied.v || exit 1; \
	else \
	  printf "equivalence: %-11s %-9s %-8s %-9s EQUIV_CONTROLS_$* is off\n" $$design $$stage controls skipped | tee -a $$work/result.txt; \
	fi

# The ties must be refused where a scan flop's enable does not follow scan_en
EQUIV_TIES_CASE = $(EQUIV)/cases/scan_enable_moved

.PHONY: equivalence-check-cases

equivalence-check-cases: equivalence-top tests/cases/equiv_scan_enable_moved.sed
	@rm -rf $(EQUIV_TIES_CASE)
	@mkdir -p $(EQUIV_TIES_CASE)
	sed -f tests/cases/equiv_scan_enable_moved.sed $(EQUIV)/ibe_top/in/net.v > $(EQUIV_TIES_CASE)/net.v
	@! cmp -s $(EQUIV)/ibe_top/in/net.v $(EQUIV_TIES_CASE)/net.v \
	  || { echo "equivalence check cases: equiv_scan_enable_moved.sed changed nothing"; exit 1; }
	@echo "equivalence check cases: one scan flop's enable moved to test_mode, which the ties must refuse"
	@if tclsh tools/equiv_scan_ties.tcl $(EQUIV_TIES_CASE)/net.v $(EQUIV_TIES_CASE)/net_tied.v scan_en \
	    > $(EQUIV_TIES_CASE)/ties.log 2>&1; then \
	  echo "equivalence check cases: the ties passed a scan flop whose enable is not scan_en"; exit 1; fi
	grep 'do not follow' $(EQUIV_TIES_CASE)/ties.log
	@test ! -e $(EQUIV_TIES_CASE)/net_tied.v || { echo "equivalence check cases: a copy was written"; exit 1; }
	@echo "equivalence check cases: the ties were refused as they must be"
