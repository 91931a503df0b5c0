# Layout of both levels with laypnr

PNR_THREADS := 6
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit

CHANNEL_NETLIST ?= build/synth/ihp/channel/synth.v
TOP_NETLIST ?= build/synth/ihp/top/synth.v
CHANNEL_SDC ?= constraints/ibe_channel.sdc
TOP_SDC ?= constraints/ibe_top.sdc

CHANNEL_PNR = build/pnr/ibe_channel
TOP_PNR = build/pnr/ibe_top
PNR_CORNERS = slow typ fast
PNR_COMMON = flow/settings.tcl tools/pnr.mk constraints/ihp.sdc

# The flow reads the SDC in its own mode, with test_mode held at 0 and scan_en free.
CHANNEL_ENV = DESIGN=ibe_channel NETLIST=$(CHANNEL_NETLIST) SDC=$(CHANNEL_SDC) IBE_KIT=ihp IBE_MODE=flow
TOP_ENV = DESIGN=ibe_top NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) IBE_KIT=ihp IBE_MODE=flow

ENV_ibe_channel = $(CHANNEL_ENV)
ENV_ibe_top = $(TOP_ENV)

# The last stage that each level reaches, which CI gates, and the stage the abstract is taken from
CHANNEL_LAST ?= 7_route
TOP_LAST ?= 8_antenna
ABSTRACT_STAGE ?= $(CHANNEL_LAST)
PNR_ANTENNA = openroad -threads $(PNR_THREADS) -no_splash -exit

.PHONY: pnr pnr-channel pnr-top pnr-abstract pnr-check pnr-check-cases pnr-gate pnr-gds

pnr: pnr-channel pnr-top pnr-check pnr-check-cases pnr-gate

pnr-channel: $(CHANNEL_PNR)/final.def pnr-abstract $(CHANNEL_PNR)/4_place.png $(CHANNEL_PNR)/$(CHANNEL_LAST).png

pnr-top: $(TOP_PNR)/final.def $(TOP_PNR)/4_place.png $(TOP_PNR)/$(TOP_LAST).png

# The DEF that sign-off reads is the last stage's
$(CHANNEL_PNR)/final.def: $(CHANNEL_PNR)/$(CHANNEL_LAST).odb
	cp $(CHANNEL_PNR)/$(CHANNEL_LAST).def $@

$(TOP_PNR)/final.def: $(TOP_PNR)/$(TOP_LAST).odb
	cp $(TOP_PNR)/$(TOP_LAST).def $@

CHANNEL_ABSTRACT = $(CHANNEL_PNR)/ibe_channel.lef $(foreach corner,$(PNR_CORNERS),$(CHANNEL_PNR)/ibe_channel_$(corner).lib)

pnr-abstract: $(CHANNEL_ABSTRACT)

# Channel partition
$(CHANNEL_PNR)/1_floorplan.odb: flow/channel_floorplan.tcl flow/scan_swap.tcl $(CHANNEL_NETLIST) $(CHANNEL_SDC) $(PNR_COMMON)
	mkdir -p $(CHANNEL_PNR)
	env $(CHANNEL_ENV) $(PNR) -log $(CHANNEL_PNR)/1_floorplan.log flow/channel_floorplan.tcl

$(CHANNEL_PNR)/2_power.odb: flow/channel_power.tcl $(CHANNEL_PNR)/1_floorplan.odb
	env $(CHANNEL_ENV) $(PNR) -log $(CHANNEL_PNR)/2_power.log flow/channel_power.tcl

$(CHANNEL_PNR)/3_scan.odb: flow/scan.tcl $(CHANNEL_PNR)/2_power.odb
	env $(CHANNEL_ENV) $(PNR) -log $(CHANNEL_PNR)/3_scan.log flow/scan.tcl

$(CHANNEL_PNR)/4_place.odb: flow/place.tcl flow/utilization.tcl $(CHANNEL_PNR)/3_scan.odb
	env $(CHANNEL_ENV) $(PNR) -log $(CHANNEL_PNR)/4_place.log flow/place.tcl

# Each corner's view is written in a session of its own, so that no corner's clock-to-output
# leaks into another's view. The slow session also writes the LEF.
$(CHANNEL_PNR)/ibe_channel.lef: $(CHANNEL_PNR)/ibe_channel_slow.lib ;

$(CHANNEL_PNR)/ibe_channel_%.lib: flow/abstract.tcl $(CHANNEL_PNR)/$(ABSTRACT_STAGE).odb
	env $(CHANNEL_ENV) CORNER=$* STAGE=$(ABSTRACT_STAGE) IBE_VIEWS=1 $(PNR) -log $(CHANNEL_PNR)/abstract_$*.log flow/abstract.tcl

# Top level
$(TOP_PNR)/1_floorplan.odb: flow/top_floorplan.tcl flow/scan_swap.tcl $(TOP_NETLIST) $(TOP_SDC) $(PNR_COMMON) $(CHANNEL_ABSTRACT)
	mkdir -p $(TOP_PNR)
	env $(TOP_ENV) $(PNR) -log $(TOP_PNR)/1_floorplan.log flow/top_floorplan.tcl

$(TOP_PNR)/2_power.odb: flow/top_power.tcl $(TOP_PNR)/1_floorplan.odb
	env $(TOP_ENV) $(PNR) -log $(TOP_PNR)/2_power.log flow/top_power.tcl

$(TOP_PNR)/3_scan.odb: flow/scan.tcl $(TOP_PNR)/2_power.odb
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

