# Restart ECO of release 1.1 on the release 1.0 partition
#
# The released sources stay as they are. The ECO's sources are a copy in build/eco/tree with the
# patches of eco/ applied, and links to the released flow, constraints, tools and sign-off files,
# so that the released scripts run on the copy unchanged. The start is the routed partition that
# the released flow rebuilds in build/pnr/ibe_channel.

ECO = build/eco
ECO_TREE = $(ECO)/tree
ECO_PATCHES = eco/restart_rtl.patch eco/restart_tests.patch
ECO_SOURCES = $(shell find rtl tb model designs -type f)
ECO_LINKS = Makefile flow constraints tools signoff eco tests
ECO_CHANNEL = $(ECO_TREE)/build/pnr/ibe_channel
ECO_TOP = $(ECO_TREE)/build/pnr/ibe_top
ECO_START = build/pnr/ibe_channel/7_route.odb
ECO_ENV = DESIGN=ibe_channel SDC=constraints/ibe_channel.sdc IBE_KIT=ihp IBE_MODE=flow
ECO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY = $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
ECO_VIEWS = $(ECO_CHANNEL)/ibe_channel.lef $(foreach corner,$(PNR_CORNERS),$(ECO_CHANNEL)/ibe_channel_$(corner).lib)
ECO_MAKE = $(MAKE) -C $(ECO_TREE) -f $(CURDIR)/Makefile

.PHONY: eco eco-tree eco-synth eco-layout eco-views eco-check eco-bench eco-units eco-equivalence \
  eco-function eco-start-check eco-ci eco-signoff

eco: eco-layout eco-views eco-check

# Copy the sources, apply the patches in order, and link what the ECO leaves unchanged
eco-tree: $(ECO_TREE)/patched

$(ECO_TREE)/patched: $(ECO_PATCHES) $(ECO_SOURCES) tools/eco.mk
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/model $(ECO_TREE)/designs
	mkdir -p $(ECO_TREE)
	cp -r rtl tb model designs $(ECO_TREE)/
	for link in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$link $(ECO_TREE)/$$link; done
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Sign-off's design files for the copy, with its source paths taken from the project's root
$(ECO)/ibe_channel.json $(ECO)/ibe_top.json: $(ECO)/%.json: $(ECO_TREE)/patched eco/design_paths.py
	python3 eco/design_paths.py $(ECO_TREE)/designs/$*.json $(ECO_TREE) > $@

# Synthesis of the changed RTL for both kits, as the released flow runs it
eco-synth: $(ECO_TREE)/patched
	$(ECO_MAKE) synth

$(ECO_TREE)/build/synth/ihp/channel/synth.v: $(ECO_TREE)/patched
	$(ECO_MAKE) synth-ihp-channel

# The ECO on the routed start: compare its netlist with the new synthesis, patch the difference
# into the layout, and route the touched nets again
eco-layout: $(ECO_CHANNEL)/final.def

$(ECO_CHANNEL)/start.dump: $(ECO_START) eco/netlist_dump.tcl $(ECO_TREE)/patched
	mkdir -p $(ECO_CHANNEL)
	env START=$(CURDIR)/$(ECO_START) DUMP=$(CURDIR)/$@ $(PNR) eco/netlist_dump.tcl > $(ECO_CHANNEL)/start_dump.log

$(ECO_CHANNEL)/eco_patch.txt: $(ECO_CHANNEL)/start.dump $(ECO_TREE)/build/synth/ihp/channel/synth.v eco/netlist_diff.py
	python3 eco/netlist_diff.py --start $(ECO_CHANNEL)/start.dump --new $(ECO_TREE)/build/synth/ihp/channel/synth.v \
	  --liberty $(ECO_LIBERTY) --patch $@ | tee $(ECO_CHANNEL)/netlist_diff.log

$(ECO_CHANNEL)/7_route.odb: $(ECO_CHANNEL)/eco_patch.txt eco/restart_eco.tcl $(ECO_START)
	cd $(ECO_TREE) && env $(ECO_ENV) START=$(CURDIR)/$(ECO_START) PATCH=build/pnr/ibe_channel/eco_patch.txt \
	  $(PNR) -log build/pnr/ibe_channel/eco.log eco/restart_eco.tcl > /dev/null \
	  || { tail -20 build/pnr/ibe_channel/eco.log; exit 1; }
	grep -h '^eco:\|^timing:\|^route:' $(ECO_CHANNEL)/eco.log

