# Layout of both levels with laypnr

PNR_THREADS := 6
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit

# Routed stages are extracted and timed in OpenROAD, as sign-off extracts and times them. On the
# same partition layout, laypnr's extraction read one net 0.16 ns slower than sign-off's, and its
# timer read the worst setup 13 ps lower than sign-off on sign-off's own SPEF.
PNR_TIMING = openroad -threads $(PNR_THREADS) -no_splash -exit

CHANNEL_NETLIST ?= build/synth/ihp/channel/synth.v
TOP_NETLIST ?= build/synth/ihp/top/synth.v
CHANNEL_SDC ?= constraints/ibe_channel.sdc
TOP_SDC ?= constraints/ibe_top.sdc

CHANNEL_PNR = build/pnr/ibe_channel
TOP_PNR = build/pnr/ibe_top
PNR_CORNERS = slow typ fast
PNR_COMMON = flow/settings.tcl flow/rc.tcl tools/pnr.mk constraints/ihp.sdc

# The flow reads the SDC in its own mode, with test_mode held at 0 and scan_en free.
CHANNEL_ENV = DESIGN=ibe_channel NETLIST=$(CHANNEL_NETLIST) SDC=$(CHANNEL_SDC) IBE_KIT=ihp IBE_MODE=flow
TOP_ENV = DESIGN=ibe_top NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) IBE_KIT=ihp IBE_MODE=flow

ENV_ibe_channel = $(CHANNEL_ENV)
ENV_ibe_top = $(TOP_ENV)

# The last stage that each level reaches, which CI gates, and the stage the abstract is taken from
CHANNEL_LAST ?= 8_antenna
TOP_LAST ?= 8_antenna
ABSTRACT_STAGE ?= $(CHANNEL_LAST)
PNR_ANTENNA = openroad -threads $(PNR_THREADS) -no_splash -exit

.PHONY: pnr pnr-channel pnr-top pnr-abstract pnr-check pnr-check-cases pnr-gate pnr-gds

pnr: pnr-channel pnr-top pnr-check pnr-check-cases pnr-gate

pnr-channel: $(CHANNEL_PNR)/final.def pnr-abstract $(CHANNEL_PNR)/4_place.png $(CHANNEL_PNR)/$(CHANNEL_LAST).png

pnr-top: $(TOP_PNR)/final.def $(TOP_PNR)/4_place.png $(TOP_PNR)/$(TOP_LAST).png $(TOP_PNR)/4_place.cuts.txt

# Keep the middle stages, so that a run restarts from the stage that changed
.SECONDARY: $(foreach stage,5_cts 6_groute 7_route,$(CHANNEL_PNR)/$(stage).odb $(TOP_PNR)/$(stage).odb)

# The DEF that sign-off reads is the last stage's
$(CHANNEL_PNR)/final.def: $(CHANNEL_PNR)/$(CHANNEL_LAST).odb
	cp $(CHANNEL_PNR)/$(CHANNEL_LAST).def $@

$(TOP_PNR)/final.def: $(TOP_PNR)/$(TOP_LAST).odb
	cp $(TOP_PNR)/$(TOP_LAST).def $@

CHANNEL_ABSTRACT = $(CHANNEL_PNR)/ibe_channel.lef $(foreach corner,$(PNR_CORNERS),$(CHANNEL_PNR)/ibe_channel_$(corner).lib)

pnr-abstract: $(CHANNEL_ABSTRACT)

