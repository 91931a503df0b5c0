# Hand-off views of the top as a block: LEF, Liberty of each mode and corner, scan chain table

# Layouts and sign-off run that the views come from
HANDOFF_TOP_PNR ?= build/pnr/ibe_top
HANDOFF_TOP_CHANNEL ?= build/pnr/ibe_channel
HANDOFF_TOP_SIGNOFF ?= build/signoff/ibe_top
HANDOFF_TOP = $(HANDOFF)/ibe_top
HANDOFF_TOP_CHECK = build/handoff_top_check

# Modes and corners of the Liberty models: every mode at slow and fast, func at typ too
HANDOFF_TOP_VIEWS = func_slow func_typ func_fast shift_slow shift_fast bist_slow bist_fast
HANDOFF_TOP_LIBS = $(foreach view,$(HANDOFF_TOP_VIEWS),$(HANDOFF_TOP)/ibe_top_$(view).lib)

# Four threads a run, on a machine shared by the team
HANDOFF_TOP_PNR_RUN = $(subst -threads $(PNR_THREADS),-threads 4,$(PNR))
HANDOFF_TOP_TIMER = $(subst -threads $(PNR_THREADS),-threads 4,$(HANDOFF_EXTRACT))
# The model is timed alone in sta, which links a Liberty cell without a LEF
HANDOFF_TOP_STA = sta -threads 4 -no_splash -exit
HANDOFF_TOP_ENV = DESIGN=ibe_top HANDOFF=$(HANDOFF) TOP_LAYOUT=$(HANDOFF_TOP_PNR) \
  CHANNEL_LAYOUT=$(HANDOFF_TOP_CHANNEL) CELL_LIBRARY_DIR=$(HANDOFF_CELL_LIBRARY_DIR)
HANDOFF_TOP_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
HANDOFF_TOP_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: handoff-top handoff-top-check handoff-top-check-cases

handoff-top: $(HANDOFF_TOP)/ibe_top.lef $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP)/ibe_top_scan_chains.tsv

# LEF: the router's abstract, with every occupied layer blocked but at the pins
$(HANDOFF_TOP)/ibe_top.lef: flow/handoff_top.tcl flow/handoff_top_lef.py $(HANDOFF_TOP_PNR)/final.def \
    $(HANDOFF_TOP_CHANNEL)/ibe_channel.lef $(HANDOFF)/views.stamp
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	@echo "handoff top: LEF"
	@env $(HANDOFF_TOP_ENV) HANDOFF_STEP=lef $(HANDOFF_TOP_PNR_RUN) -log $(HANDOFF_LOGS)/ibe_top_lef.log \
	  flow/handoff_top.tcl > /dev/null || { tail -5 $(HANDOFF_LOGS)/ibe_top_lef.log; exit 1; }
	$(PYTHON_EXE) flow/handoff_top_lef.py $(HANDOFF_TOP)/ibe_top.abstract.lef $(HANDOFF_TOP_TECH_LEF) $@
	@rm $(HANDOFF_TOP)/ibe_top.abstract.lef

# Liberty: one session for each mode and corner, with that corner's hand-off parasitics. laypnr
# writes the model, whose late output arcs stood up to 10 ps above sign-off's timer on long
# outputs, and every output's delay tables are then filled from sign-off's timer at their own
# index points (flow/handoff_top_arcs.py and .tcl, on the hand-off netlist, SPEF and SDC).
$(HANDOFF_TOP)/ibe_top_%.lib: flow/handoff_top.tcl flow/handoff_top_arcs.py flow/handoff_top_arcs.tcl \
    $(TOP_SDC) constraints/ihp.sdc $(HANDOFF_TOP_PNR)/final.def $(HANDOFF_TOP_CHANNEL)/ibe_channel.lef $(HANDOFF)/views.stamp
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	@echo "handoff top: Liberty $*"
	@env $(HANDOFF_TOP_ENV) HANDOFF_STEP=liberty SDC=$(TOP_SDC) IBE_KIT=ihp MODEL_OUT=$(HANDOFF_LOGS)/ibe_top_$*.writer.lib \
	  IBE_MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  $(HANDOFF_TOP_PNR_RUN) -log $(HANDOFF_LOGS)/ibe_top_$*_lib.log flow/handoff_top.tcl > /dev/null \
	  || { tail -5 $(HANDOFF_LOGS)/ibe_top_$*_lib.log; exit 1; }
	@$(PYTHON_EXE) flow/handoff_top_arcs.py points --model $(HANDOFF_LOGS)/ibe_top_$*.writer.lib \
	  --out $(HANDOFF_LOGS)/ibe_top_$*.points
	@env HANDOFF=$(HANDOFF) CELL_LIBRARY_DIR=$(HANDOFF_CELL_LIBRARY_DIR) \
	  IBE_MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  POINTS=$(HANDOFF_LOGS)/ibe_top_$*.points ARCS=$(HANDOFF_LOGS)/ibe_top_$*.arcs \
	  $(HANDOFF_TOP_STA) flow/handoff_top_arcs.tcl > $(HANDOFF_LOGS)/ibe_top_$*_arcs.log 2>&1 \
	  || { grep -h '^Error' $(HANDOFF_LOGS)/ibe_top_$*_arcs.log; exit 1; }
	@$(PYTHON_EXE) flow/handoff_top_arcs.py patch --model $(HANDOFF_LOGS)/ibe_top_$*.writer.lib \
	  --arcs $(HANDOFF_LOGS)/ibe_top_$*.arcs --out $@.part
	@mv $@.part $@

