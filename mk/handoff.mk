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

handoff-meq_antenna: $(BUILD)/meq_antenna/views/meq_antenna.chains.txt $(call ir_maps,meq_antenna) \
  $(BUILD)/meq_antenna/views/meq_antenna_spares.tsv
handoff-meq_top: $(BUILD)/meq_top/views/meq_top.chains.txt $(call ir_maps,meq_top) \
  $(BUILD)/meq_top/views/meq_top_spares.tsv

# CONSTRAINTS
# The hand-off SDCs are plain SDC, written from the project's constraints on the routed
# layout by flow/handoff_sdc.tcl, which resolves every query, loop and port budget to names
# or numbers. The open timer then reads each one on the level's netlist, without the
# sign-off helper, and any error or warning fails. LEVEL names the settings and constraints
# (flow/LEVEL.tcl, constraints/LEVEL_MODE.sdc). The database, SPEF, netlist and output
# folder are given apart, so that another routed database of a level is handed off the same
# way, for example:
#   make handoff-sdc HANDOFF_SDC_LEVEL=meq_top HANDOFF_SDC_BUILD=../release-1.0/build/meq_top
STA ?= sta

# At the top, shift phases 1 to 4 clock only the partitions, so their budgets are numbers
# at each corner and the mode is written once per corner.
HANDOFF_SDC_CORNER_MODES_meq_top := shift

# The stage stamp beside the database holds the hash of that stage's inputs.
# $(1) database
handoff_run = stage 12_eco in $(patsubst %/,%,$(dir $(1))) (inputs $(shell cut -c1-12 $(dir $(1))12_eco.stamp \
	2>/dev/null || echo unknown), commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown))

# $(1) level, $(2) database, $(3) SPEF, $(4) output folder, $(5) run
handoff_sdc_write = rm -rf $(4) && mkdir -p $(4) && \
	for mode in $(HANDOFF_MODES); do \
	  corners=every; \
	  case " $(HANDOFF_SDC_CORNER_MODES_$(1)) " in *" $$mode "*) corners="$(HANDOFF_CORNERS)";; esac; \
	  for corner in $$corners; do \
	    log=$(4)/write_$${mode}_$$corner.log; start=$$(date +%s); \
	    $(call closing_env,$(1)) FLOW_HANDOFF_MODE=$$mode FLOW_HANDOFF_CORNER=$${corner/every/} \
	      FLOW_HANDOFF_ODB=$(2) FLOW_HANDOFF_SPEF=$(3) FLOW_HANDOFF_SDC_DIR=$(4) FLOW_HANDOFF_RUN="$(5)" \
	      $(PNR_RUN) flow/handoff_sdc.tcl > $$log 2>&1 \
	      || { tail -5 $$log; echo "$(1) $$mode SDC: FAILED, see $$log"; exit 1; }; \
	    echo "$(1) $$mode SDC ($$corner corner): written in $$(( $$(date +%s) - start )) s"; \
	  done; \
	done

# Only the lines between the reader's markers count, since the libraries warn as well.
# $(1) level, $(2) netlist, $(3) SDC files, $(4) log folder
handoff_read_libs = $(call level_libs,$(1)) $(filter %_SS.lib,$(ROUTED_LIBS_$(1)))
handoff_sdc_read = mkdir -p $(4) && : > $(4)/read.log && status=0 && \
	for sdc in $(3); do \
	  name=$$(basename $$sdc .sdc); log=$(4)/read_$$name.log; \
	  SDC_READ_DESIGN=$(1) SDC_READ_NETLIST=$(2) SDC_READ_LIBS="$(call handoff_read_libs,$(1))" \
	    SDC_READ_FILE=$$sdc $(STA) -no_splash -exit checks/handoff_sdc_read.tcl > $$log 2>&1; result=$$?; \
	  found=$$(sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $$log | grep -iE '^\s*\[?(warning|error)'); \
	  if [ $$result -ne 0 ] || ! grep -q "^SDC READ END" $$log || [ -n "$$found" ]; then \
	    [ -n "$$found" ] || found=$$(tail -3 $$log); \
	    echo "$$found" >> $(4)/read.log; echo "$$found" | head -10; \
	    echo "FAIL  $$name.sdc read without the helper, see $$log" | tee -a $(4)/read.log; status=1; \
	  else \
	    echo "PASS  $$name.sdc read without the helper" | tee -a $(4)/read.log; \
	  fi; \
	done