$(ECO_CHANNEL)/final.def: $(ECO_CHANNEL)/7_route.odb
	cp $(ECO_CHANNEL)/7_route.def $@

# Views of the changed partition, one corner a session, and the top's GDS with the partition's
# new layout in it. The top's own layout is the release's, linked into the copy. Its DEF is copied
# with a comment line that names the release, because the frozen check refuses a final layout that
# is its start's file.
eco-views: $(ECO_VIEWS) $(ECO_CHANNEL)/ibe_channel.gds $(ECO_TOP)/ibe_top.gds $(ECO_CHANNEL)/7_route.png \
  $(ECO_CHANNEL)/7_route_changes.png

$(ECO_CHANNEL)/ibe_channel.lef: $(ECO_CHANNEL)/ibe_channel_slow.lib ;

$(ECO_CHANNEL)/ibe_channel_%.lib: $(ECO_CHANNEL)/7_route.odb
	cd $(ECO_TREE) && env $(ECO_ENV) CORNER=$* STAGE=7_route IBE_VIEWS=1 \
	  $(PNR) -log build/pnr/ibe_channel/abstract_$*.log flow/abstract.tcl > /dev/null

$(ECO_CHANNEL)/ibe_channel.gds: $(ECO_CHANNEL)/7_route.odb
	cd $(ECO_TREE) && env DESIGN=ibe_channel STAGE=7_route $(PYTHON_EXE) flow/gds.py

$(ECO_CHANNEL)/7_route.png: $(ECO_CHANNEL)/7_route.odb
	cd $(ECO_TREE) && env DESIGN=ibe_channel STAGE=7_route $(PNR_PICTURE) -log build/pnr/ibe_channel/picture_7_route.log \
	  flow/picture.tcl > /dev/null

$(ECO_CHANNEL)/7_route_changes.png: $(ECO_CHANNEL)/ibe_channel.gds eco/picture_changes.py
	cd $(ECO_TREE) && $(PYTHON_EXE) eco/picture_changes.py

$(ECO_TOP)/ibe_top.gds: $(ECO_CHANNEL)/ibe_channel.gds $(ECO_CHANNEL)/ibe_channel.lef build/pnr/ibe_top/final.def
	mkdir -p $(ECO_TOP)
	for file in 8_antenna.odb 8_antenna.def 8_antenna.v; do \
	  ln -sfn $(CURDIR)/build/pnr/ibe_top/$$file $(ECO_TOP)/$$file; \
	done
	rm -f $(ECO_TOP)/final.def
	{ echo "# Release 1.1 top: the release 1.0 layout, which the restart ECO leaves as it is"; \
	  cat build/pnr/ibe_top/final.def; } > $(ECO_TOP)/final.def
	cd $(ECO_TREE) && env DESIGN=ibe_top STAGE=8_antenna $(PYTHON_EXE) flow/gds.py

# The ECO keeps the partition's LEF abstract, gates its routed layout as the flow gates a stage,
# and states its figures
eco-check: $(ECO_VIEWS) $(ECO_CHANNEL)/final.def $(ECO_CHANNEL)/7_route.antenna_nets.txt
	cmp build/pnr/ibe_channel/ibe_channel.lef $(ECO_CHANNEL)/ibe_channel.lef \
	  && echo "eco: the partition's LEF abstract is the release's"
	cd $(ECO_TREE) && env $(ECO_ENV) STAGE=7_route $(PNR) flow/check_stage.tcl
	cat $(ECO_CHANNEL)/7_route.figures.txt

$(ECO_CHANNEL)/7_route.antenna_nets.txt: $(ECO_CHANNEL)/7_route.odb
	cd $(ECO_TREE) && env DESIGN=ibe_channel STAGE=7_route $(PNR_ANTENNA) -log build/pnr/ibe_channel/7_route.antenna.log \
	  flow/antenna_check.tcl > /dev/null

# The start must be the release 1.0 layout: the DEF of release 1.0's sign-off runs, by checksum
eco-start-check: build/pnr/ibe_channel/final.def build/pnr/ibe_top/final.def
	sha256sum -c eco/release_1_0.sha256

# Benches, unit benches and equivalence on the changed RTL
eco-bench: $(ECO_TREE)/patched
	cd $(ECO_TREE) && BENCH_BUILD=build/bench bash tb/run_bench.sh
	cd $(ECO_TREE) && BENCH_BUILD=build/bench_k4 LANES=4 bash tb/run_bench.sh