# Antenna check of a routed stage in OpenROAD, which counts the partition pins' gates and
# inner ratios that laypnr's own check leaves out
build/pnr/%.antenna_nets.txt: build/pnr/%.odb flow/antenna_check.tcl
	env DESIGN=$(*D) STAGE=$(*F) $(PNR_ANTENNA) -log build/pnr/$(*D)/$(*F).antenna.log flow/antenna_check.tcl

# Antenna ECO on the routed top: a diode against each partition pin of the nets listed
$(TOP_PNR)/8_antenna.odb: flow/antenna_eco.tcl $(TOP_PNR)/7_route.antenna_nets.txt
	env $(TOP_ENV) $(PNR) -log $(TOP_PNR)/8_antenna.log flow/antenna_eco.tcl

# Pictures, from the DEF
build/pnr/%.png: build/pnr/%.odb flow/picture.tcl
	env DESIGN=$(*D) STAGE=$(*F) $(PNR_PICTURE) -log build/pnr/$(*D)/picture_$(*F).log flow/picture.tcl

# Gate the last stage of each level: slack, router violations, constraints, macros and supplies,
# less what signoff/pending lists
pnr-gate: $(CHANNEL_PNR)/$(CHANNEL_LAST).antenna_nets.txt $(TOP_PNR)/$(TOP_LAST).antenna_nets.txt
	env $(CHANNEL_ENV) STAGE=$(CHANNEL_LAST) $(PNR) flow/check_stage.tcl
	env $(TOP_ENV) STAGE=$(TOP_LAST) $(PNR) flow/check_stage.tcl

# GDS of each routed level, merged with the cell and SRAM layouts
pnr-gds: $(CHANNEL_PNR)/ibe_channel.gds $(TOP_PNR)/ibe_top.gds

$(CHANNEL_PNR)/ibe_channel.gds: flow/gds.py $(CHANNEL_PNR)/$(CHANNEL_LAST).odb
	env DESIGN=ibe_channel STAGE=$(CHANNEL_LAST) $(PYTHON_EXE) flow/gds.py

$(TOP_PNR)/ibe_top.gds: flow/gds.py $(TOP_PNR)/$(TOP_LAST).odb $(CHANNEL_PNR)/ibe_channel.gds
	env DESIGN=ibe_top STAGE=$(TOP_LAST) $(PYTHON_EXE) flow/gds.py

# Floorplan and scan check of both placed levels
pnr-check: $(CHANNEL_PNR)/4_place.odb $(TOP_PNR)/4_place.odb
	env DESIGN=ibe_channel DEF=$(CHANNEL_PNR)/4_place.def $(PNR) flow/check_floorplan.tcl
	env DESIGN=ibe_top DEF=$(TOP_PNR)/4_place.def $(PNR) flow/check_floorplan.tcl

# The check must fail on each bad input in tests/cases, on the item that the case names
CHECK_CASES = build/pnr/check_cases
pnr-check-cases: $(CHANNEL_PNR)/4_place.odb
	mkdir -p $(CHECK_CASES)
	sed -f tests/cases/floorplan_mask_unflipped.sed $(CHANNEL_PNR)/4_place.def > $(CHECK_CASES)/mask_unflipped.def
	if env DESIGN=ibe_channel DEF=$(CHECK_CASES)/mask_unflipped.def $(PNR) flow/check_floorplan.tcl \
	    > $(CHECK_CASES)/mask_unflipped.log 2>&1; then echo "check passed a bad input"; exit 1; fi
	grep "FAIL  macro/.*mask_bank" $(CHECK_CASES)/mask_unflipped.log
	if env DESIGN=ibe_channel DEF=$(CHANNEL_PNR)/4_place.def SETTINGS=tests/cases/floorplan_top_layer.tcl \
	    $(PNR) flow/check_floorplan.tcl > $(CHECK_CASES)/top_layer.log 2>&1; then echo "check passed a bad input"; exit 1; fi
	grep "FAIL  routing_layers" $(CHECK_CASES)/top_layer.log
	@echo "check cases: the check failed on every bad input"

# Hand-off views of each routed level: GDS, LEF and Liberty of the partition, netlist, SPEF and
# the constraints of every mode
HANDOFF = build/handoff
HANDOFF_MODES = func shift bist

.PHONY: handoff
handoff: pnr-gds pnr-abstract
	for mode in $(HANDOFF_MODES); do \
	  env $(CHANNEL_ENV) IBE_MODE=$$mode STAGE=$(CHANNEL_LAST) $(PNR) -log $(HANDOFF)/ibe_channel.$$mode.log flow/handoff.tcl || exit 1; \
	  env $(TOP_ENV) IBE_MODE=$$mode STAGE=$(TOP_LAST) $(PNR) -log $(HANDOFF)/ibe_top.$$mode.log flow/handoff.tcl || exit 1; \
	done
	cp $(CHANNEL_PNR)/ibe_channel.gds $(CHANNEL_ABSTRACT) $(HANDOFF)/ibe_channel/
	cp $(CHANNEL_PNR)/$(CHANNEL_LAST).v $(HANDOFF)/ibe_channel/ibe_channel.v
	cp $(TOP_PNR)/ibe_top.gds $(HANDOFF)/ibe_top/
	cp $(TOP_PNR)/$(TOP_LAST).v $(HANDOFF)/ibe_top/ibe_top.v
	ls -l $(HANDOFF)/ibe_channel $(HANDOFF)/ibe_top