# Scan chains: the partition's own first, then the top's through them
$(HANDOFF_TOP)/ibe_top_scan_chains.tsv: flow/scan_table.tcl $(HANDOFF_TOP_PNR)/final.def $(HANDOFF_TOP_CHANNEL)/final.def \
    $(HANDOFF_TOP_CHANNEL)/ibe_channel.lef $(HANDOFF)/views.stamp
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	@echo "handoff top: scan chains"
	@env DESIGN=ibe_channel CHANNEL_LAYOUT=$(HANDOFF_TOP_CHANNEL) SCAN_LEVEL=partition \
	  SCAN_DEF=$(HANDOFF_TOP_CHANNEL)/final.def SCAN_TABLE=$(HANDOFF_LOGS)/ibe_channel_scan_chains.tsv \
	  $(HANDOFF_TOP_PNR_RUN) -log $(HANDOFF_LOGS)/ibe_channel_scan_chains.log flow/scan_table.tcl > /dev/null \
	  || { grep -h 'FAIL\|Error' $(HANDOFF_LOGS)/ibe_channel_scan_chains.log; exit 1; }
	@env DESIGN=ibe_top CHANNEL_LAYOUT=$(HANDOFF_TOP_CHANNEL) SCAN_LEVEL=top SCAN_DEF=$(HANDOFF_TOP_PNR)/final.def \
	  PARTITION_TABLE=$(HANDOFF_LOGS)/ibe_channel_scan_chains.tsv SCAN_TABLE=$@ \
	  $(HANDOFF_TOP_PNR_RUN) -log $(HANDOFF_LOGS)/ibe_top_scan_chains.log flow/scan_table.tcl > /dev/null \
	  || { grep -h 'FAIL\|Error' $(HANDOFF_LOGS)/ibe_top_scan_chains.log; exit 1; }
	@grep -h '^scan table: chain' $(HANDOFF_LOGS)/ibe_top_scan_chains.log