# Synchronizers of each level from its RTL hierarchy, whose first stages the scan stitcher
# keeps from the end of a chain and the floorplan check looks for there
SYNC_RTL = rtl/common/ibe_pkg.sv $(filter-out rtl/common/ibe_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/ihp/*.sv)))
SYNC_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNC_LIBS = $(SYNC_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
    $(SYNC_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
SYNC_ARGS_ibe_channel = --least 0
SYNC_ARGS_ibe_top = --least 1 --blackbox ibe_channel

build/sync/%.txt: flow/sync_stages.py $(SYNC_RTL)
	mkdir -p build/sync
	printf '%s\n' $(SYNC_RTL) > build/sync/$*.files.f
	python3 flow/sync_stages.py --top $* $(SYNC_ARGS_$*) --files build/sync/$*.files.f \
	  $(foreach lib,$(SYNC_LIBS),--lib $(lib)) --out $@

# Channel partition
$(CHANNEL_PNR)/1_floorplan.odb: flow/channel_floorplan.tcl flow/scan_swap.tcl $(CHANNEL_NETLIST) $(CHANNEL_SDC) $(PNR_COMMON)
	mkdir -p $(CHANNEL_PNR)
	env $(CHANNEL_ENV) $(PNR) -log $(CHANNEL_PNR)/1_floorplan.log flow/channel_floorplan.tcl

$(CHANNEL_PNR)/2_power.odb: flow/channel_power.tcl $(CHANNEL_PNR)/1_floorplan.odb
	env $(CHANNEL_ENV) $(PNR) -log $(CHANNEL_PNR)/2_power.log flow/channel_power.tcl

$(CHANNEL_PNR)/3_scan.odb: flow/scan.tcl build/sync/ibe_channel.txt $(CHANNEL_PNR)/2_power.odb
	env $(CHANNEL_ENV) $(PNR) -log $(CHANNEL_PNR)/3_scan.log flow/scan.tcl

$(CHANNEL_PNR)/4_place.odb: flow/place.tcl flow/utilization.tcl $(CHANNEL_PNR)/3_scan.odb
	env $(CHANNEL_ENV) $(PNR) -log $(CHANNEL_PNR)/4_place.log flow/place.tcl

# Each corner's view is written in a session of its own, so that no corner's clock-to-output
# leaks into another's view. The slow session also writes the LEF.
$(CHANNEL_PNR)/ibe_channel.lef: $(CHANNEL_PNR)/ibe_channel_slow.lib ;

$(CHANNEL_PNR)/ibe_channel_%.lib: flow/abstract.tcl $(CHANNEL_PNR)/$(ABSTRACT_STAGE).odb $(CHANNEL_PNR)/$(ABSTRACT_STAGE).timing.txt
	env $(CHANNEL_ENV) CORNER=$* STAGE=$(ABSTRACT_STAGE) IBE_VIEWS=1 $(PNR) -log $(CHANNEL_PNR)/abstract_$*.log flow/abstract.tcl

# Top level
$(TOP_PNR)/1_floorplan.odb: flow/top_floorplan.tcl flow/scan_swap.tcl $(TOP_NETLIST) $(TOP_SDC) $(PNR_COMMON) $(CHANNEL_ABSTRACT)
	mkdir -p $(TOP_PNR)
	env $(TOP_ENV) $(PNR) -log $(TOP_PNR)/1_floorplan.log flow/top_floorplan.tcl

$(TOP_PNR)/2_power.odb: flow/top_power.tcl $(TOP_PNR)/1_floorplan.odb
	env $(TOP_ENV) $(PNR) -log $(TOP_PNR)/2_power.log flow/top_power.tcl

$(TOP_PNR)/3_scan.odb: flow/scan.tcl build/sync/ibe_top.txt $(TOP_PNR)/2_power.odb
	env $(TOP_ENV) $(PNR) -log $(TOP_PNR)/3_scan.log flow/scan.tcl

$(TOP_PNR)/4_place.odb: flow/place.tcl flow/utilization.tcl flow/scan_enable.tcl $(TOP_PNR)/3_scan.odb
	env $(TOP_ENV) $(PNR) -log $(TOP_PNR)/4_place.log flow/place.tcl

# Clock trees, routing and fill, the same at both levels
build/pnr/%/5_cts.odb: flow/cts.tcl flow/sram_clocks.tcl build/pnr/%/4_place.odb
	env $(ENV_$*) $(PNR) -log build/pnr/$*/5_cts.log flow/cts.tcl

build/pnr/%/6_groute.odb: flow/global_route.tcl flow/partition_diodes.tcl build/pnr/%/5_cts.odb
	env $(ENV_$*) $(PNR) -log build/pnr/$*/6_groute.log flow/global_route.tcl

build/pnr/%/7_route.odb: flow/detail_route.tcl build/pnr/%/6_groute.odb
	env $(ENV_$*) $(PNR) -log build/pnr/$*/7_route.log flow/detail_route.tcl

# Extraction of a routed stage as sign-off extracts, with its corner copies and timing figures
build/pnr/%.timing.txt: build/pnr/%.odb flow/routed_timing.tcl flow/rc.tcl
	env $(ENV_$(*D)) STAGE=$(*F) $(PNR_TIMING) -log build/pnr/$*.timing.log flow/routed_timing.tcl > /dev/null \
	  || { tail -5 build/pnr/$*.timing.log; exit 1; }
	grep -h '^timing:\|^clock:' build/pnr/$*.timing.log

# Antenna check of a routed stage in OpenROAD, which counts the partition pins' gates and
# inner ratios that laypnr's own check leaves out
build/pnr/%.antenna_nets.txt: build/pnr/%.odb flow/antenna_check.tcl
	env DESIGN=$(*D) STAGE=$(*F) $(PNR_ANTENNA) -log build/pnr/$(*D)/$(*F).antenna.log flow/antenna_check.tcl

# Clock balance of the routed top before its ECO, which delays the clock of an early partition
$(TOP_PNR)/7_route.clock_balance_%.txt: $(TOP_PNR)/7_route.timing.txt flow/clock_balance.tcl $(CHANNEL_PNR)/$(CHANNEL_LAST).timing.txt
	env $(TOP_ENV) STAGE=7_route CHANNEL_STAGE=$(CHANNEL_LAST) CORNER=$* REPORT_ONLY=1 $(PNR) \
	  -log $(TOP_PNR)/7_route.clock_balance_$*.log flow/clock_balance.tcl > /dev/null

# Timing ECO on the routed partition: transitions, loads and setup on its extraction, and a
# clock buffer for an SRAM whose routed clock net is slow
$(CHANNEL_PNR)/8_antenna.odb: flow/antenna_eco.tcl tools/eco_options.tcl $(CHANNEL_PNR)/7_route.antenna_nets.txt $(CHANNEL_PNR)/7_route.timing.txt
	env $(CHANNEL_ENV) ECO_OPTIONS=tools/eco_options.tcl $(PNR) -log $(CHANNEL_PNR)/8_antenna.log flow/antenna_eco.tcl

# Antenna and clock balance ECO on the routed top: a diode against each partition pin of the nets
# listed, and buffers in front of each early partition's clock pin
$(TOP_PNR)/8_antenna.odb: flow/antenna_eco.tcl tools/eco_options.tcl $(TOP_PNR)/7_route.antenna_nets.txt $(TOP_PNR)/7_route.clock_balance_slow.txt \
  $(TOP_PNR)/7_route.clock_balance_fast.txt
	env $(TOP_ENV) ECO_OPTIONS=tools/eco_options.tcl $(PNR) -log $(TOP_PNR)/8_antenna.log flow/antenna_eco.tcl

# Wires across each cut through the top's spine, by what they carry
$(TOP_PNR)/%.cuts.txt: $(TOP_PNR)/%.odb flow/cut_count.tcl
	env $(TOP_ENV) STAGE=$* $(PNR) -log $(TOP_PNR)/$*.cuts.log flow/cut_count.tcl

# Pictures, from the DEF
build/pnr/%.png: build/pnr/%.odb flow/picture.tcl
	env DESIGN=$(*D) STAGE=$(*F) $(PNR_PICTURE) -log build/pnr/$(*D)/picture_$(*F).log flow/picture.tcl

# Gate the last stage of each level: slack, router violations, constraints, macros and supplies,
# less what signoff/pending lists, and the routed top's floorplan, pins and port cells
pnr-gate: $(CHANNEL_PNR)/$(CHANNEL_LAST).antenna_nets.txt $(TOP_PNR)/$(TOP_LAST).antenna_nets.txt pnr-clock-balance \
  $(CHANNEL_PNR)/$(CHANNEL_LAST).timing.txt $(TOP_PNR)/$(TOP_LAST).timing.txt $(TOP_PNR)/final.def build/sync/ibe_top.txt
	env $(CHANNEL_ENV) STAGE=$(CHANNEL_LAST) $(PNR) flow/check_stage.tcl
	env $(TOP_ENV) STAGE=$(TOP_LAST) $(PNR) flow/check_stage.tcl
	env DESIGN=ibe_top DEF=$(TOP_PNR)/final.def $(PNR) flow/check_floorplan.tcl

# Clock balance of the routed top against each partition's view, at the slow and fast corners
.PHONY: pnr-clock-balance
pnr-clock-balance: $(TOP_PNR)/$(TOP_LAST).timing.txt $(CHANNEL_PNR)/$(CHANNEL_LAST).timing.txt
	for corner in slow fast; do \
	  env $(TOP_ENV) STAGE=$(TOP_LAST) CHANNEL_STAGE=$(CHANNEL_LAST) CORNER=$$corner $(PNR) -log $(TOP_PNR)/clock_balance_$$corner.log \
	    flow/clock_balance.tcl > /dev/null || { tail -3 $(TOP_PNR)/clock_balance_$$corner.log; exit 1; }; \
	  cat $(TOP_PNR)/$(TOP_LAST).clock_balance_$$corner.txt; \
	done

# GDS of each routed level, merged with the cell and SRAM layouts
pnr-gds: $(CHANNEL_PNR)/ibe_channel.gds $(TOP_PNR)/ibe_top.gds

$(CHANNEL_PNR)/ibe_channel.gds: flow/gds.py $(CHANNEL_PNR)/$(CHANNEL_LAST).odb
	env DESIGN=ibe_channel STAGE=$(CHANNEL_LAST) $(PYTHON_EXE) flow/gds.py

$(TOP_PNR)/ibe_top.gds: flow/gds.py $(TOP_PNR)/$(TOP_LAST).odb $(CHANNEL_PNR)/ibe_channel.gds
	env DESIGN=ibe_top STAGE=$(TOP_LAST) $(PYTHON_EXE) flow/gds.py

# Floorplan and scan check of both placed levels
pnr-check: $(CHANNEL_PNR)/4_place.odb $(TOP_PNR)/4_place.odb build/sync/ibe_channel.txt build/sync/ibe_top.txt
	env DESIGN=ibe_channel DEF=$(CHANNEL_PNR)/4_place.def $(PNR) flow/check_floorplan.tcl
	env DESIGN=ibe_top DEF=$(TOP_PNR)/4_place.def $(PNR) flow/check_floorplan.tcl

# The check must fail on each bad input in tests/cases, on the item that the case names
CHECK_CASES = build/pnr/check_cases
pnr-check-cases: $(CHANNEL_PNR)/4_place.odb $(TOP_PNR)/4_place.odb $(TOP_PNR)/$(TOP_LAST).timing.txt build/sync/ibe_top.txt
	mkdir -p $(CHECK_CASES)
	sed -f tests/cases/floorplan_mask_unflipped.sed $(CHANNEL_PNR)/4_place.def > $(CHECK_CASES)/mask_unflipped.def
	if env DESIGN=ibe_channel DEF=$(CHECK_CASES)/mask_unflipped.def $(PNR) flow/check_floorplan.tcl \
	    > $(CHECK_CASES)/mask_unflipped.log 2>&1; then echo "check passed a bad input"; exit 1; fi
	grep "FAIL  macro/.*mask_bank" $(CHECK_CASES)/mask_unflipped.log
	if env DESIGN=ibe_channel DEF=$(CHANNEL_PNR)/4_place.def SETTINGS=tests/cases/floorplan_top_layer.tcl \
	    $(PNR) flow/check_floorplan.tcl > $(CHECK_CASES)/top_layer.log 2>&1; then echo "check passed a bad input"; exit 1; fi
	grep "FAIL  routing_layers" $(CHECK_CASES)/top_layer.log
	sed -f tests/cases/floorplan_pin_out_of_spine.sed $(TOP_PNR)/4_place.def > $(CHECK_CASES)/pin_out_of_spine.def
	! cmp -s $(TOP_PNR)/4_place.def $(CHECK_CASES)/pin_out_of_spine.def
	if env DESIGN=ibe_top DEF=$(CHECK_CASES)/pin_out_of_spine.def $(PNR) flow/check_floorplan.tcl \
	    > $(CHECK_CASES)/pin_out_of_spine.log 2>&1; then echo "check passed a bad input"; exit 1; fi
	grep "FAIL  pin_spine" $(CHECK_CASES)/pin_out_of_spine.log
	env DESIGN=ibe_top DEF=$(TOP_PNR)/4_place.def OUT=$(CHECK_CASES)/chain_ends_on_sync.def \
	  $(PNR) tests/cases/floorplan_chain_ends_on_sync.tcl > $(CHECK_CASES)/chain_ends_on_sync.case.log 2>&1 \
	  || { tail -3 $(CHECK_CASES)/chain_ends_on_sync.case.log; exit 1; }
	grep "^case: " $(CHECK_CASES)/chain_ends_on_sync.case.log
	if env DESIGN=ibe_top DEF=$(CHECK_CASES)/chain_ends_on_sync.def $(PNR) flow/check_floorplan.tcl \
	    > $(CHECK_CASES)/chain_ends_on_sync.log 2>&1; then echo "check passed a bad input"; exit 1; fi
	grep "FAIL  chain/19: .*the first stage of a synchronizer" $(CHECK_CASES)/chain_ends_on_sync.log
	sed -f tests/cases/clock_balance_slow_root.sed $(CHANNEL_PNR)/$(CHANNEL_LAST).v > $(CHECK_CASES)/slow_root.v
	! cmp -s $(CHANNEL_PNR)/$(CHANNEL_LAST).v $(CHECK_CASES)/slow_root.v
	if env $(TOP_ENV) STAGE=$(TOP_LAST) CHANNEL_STAGE=$(CHANNEL_LAST) CORNER=slow CHANNEL_NETLIST=$(CHECK_CASES)/slow_root.v \
	    $(PNR) flow/clock_balance.tcl > $(CHECK_CASES)/slow_root.log 2>&1; then echo "clock balance passed a bad input"; exit 1; fi
	grep "clock balance: a partition's registers are" $(CHECK_CASES)/slow_root.log
	@echo "check cases: the check failed on every bad input"

# Hand-off views of both levels: GDS, the partition's LEF and Liberty, the netlists of both kits,
# SPEF of each corner and the constraints of every mode for both kits, with a manifest that names
# the layout and sign-off run of each file
HANDOFF = build/handoff
RELEASE = 1.5
HANDOFF_LOGS = build/handoff_logs
HANDOFF_MODES = func shift bist
HANDOFF_SDC_ibe_channel = $(CHANNEL_SDC)
HANDOFF_SDC_ibe_top = $(TOP_SDC)
HANDOFF_SKY130_ibe_channel = build/synth/sky130/channel/synth.v
HANDOFF_SKY130_ibe_top = build/synth/sky130/channel/synth.v build/synth/sky130/top/synth.v
# Folder of the cell Liberty files: the kit's, which the flow and sign-off read
HANDOFF_CELL_LIBRARY_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
HANDOFF_RUNS = $(wildcard build/signoff/ibe_channel/report.json build/signoff/ibe_top/report.json)
HANDOFF_INPUTS = flow/handoff.tcl flow/handoff_manifest.tcl flow/handoff_top.tcl flow/handoff_top_lef.py flow/handoff_top_arcs.py flow/handoff_top_arcs.tcl flow/scan_table.tcl \
  $(PNR_COMMON) constraints/sky130.sdc \
  $(CHANNEL_SDC) $(TOP_SDC) $(CHANNEL_PNR)/final.def $(TOP_PNR)/final.def \
  $(CHANNEL_PNR)/ibe_channel.gds $(TOP_PNR)/ibe_top.gds $(CHANNEL_ABSTRACT) \
  $(HANDOFF_SKY130_ibe_top) $(HANDOFF_RUNS)

# The parasitics are extracted in OpenROAD, as sign-off extracts them. With laypnr's own extraction
# of the same layout, the top's worst setup at the slow corner came out 44 ps lower and its worst
# hold 18 ps higher than with sign-off's parasitics.
HANDOFF_EXTRACT = openroad -threads $(PNR_THREADS) -no_splash -exit

.PHONY: handoff-views handoff-views-check handoff-views-check-cases

handoff-views: $(HANDOFF)/manifest.tsv

# One session for the netlist, one for the parasitics, one for each mode and corner of IHP, and one
# for each mode of the sky130 reference
# $(1): level
define handoff_level
	@echo "handoff: $(1) netlist"
	@env DESIGN=$(1) HANDOFF=$(HANDOFF) HANDOFF_STEP=netlist IBE_KIT=ihp \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_netlist.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(1)_netlist.log; exit 1; }
	@echo "handoff: $(1) parasitics"
	@env DESIGN=$(1) HANDOFF=$(HANDOFF) HANDOFF_STEP=parasitics IBE_KIT=ihp \
	  $(HANDOFF_EXTRACT) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_parasitics.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(1)_parasitics.log; exit 1; }
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(PNR_CORNERS); do \
	    echo "handoff: $(1) ihp $$mode $$corner constraints"; \
	    env DESIGN=$(1) HANDOFF=$(HANDOFF) HANDOFF_STEP=sdc IBE_KIT=ihp IBE_MODE=$$mode CORNER=$$corner \
	      SDC=$(HANDOFF_SDC_$(1)) CELL_LIBRARY_DIR=$(HANDOFF_CELL_LIBRARY_DIR) \
	      $(PNR) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_ihp_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(HANDOFF_LOGS)/$(1)_ihp_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	  echo "handoff: $(1) sky130 $$mode constraints"; \
	  env DESIGN=$(1) HANDOFF=$(HANDOFF) HANDOFF_STEP=sdc IBE_KIT=sky130 IBE_MODE=$$mode \
	    SDC=$(HANDOFF_SDC_$(1)) NETLISTS="$(HANDOFF_SKY130_$(1))" \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_sky130_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/$(1)_sky130_$$mode.log; exit 1; }; \
	done
