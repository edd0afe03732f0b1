# ECO OF THE TOP
# Release 1.1 changes the top by an ECO on its routed 1.0 database, which the committed
# sources and scripts still build. The patches in eco/ are applied to a copy of rtl/ and
# tb/, the copy is synthesized with the top's own script and settings, and the ECO stage
# takes the logic that changed from that netlist into the routed database. GDS and views
# follow as for 1.0, in build/meq_top_eco.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(BUILD)/eco/src
ECO_OUT := $(BUILD)/meq_top_eco
ECO_STAGE := eco_status_clear
ECO_TB := $(sort $(wildcard tb/*.* tb/*/*.*))

.PHONY: eco eco-sources eco-synth eco-layout eco-views eco-clean
eco-sources: $(BUILD)/eco/sources.stamp
eco-synth: $(ECO_OUT)/1_synth.stamp
eco-layout: $(ECO_OUT)/$(ECO_STAGE).stamp
eco-views: $(ECO_OUT)/views.stamp
eco: eco-views eco-equivalence

eco-clean:
	rm -rf $(BUILD)/eco $(ECO_OUT)

# PATCHED SOURCES
# A patch that does not apply exactly, with no fuzz, or that looks applied already stops
# the target.
eco_sources_command = ( rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb $(ECO_SOURCES)/ && \
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(CURDIR)/$$patch || exit 1; \
	done )

$(BUILD)/eco/sources.stamp: FORCE
	$(call run_stage,eco,sources,$(ECO_PATCHES) $(RTL) $(ECO_TB),$(eco_sources_command),$(ECO_SOURCES)/rtl/meq_top.sv)

# SYNTHESIS
# The top's own script and settings on the patched copy. The partition is read as the same
# placed view as in 1.0. The copy's file list is taken when the stage runs, since a patch
# may add a file. FLOW_OUT and FLOW_RTL, set after the level's settings, take their place.
eco_rtl = $$(echo $(CURDIR)/$(ECO_SOURCES)/rtl/*.sv)

$(ECO_OUT)/1_synth.stamp: $(BUILD)/eco/sources.stamp $(BUILD)/meq_antenna/abstract.stamp FORCE
	$(call run_stage,meq_top_eco,1_synth,$(BUILD)/eco/sources.stamp $(ECO_SOURCES)/rtl/*.sv $(SDC_meq_top) \
	  flow/meq_top.tcl $(FLOW_COMMON) $(VIEW_LIBS_meq_top),\
	  $(call flow_env,meq_top) FLOW_OUT=$(CURDIR)/$(ECO_OUT) FLOW_RTL="$(eco_rtl)" $(SYNTH_RUN),$(ECO_OUT)/1_synth.v)

# ECO STAGE
# It reads the routed 1.0 top, its extraction and chain order, and both syntheses. Each
# round of detailed routing runs in a session of its own (flow/eco_route.tcl), which the
# stage starts with the command in FLOW_ECO_ROUTER.
eco_env = $(call closing_env,meq_top) FLOW_OUT=$(CURDIR)/$(ECO_OUT) FLOW_ECO_BASE=$(CURDIR)/$(BUILD)/meq_top

$(ECO_OUT)/$(ECO_STAGE).stamp: $(ECO_OUT)/1_synth.stamp $(BUILD)/meq_top/12_eco.stamp FORCE
	$(call run_stage,meq_top_eco,$(ECO_STAGE),$(ECO_OUT)/1_synth.stamp $(BUILD)/meq_top/12_eco.stamp \
	  $(ECO_PATCHES) flow/$(ECO_STAGE).tcl flow/eco_cones.py flow/eco_route.tcl flow/eco_wires.tcl \
	  flow/meq_top.tcl $(FLOW_COMMON) $(CLOSING_COMMON) \
	  $(call mode_sdcs,meq_top) $(ROUTED_LEFS_meq_top) $(ROUTED_LIBS_meq_top),\
	  $(eco_env) FLOW_ECO_ROUTER="$(PNR_RUN)" $(PNR_RUN) flow/$(ECO_STAGE).tcl,$(ECO_OUT)/final.odb,$(closing_settings))

# VIEWS
# The same GDS merge and views as 1.0, one session a corner.
eco_views_command = ( $(eco_env) tclsh flow/gds.tcl && \
	for corner in SS TT FF; do \
	  $(eco_env) FLOW_VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl || exit 1; \
	done )

$(ECO_OUT)/views.stamp: $(ECO_OUT)/$(ECO_STAGE).stamp FORCE
	$(call run_stage,meq_top_eco,views,$< flow/views.tcl flow/abstract_pins.py flow/gds.tcl flow/gds_merge.py \
	  flow/meq_top.tcl $(FLOW_COMMON) $(CLOSING_COMMON) $(call mode_sdcs,meq_top) $(ROUTED_LEFS_meq_top) \
	  $(ROUTED_LIBS_meq_top) $(ROUTED_GDS_meq_top),$(eco_views_command),$(ECO_OUT)/views/meq_top_FF.lib)

# EQUIVALENCE
# The routed ECO netlist, scan held off, against the patched RTL. The partition stays a box
# of its timing view, as in the top's synthesis, so its RTL is left out of the reference. The
# checker refuses paths through links, so the folder is resolved when the check runs.
EQUIV_LIBS_meq_top = $(call level_libs,meq_top) $(VIEW_LIBS_meq_top)
eco_reference_rtl = $$(ls $(ECO_SOURCES)/rtl/*.sv | grep -v /meq_antenna.sv)
ECO_CLOCKS := core_clk ring_clk shift_clk_ph0 shift_clk_ph1 shift_clk_ph2 shift_clk_ph3 shift_clk_ph4

.PHONY: eco-equivalence
eco-equivalence: $(ECO_OUT)/$(ECO_STAGE).stamp
	$(call equivalence_check,meq_top,$$(realpath $(ECO_OUT))/equivalence,$(ECO_OUT)/final_noscan.v,$(ECO_CLOCKS),scan_out,$(eco_reference_rtl))