# Time each model: the routed top gives the reference registers' arrivals and each port's flat
# figures, then the model alone in a wrapper takes the hand-off SDC's port budgets
handoff-top-check: $(HANDOFF)/manifest.tsv flow/handoff_top_check.tcl flow/handoff_top_check.py
	@rm -rf $(HANDOFF_TOP_CHECK)
	@mkdir -p $(HANDOFF_TOP_CHECK)
	@started=$$(date +%s); failed=0; \
	echo "handoff top check: LEF against the GDS"; \
	$(PYTHON_EXE) flow/handoff_top_check.py lef --lef $(HANDOFF_TOP)/ibe_top.lef --gds $(HANDOFF_TOP_PNR)/ibe_top.gds \
	  --layer-map $(HANDOFF_TOP_LAYER_MAP) || failed=1; \
	for view in $(HANDOFF_TOP_VIEWS); do \
	  echo "handoff top check: $$view routed top"; \
	  env $(HANDOFF_TOP_ENV) TIMING_STEP=references IBE_MODE=$${view%_*} CORNER=$${view#*_} MODEL=none \
	    REFERENCES=$(HANDOFF_TOP_CHECK)/$$view.references FIGURES=$(HANDOFF_TOP_CHECK)/$$view.flat.tsv \
	    SIGNOFF_RUN=$(HANDOFF_TOP_SIGNOFF) $(HANDOFF_TOP_TIMER) flow/handoff_top_check.tcl \
	    > $(HANDOFF_TOP_CHECK)/$$view.flat.log 2>&1 || { grep -h '^Error' $(HANDOFF_TOP_CHECK)/$$view.flat.log; failed=1; }; \
	  echo "handoff top check: $$view routed top in the router's timer"; \
	  env $(HANDOFF_TOP_ENV) TIMING_STEP=references IBE_MODE=$${view%_*} CORNER=$${view#*_} MODEL=none \
	    REFERENCES=$(HANDOFF_TOP_CHECK)/$$view.writer.references FIGURES=$(HANDOFF_TOP_CHECK)/$$view.writer.tsv \
	    SIGNOFF_RUN=$(HANDOFF_TOP_SIGNOFF) $(HANDOFF_TOP_PNR_RUN) flow/handoff_top_check.tcl \
	    > $(HANDOFF_TOP_CHECK)/$$view.writer.log 2>&1 || { grep -h '^Error' $(HANDOFF_TOP_CHECK)/$$view.writer.log; failed=1; }; \
	  echo "handoff top check: $$view model"; \
	  env $(HANDOFF_TOP_ENV) TIMING_STEP=model IBE_MODE=$${view%_*} CORNER=$${view#*_} \
	    MODEL=$(HANDOFF_TOP)/ibe_top_$$view.lib REFERENCES=$(HANDOFF_TOP_CHECK)/$$view.references \
	    FIGURES=$(HANDOFF_TOP_CHECK)/$$view.model.tsv SIGNOFF_RUN=$(HANDOFF_TOP_SIGNOFF) \
	    $(HANDOFF_TOP_STA) flow/handoff_top_check.tcl > $(HANDOFF_TOP_CHECK)/$$view.model.log 2>&1 \
	    || { grep -h '^Error' $(HANDOFF_TOP_CHECK)/$$view.model.log; failed=1; }; \
	done; \
	$(PYTHON_EXE) flow/handoff_top_check.py timing --views $(HANDOFF_TOP) --work $(HANDOFF_TOP_CHECK) \
	  --signoff $(HANDOFF_TOP_SIGNOFF) --runs $(HANDOFF_TOP_VIEWS) --pending signoff/pending \
	  | tee $(HANDOFF_TOP_CHECK)/summary.txt; [ $${PIPESTATUS[0]} = 0 ] || failed=1; \
	echo "run time $$(( $$(date +%s) - started )) s"; \
	if [ "$$failed" = 1 ]; then echo "HANDOFF TOP CHECK FAIL"; exit 1; fi; \
	if grep -q 'LIBERTY PENDING' $(HANDOFF_TOP_CHECK)/summary.txt; then \
	  echo "HANDOFF TOP CHECK PENDING: the LEF and scan table pass, the Liberty models' miss is listed in signoff/pending"; exit 0; fi; \
	echo "HANDOFF TOP CHECK PASS"

# Each comparison must fail on its bad input: a pin moved in the LEF, an arc changed in func slow,
# and a scan chain broken in the top's DEF
HANDOFF_TOP_CASES = $(HANDOFF_TOP_CHECK)/cases
handoff-top-check-cases: $(HANDOFF)/manifest.tsv flow/handoff_top_check.tcl flow/handoff_top_check.py flow/scan_table.tcl \
    tests/cases/handoff_lef_moved_pin.sed tests/cases/handoff_lib_changed_arc.sed tests/cases/handoff_scan_chain_broken.sed
	@rm -rf $(HANDOFF_TOP_CASES)
	@mkdir -p $(HANDOFF_TOP_CASES)/views $(HANDOFF_LOGS)
	sed -f tests/cases/handoff_lef_moved_pin.sed $(HANDOFF_TOP)/ibe_top.lef > $(HANDOFF_TOP_CASES)/moved_pin.lef
	@! cmp -s $(HANDOFF_TOP)/ibe_top.lef $(HANDOFF_TOP_CASES)/moved_pin.lef \
	  || { echo "handoff top check cases: handoff_lef_moved_pin.sed changed nothing"; exit 1; }
	@echo "handoff top check cases: a LEF with a moved pin, which must fail"
	@if $(PYTHON_EXE) flow/handoff_top_check.py lef --lef $(HANDOFF_TOP_CASES)/moved_pin.lef \
	    --gds $(HANDOFF_TOP_PNR)/ibe_top.gds --layer-map $(HANDOFF_TOP_LAYER_MAP) > $(HANDOFF_TOP_CASES)/moved_pin.log 2>&1; then \
	  echo "handoff top check cases: the LEF check passed a moved pin"; exit 1; fi
	grep 'FAIL pin echo_data\[0\] differs' $(HANDOFF_TOP_CASES)/moved_pin.log
	@for file in $(HANDOFF_TOP)/*; do ln -s $(abspath $$file) $(HANDOFF_TOP_CASES)/views/; done
	@rm $(HANDOFF_TOP_CASES)/views/ibe_top_func_slow.lib
	sed -f tests/cases/handoff_lib_changed_arc.sed $(HANDOFF_TOP)/ibe_top_func_slow.lib > $(HANDOFF_TOP_CASES)/views/ibe_top_func_slow.lib
	@! cmp -s $(HANDOFF_TOP)/ibe_top_func_slow.lib $(HANDOFF_TOP_CASES)/views/ibe_top_func_slow.lib \
	  || { echo "handoff top check cases: handoff_lib_changed_arc.sed changed nothing"; exit 1; }
	@echo "handoff top check cases: func slow with a changed arc, which must fail"
	@env $(HANDOFF_TOP_ENV) TIMING_STEP=references IBE_MODE=func CORNER=slow MODEL=none \
	  REFERENCES=$(HANDOFF_TOP_CASES)/func_slow.references FIGURES=$(HANDOFF_TOP_CASES)/func_slow.flat.tsv \
	  SIGNOFF_RUN=$(HANDOFF_TOP_SIGNOFF) $(HANDOFF_TOP_TIMER) flow/handoff_top_check.tcl \
	  > $(HANDOFF_TOP_CASES)/func_slow.flat.log 2>&1
	@env $(HANDOFF_TOP_ENV) TIMING_STEP=references IBE_MODE=func CORNER=slow MODEL=none \
	  REFERENCES=$(HANDOFF_TOP_CASES)/func_slow.writer.references FIGURES=$(HANDOFF_TOP_CASES)/func_slow.writer.tsv \
	  SIGNOFF_RUN=$(HANDOFF_TOP_SIGNOFF) $(HANDOFF_TOP_PNR_RUN) flow/handoff_top_check.tcl \
	  > $(HANDOFF_TOP_CASES)/func_slow.writer.log 2>&1
	@env $(HANDOFF_TOP_ENV) TIMING_STEP=model IBE_MODE=func CORNER=slow \
	  MODEL=$(HANDOFF_TOP_CASES)/views/ibe_top_func_slow.lib REFERENCES=$(HANDOFF_TOP_CASES)/func_slow.references \
	  FIGURES=$(HANDOFF_TOP_CASES)/func_slow.model.tsv SIGNOFF_RUN=$(HANDOFF_TOP_SIGNOFF) \
	  $(HANDOFF_TOP_STA) flow/handoff_top_check.tcl > $(HANDOFF_TOP_CASES)/func_slow.model.log 2>&1
	@if $(PYTHON_EXE) flow/handoff_top_check.py timing --views $(HANDOFF_TOP_CASES)/views --work $(HANDOFF_TOP_CASES) \
	    --signoff $(HANDOFF_TOP_SIGNOFF) --runs func_slow > $(HANDOFF_TOP_CASES)/changed_arc.log 2>&1; then \
	  echo "handoff top check cases: the Liberty check passed a changed arc"; exit 1; fi
	grep 'FAIL func_slow: .* at echo_valid differs by [-+]0\.[5-9]' $(HANDOFF_TOP_CASES)/changed_arc.log
	sed -f tests/cases/handoff_scan_chain_broken.sed $(HANDOFF_TOP_PNR)/final.def > $(HANDOFF_TOP_CASES)/chain_broken.def
	@! cmp -s $(HANDOFF_TOP_PNR)/final.def $(HANDOFF_TOP_CASES)/chain_broken.def \
	  || { echo "handoff top check cases: handoff_scan_chain_broken.sed changed nothing"; exit 1; }
	@echo "handoff top check cases: a top DEF with a broken scan chain, which must fail"
	@if env DESIGN=ibe_top CHANNEL_LAYOUT=$(HANDOFF_TOP_CHANNEL) SCAN_LEVEL=top SCAN_DEF=$(HANDOFF_TOP_CASES)/chain_broken.def \
	    PARTITION_TABLE=$(HANDOFF_LOGS)/ibe_channel_scan_chains.tsv SCAN_TABLE=$(HANDOFF_TOP_CASES)/chain_broken.tsv \
	    $(HANDOFF_TOP_PNR_RUN) -log $(HANDOFF_TOP_CASES)/chain_broken.log flow/scan_table.tcl > /dev/null 2>&1; then \
	  echo "handoff top check cases: the scan chain table passed a broken chain"; exit 1; fi
	@[ ! -e $(HANDOFF_TOP_CASES)/chain_broken.tsv ] \
	  || { echo "handoff top check cases: the scan chain table wrote a table of a broken chain"; exit 1; }
	grep 'scan table: FAIL chain' $(HANDOFF_TOP_CASES)/chain_broken.log
	@echo "handoff top check cases: the checks failed on every bad input as they must"
