# Synthesis targets

GATESYN ?= gatesyn

.PHONY: synth synth-ihp synth-sky130 synth-ihp-channel synth-ihp-top synth-sky130-channel synth-sky130-top

synth: synth-ihp synth-sky130
synth-ihp: synth-ihp-channel synth-ihp-top
synth-sky130: synth-sky130-channel synth-sky130-top

# One flat netlist for each kit and level, then a build with the units kept apart for their counts
define synth_level
synth-$(1)-$(2): build/synth/$(1)/$(2)/synth.v

build/synth/$(1)/$(2)/synth.v: tools/synth.tcl constraints/$(3).sdc constraints/$(1).sdc \
    $$(wildcard rtl/common/*.sv rtl/$(1)/*.sv)
	@mkdir -p $$(@D)
	@echo "synthesis: $(3) on $(1)"
	$$(GATESYN) tools/synth.tcl $(1) $(2) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	$$(GATESYN) tools/synth.tcl $(1) $(2) units > $$(@D)/units.log 2>&1 || { tail -20 $$(@D)/units.log; exit 1; }
	@grep -h '^synth: $(1)' $$(@D)/synth.log $$(@D)/units.log
endef

$(eval $(call synth_level,ihp,channel,ibe_channel))
$(eval $(call synth_level,ihp,top,ibe_top))
$(eval $(call synth_level,sky130,channel,ibe_channel))
$(eval $(call synth_level,sky130,top,ibe_top))
