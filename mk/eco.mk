# METAL-ONLY ECOS
# Each patch in eco/ changes a copy of the RTL in build/meq_antenna/eco/NAME/rtl. The copy
# is synthesized like the partition, its changed cones are wired from the spare groups of
# the routed partition, and the views of the changed partition are written beside it. The
# frozen design's RTL, scripts and database stay as they are.
ECO_LEVEL := meq_antenna
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_NAMES := $(basename $(notdir $(ECO_PATCHES)))
ECO_OUT = $(BUILD)/$(ECO_LEVEL)/eco/$(1)

# $(1) patch name
eco_copy = rm -rf $(call ECO_OUT,$(1))/rtl && mkdir -p $(call ECO_OUT,$(1)) && \
	cp -r rtl $(call ECO_OUT,$(1))/rtl && \
	patch -s -p1 -d $(call ECO_OUT,$(1)) < eco/$(1).patch

eco_rtl = $(abspath $(patsubst rtl/%,$(call ECO_OUT,$(1))/rtl/%,$(RTL)))

eco_env = FLOW_OUT=$(CURDIR)/$(call ECO_OUT,$(1)) FLOW_BASE=$(CURDIR)/$(BUILD)/$(ECO_LEVEL) FLOW_ECO=$(1)

$(BUILD)/$(ECO_LEVEL)/eco/%/1_synth.stamp: eco/%.patch FORCE
	$(call run_stage,$(ECO_LEVEL)/eco/$*,1_synth,$< $(RTL) $(SDC_$(ECO_LEVEL)) flow/$(ECO_LEVEL).tcl $(FLOW_COMMON),\
	  $(call eco_copy,$*) && $(call flow_env,$(ECO_LEVEL)) $(call eco_env,$*) FLOW_RTL="$(call eco_rtl,$*)" \
	  $(SYNTH_RUN),$(call ECO_OUT,$*)/1_synth.v)

$(BUILD)/$(ECO_LEVEL)/eco/%/spares.stamp: $(BUILD)/$(ECO_LEVEL)/eco/%/1_synth.stamp \
  $(BUILD)/$(ECO_LEVEL)/12_eco.stamp FORCE
	$(call run_stage,$(ECO_LEVEL)/eco/$*,spares,$(filter-out FORCE,$^) flow/eco_spares.tcl flow/eco_cones.py \
	  flow/$(ECO_LEVEL).tcl $(FLOW_COMMON) $(CLOSING_COMMON) $(call mode_sdcs,$(ECO_LEVEL)),\
	  $(call closing_env,$(ECO_LEVEL)) $(call eco_env,$*) $(PNR_RUN) flow/eco_spares.tcl,$(call ECO_OUT,$*)/final.def)

$(BUILD)/$(ECO_LEVEL)/eco/%/views.stamp: $(BUILD)/$(ECO_LEVEL)/eco/%/spares.stamp FORCE
	$(call run_stage,$(ECO_LEVEL)/eco/$*,views,$< flow/views.tcl flow/abstract_pins.py flow/gds.tcl \
	  flow/gds_merge.py flow/$(ECO_LEVEL).tcl $(FLOW_COMMON) $(CLOSING_COMMON) $(call mode_sdcs,$(ECO_LEVEL)),\
	  ( $(call closing_env,$(ECO_LEVEL)) $(call eco_env,$*) tclsh flow/gds.tcl && \
	  for corner in SS TT FF; do \
	    $(call closing_env,$(ECO_LEVEL)) $(call eco_env,$*) FLOW_VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl || exit 1; \
	  done ),$(call ECO_OUT,$*)/views/$(ECO_LEVEL)_FF.lib)

# With no patch in eco/ the target does nothing.
.PHONY: eco
eco: $(foreach name,$(ECO_NAMES),$(call ECO_OUT,$(name))/views.stamp)
	@$(if $(ECO_NAMES),for name in $(ECO_NAMES); do cat $(BUILD)/$(ECO_LEVEL)/eco/$$name/eco.figures; done,echo "eco: no patch in eco/")