endef

$(HANDOFF)/manifest.tsv: $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF)/ibe_channel $(HANDOFF)/ibe_top $(HANDOFF_LOGS)
	$(call handoff_level,ibe_channel)
	$(call handoff_level,ibe_top)
	cp $(CHANNEL_PNR)/ibe_channel.gds $(CHANNEL_ABSTRACT) $(HANDOFF)/ibe_channel/
	cp $(TOP_PNR)/ibe_top.gds $(HANDOFF)/ibe_top/
	cp build/synth/sky130/channel/synth.v $(HANDOFF)/ibe_channel/ibe_channel_sky130.v
	cp build/synth/sky130/top/synth.v $(HANDOFF)/ibe_top/ibe_top_sky130.v
	touch $(HANDOFF)/views.stamp
	$(MAKE) --no-print-directory handoff-top
	rm $(HANDOFF)/views.stamp
	env RELEASE=$(RELEASE) tclsh flow/handoff_manifest.tcl $(HANDOFF)

# Timing of the top from the hand-off views alone, each mode at the slow and fast corners, one
# corner a session, against the sign-off run of the top
HANDOFF_CHECK = build/handoff_check
HANDOFF_CORNERS = slow fast
HANDOFF_SIGNOFF_RUN ?= build/signoff/ibe_top
# The check times in OpenROAD, the timer that sign-off runs. On the same views laypnr's timer read
# outputs whose delay counts from a reference register up to 0.17 ns apart from it, and other
# endpoints up to 55 ps apart, which no tolerance derived from the views would cover.
HANDOFF_TIMING = env SIGNOFF_RUN=$(HANDOFF_SIGNOFF_RUN) CELL_LIBRARY_DIR=$(HANDOFF_CELL_LIBRARY_DIR) \
  openroad -threads $(PNR_THREADS) -no_splash -exit

