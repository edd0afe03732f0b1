# HAND-OFF
# Every view that chip integration takes, copied level by level into build/handoff/LEVEL
# from what the flow and the own checks built. The integration notes describe each file
# (Hand-off views).
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := meq_antenna meq_top
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff pin-orders $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# PIN ORDERS
$(BUILD)/%/pins.stamp: $(BUILD)/%/views.stamp FORCE
	$(call run_stage,$*,pins,$< flow/pin_order.tcl flow/$*.tcl $(FLOW_COMMON),\
	  $(call flow_env,$*) $(PNR_RUN) flow/pin_order.tcl,$(BUILD)/$*/views/$*.pins.txt)

pin-orders: $(addsuffix /pins.stamp,$(addprefix $(BUILD)/,$(HANDOFF_LEVELS)))

# CHAIN DEFINITIONS
# They are checked against the routed netlists of the views, so the views come first.
$(BUILD)/meq_antenna/views/meq_antenna.chains.txt: $(BUILD)/meq_antenna/views.stamp
$(BUILD)/meq_top/views/meq_top.chains.txt: $(BUILD)/meq_top/views.stamp

# IR MAPS
# The maps in doc/images are drawn again once the routed layout is newer than they are.
# Where the sign-off's power and IR report is older than the layout too, that run comes
# first and takes about ten minutes a level. The top's maps wait for the partition's, whose
# shift figures they read.
ir_maps = doc/images/ir_func_$(1).png doc/images/ir_shift_$(1).png

$(call ir_maps,meq_antenna) &: $(BUILD)/meq_antenna/12_eco.stamp
	@$(MAKE) --no-print-directory ir-pictures-antenna

$(call ir_maps,meq_top) &: $(BUILD)/meq_top/12_eco.stamp | $(call ir_maps,meq_antenna)
	@$(MAKE) --no-print-directory ir-pictures-top

handoff-meq_antenna: $(BUILD)/meq_antenna/views/meq_antenna.chains.txt $(call ir_maps,meq_antenna)
handoff-meq_top: $(BUILD)/meq_top/views/meq_top.chains.txt $(call ir_maps,meq_top)

# COLLECTION
# The kit has one set of extraction rules, so the views hold the same SPEF under each
# corner's name. It is handed off once, and the target fails if a corner's copy differs,
# since the hand-off notes then no longer hold.
# $(1) level
one_extraction = for corner in $(filter-out SS,$(HANDOFF_CORNERS)); do \
	  cmp -s $(BUILD)/$(1)/views/$(1)_SS.spef $(BUILD)/$(1)/views/$(1)_$$corner.spef || \
	  { echo "$(1): the $$corner SPEF differs from the SS one, and the hand-off carries one SPEF for every corner"; \
	    exit 1; }; \
	done

handoff_views = $(1).gds $(1).lef $(1).v $(1).chains.txt $(1).pins.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: $(BUILD)/%/views.stamp $(BUILD)/%/pins.stamp
	@$(call one_extraction,$*)
	@rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$*
	@cp -p $(addprefix $(BUILD)/$*/views/,$(call handoff_views,$*)) $(HANDOFF)/$*/
	@cp -p $(BUILD)/$*/views/$*_SS.spef $(HANDOFF)/$*/$*.spef
	@cp -p $(foreach mode,$(HANDOFF_MODES),constraints/$*_$(mode).sdc) $(HANDOFF)/$*/
	@for workload in func shift; do \
	  cp -p doc/images/ir_$${workload}_$*.png $(HANDOFF)/$*/$*_ir_$$workload.png || exit 1; \
	done
	@cd $(HANDOFF)/$* && sha256sum * > SHA256SUMS
	@echo "$* hand-off: $$(ls $(HANDOFF)/$* | wc -l) files in $(HANDOFF)/$*"