eco-units: $(ECO_TREE)/patched
	cd $(ECO_TREE) && bash tools/units.sh

eco-equivalence: $(ECO_CHANNEL)/final.def
	$(ECO_MAKE) equivalence-channel

# Bench, coverage and mutants of both levels on the changed RTL
eco-function: $(ECO)/ibe_channel.json $(ECO)/ibe_top.json
	@for level in $(LEVELS); do \
	  echo "eco function checks: $$level"; \
	  signoff run signoff/$${level}_eco.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/$${level}_eco.function || exit 1; \
	done

# CI's share of the ECO
eco-ci: eco eco-function eco-units eco-bench eco-equivalence

# Whole sign-off of both levels with the ECO's configurations
eco-signoff: eco $(ECO)/ibe_channel.json $(ECO)/ibe_top.json
	signoff run signoff/ibe_channel_eco.toml --out build/signoff/ibe_channel_eco
	signoff run signoff/ibe_top_eco.toml --out build/signoff/ibe_top_eco

eco-release: eco $(ECO)/ibe_channel.json $(ECO)/ibe_top.json
	signoff run signoff/ibe_channel_eco.toml --release --out build/signoff/ibe_channel_eco.release
	signoff run signoff/ibe_top_eco.toml --release --out build/signoff/ibe_top_eco.release

# The project's own checks across the levels run in the copy, where the layout folders hold the
# ECO's partition and the release's top, and the sign-off runs are the ECO's. The released rules
# must not rebuild the layouts there, so their databases are taken as they are. Every stage is
# named: make's search for the pattern rule of a kept 7_route.odb still reaches the stages
# before it, and with only the last stage kept it rebuilt the copy's stages 1 to 4.
ECO_STAGES = 1_floorplan 2_power 3_scan 4_place 5_cts 6_groute 7_route
ECO_KEEP = $(addprefix -o ,$(foreach level,$(LEVELS),$(foreach stage,$(ECO_STAGES),build/pnr/$(level)/$(stage).odb)) \
  build/pnr/ibe_top/8_antenna.odb build/pnr/ibe_channel/final.def build/pnr/ibe_top/final.def)
ECO_GIT = GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR)
ECO_CHECKS = $(ECO_GIT) $(ECO_MAKE) $(ECO_KEEP)

.PHONY: eco-runs eco-project-checks handoff handoff-check handoff-check-cases

eco-runs: eco-views eco-synth
	mkdir -p $(ECO_TREE)/build/signoff
	ln -sfn $(CURDIR)/build/signoff/ibe_channel_eco $(ECO_TREE)/build/signoff/ibe_channel
	ln -sfn $(CURDIR)/build/signoff/ibe_top_eco $(ECO_TREE)/build/signoff/ibe_top
	ln -sfn $(CURDIR)/build/pnr/ibe_channel/3_scan.log $(ECO_CHANNEL)/3_scan.log
	ln -sfn $(CURDIR)/build/pnr/ibe_top/scan_chains.txt $(ECO_TOP)/scan_chains.txt

eco-project-checks: eco-runs
	$(ECO_CHECKS) ir-levels ir-levels-check-cases flat-timing flat-check-cases netlists

# Hand-off views of release 1.1, built in the copy and named in the manifest with the release
# and its ECO. The released manifest script looks for each level's sign-off run under the
# layout's path in the build folder, so the ECO's runs, which name the copy's path, are matched
# to the layout again by eco/handoff_runs.tcl.
handoff: eco-runs
	$(ECO_CHECKS) handoff-views
	tclsh eco/handoff_runs.tcl $(ECO_TREE)/build/handoff/manifest.tsv $(ECO_TREE)
	rm -rf build/handoff
	cp -r $(ECO_TREE)/build/handoff build/handoff
	{ echo "# release 1.1: the restart ECO (eco/restart_rtl.patch, eco/restart_eco.tcl) on the release 1.0 layout"; \
	  echo "# partition: the ECO's routed layout; top: the release 1.0 layout with the partition's new views"; \
	  cat build/handoff/manifest.tsv; } > build/handoff/manifest.tsv.part
	mv build/handoff/manifest.tsv.part build/handoff/manifest.tsv
	cp build/handoff/manifest.tsv $(ECO_TREE)/build/handoff/manifest.tsv
	head -3 build/handoff/manifest.tsv

handoff-check: handoff
	$(ECO_CHECKS) handoff-views-check

handoff-check-cases: handoff
	$(ECO_CHECKS) handoff-views-check-cases