handoff-views-check: $(HANDOFF)/manifest.tsv flow/handoff_timing.tcl
	@rm -rf $(HANDOFF_CHECK)/*.txt $(HANDOFF_CHECK)/*.log
	@mkdir -p $(HANDOFF_CHECK)
	@started=$$(date +%s); failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff check: $$mode $$corner"; \
	    name=$(HANDOFF_CHECK)/$${mode}_$$corner; \
	    env HANDOFF=$(HANDOFF) IBE_MODE=$$mode CORNER=$$corner FIGURES=$$name.txt \
	      $(HANDOFF_TIMING) flow/handoff_timing.tcl > $$name.log 2>&1 \
	      || { grep -h '^Error' $$name.log; failed=1; }; \
	  done; \
	done; \
	echo; echo "Worst slack from the hand-off views against sign-off (ns)"; echo; \
	printf "%-6s %-6s %-6s %10s %10s %10s %9s %-6s %s\n" mode corner check sign-off hand-off difference tolerance status "path (start, end)"; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    file=$(HANDOFF_CHECK)/$${mode}_$$corner.txt; \
	    if ! grep -qx done $$file 2>/dev/null; then echo "$$mode $$corner: no figures"; failed=1; continue; fi; \
	    awk -v mode=$$mode -v corner=$$corner '$$1 == "setup" || $$1 == "hold" { \
	      printf "%-6s %-6s %-6s %10s %10s %10s %9s %-6s %s, %s\n", mode, corner, $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 }' $$file; \
	  done; \
	done; \
	echo; grep -h '^seconds' $(HANDOFF_CHECK)/*.txt | awk '{ sum += $$2 } END { printf "%d sessions, %.1f s of timing\n", NR, sum }'; \
	echo "run time $$(( $$(date +%s) - started )) s"; \
	if [ $$failed = 1 ]; then echo "HANDOFF CHECK FAIL"; exit 1; fi; \
	echo "HANDOFF CHECK PASS"

# The check must fail on a hand-off SDC that has lost its derates, since every path then moves by
# some 5% of its delay
HANDOFF_CASE = $(HANDOFF_CHECK)/cases/no_derates
HANDOFF_CASE_SDC = ibe_top/ibe_top_ihp_func_slow.sdc
handoff-views-check-cases: $(HANDOFF)/manifest.tsv flow/handoff_timing.tcl tests/cases/handoff_no_derates.sed
	@rm -rf $(HANDOFF_CASE)
	@mkdir -p $(HANDOFF_CASE)/views/ibe_channel $(HANDOFF_CASE)/views/ibe_top
	@ln -s $(abspath $(HANDOFF))/manifest.tsv $(HANDOFF_CASE)/views/
	@ln -s $(abspath $(HANDOFF))/ibe_top/* $(HANDOFF_CASE)/views/ibe_top/
	@ln -s $(abspath $(HANDOFF))/ibe_channel/* $(HANDOFF_CASE)/views/ibe_channel/
	@rm $(HANDOFF_CASE)/views/$(HANDOFF_CASE_SDC)
	sed -f tests/cases/handoff_no_derates.sed $(HANDOFF)/$(HANDOFF_CASE_SDC) > $(HANDOFF_CASE)/views/$(HANDOFF_CASE_SDC)
	@! cmp -s $(HANDOFF)/$(HANDOFF_CASE_SDC) $(HANDOFF_CASE)/views/$(HANDOFF_CASE_SDC) \
	  || { echo "handoff check cases: handoff_no_derates.sed changed nothing"; exit 1; }
	@echo "handoff check cases: func slow with an SDC without derates, which must fail"
	@if env HANDOFF=$(HANDOFF_CASE)/views IBE_MODE=func CORNER=slow FIGURES=$(HANDOFF_CASE)/func_slow.txt \
	    $(HANDOFF_TIMING) flow/handoff_timing.tcl > $(HANDOFF_CASE)/func_slow.log 2>&1; then \
	  echo "handoff check cases: the check passed an SDC without derates"; exit 1; fi
	grep ' FAIL ' $(HANDOFF_CASE)/func_slow.txt
	@echo "handoff check cases: the check failed on the bad input as it must"