# $(1) level, $(2) database, $(3) SPEF, $(4) netlist, $(5) output folder, $(6) run
handoff_sdc = $(call handoff_sdc_write,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(5)),$(strip $(6))) && \
	$(call handoff_sdc_read,$(strip $(1)),$(strip $(4)),$(strip $(5))/*.sdc,$(strip $(5))); exit $$status

HANDOFF_SDC_LEVEL ?= meq_top
HANDOFF_SDC_BUILD ?= $(BUILD)/$(HANDOFF_SDC_LEVEL)
HANDOFF_SDC_ODB ?= $(HANDOFF_SDC_BUILD)/final.odb
HANDOFF_SDC_SPEF ?= $(HANDOFF_SDC_BUILD)/12_eco.spef
HANDOFF_SDC_NETLIST ?= $(HANDOFF_SDC_BUILD)/views/$(HANDOFF_SDC_LEVEL).v
HANDOFF_SDC_OUT ?= $(HANDOFF_SDC_BUILD)/handoff_sdc
HANDOFF_SDC_RUN ?= $(call handoff_run,$(HANDOFF_SDC_ODB))

.PHONY: handoff-sdc check-handoff-sdc-bad
handoff-sdc:
	@$(call handoff_sdc,$(HANDOFF_SDC_LEVEL),$(HANDOFF_SDC_ODB),$(HANDOFF_SDC_SPEF),$(HANDOFF_SDC_NETLIST),\
	  $(HANDOFF_SDC_OUT),$(HANDOFF_SDC_RUN))

# The reader must fail on the top's committed functional constraints, which source the
# helper and hold loops and variables, and on a plain file that names a port and a cell
# that the top lacks.
HANDOFF_SDC_CASE := tests/cases/handoff_sdc_helper
check-handoff-sdc-bad:
	@$(call handoff_sdc_read,meq_top,$(BUILD)/meq_top/views/meq_top.v,$(strip \
	  constraints/meq_top_func.sdc $(HANDOFF_SDC_CASE)/unmatched.sdc),$(BUILD)/checks/handoff_sdc_helper); \
	  $(call expect_failure,$(BUILD)/checks/handoff_sdc_helper/read.log,$(HANDOFF_SDC_CASE))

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

handoff_views = $(1).gds $(1).lef $(1).v $(1).chains.txt $(1).pins.txt $(1)_spares.tsv \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: $(BUILD)/%/views.stamp $(BUILD)/%/pins.stamp
	@$(call one_extraction,$*)
	@$(call handoff_sdc,$*,$(BUILD)/$*/final.odb,$(BUILD)/$*/views/$*_SS.spef,$(BUILD)/$*/views/$*.v,\
	  $(BUILD)/$*/handoff_sdc,$(call handoff_run,$(BUILD)/$*/final.odb))
	@rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$*
	@cp -p $(addprefix $(BUILD)/$*/views/,$(call handoff_views,$*)) $(HANDOFF)/$*/
	@cp -p $(BUILD)/$*/views/$*_SS.spef $(HANDOFF)/$*/$*.spef
	@cp -p $(BUILD)/$*/handoff_sdc/*.sdc $(HANDOFF)/$*/
	@for workload in func shift; do \
	  cp -p doc/images/ir_$${workload}_$*.png $(HANDOFF)/$*/$*_ir_$$workload.png || exit 1; \
	done
	@cd $(HANDOFF)/$* && sha256sum * > SHA256SUMS
	@echo "$* hand-off: $$(ls $(HANDOFF)/$* | wc -l) files in $(HANDOFF)/$*"
