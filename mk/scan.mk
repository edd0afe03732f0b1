# CHAIN DEFINITIONS
# The hand-off file of each level's scan chains, written beside its other views. It is
# made from the stitched chains and checked link by link against the routed netlist.
# The top's file also holds the partitions' chains, so it is made from the partition's.
# Both read the views as they stand and fail where one is missing.
SCAN_WORK := $(BUILD)/scan
SCAN_ROUTED_meq_antenna ?= $(BUILD)/meq_antenna/views/meq_antenna.v
SCAN_ROUTED_meq_top ?= $(TOP_OUT)/views/meq_top.v
SCAN_STITCHED_meq_antenna ?= $(BUILD)/meq_antenna/6_stitch.chains
# The top regroups its chains by leaf buffer after the tree, so its order is the tree's.
SCAN_STITCHED_meq_top ?= $(TOP_CHAINS)
CHAIN_DEFINITION_meq_antenna ?= $(BUILD)/meq_antenna/views/meq_antenna.chains.txt
CHAIN_DEFINITION_meq_top ?= $(TOP_OUT)/views/meq_top.chains.txt

chain_partition_meq_top = CHAIN_PARTITION=$(CHAIN_DEFINITION_meq_antenna) \
	CHAIN_PARTITION_NETLIST=$(SCAN_ROUTED_meq_antenna)

# $(1) level, $(2) routed netlist, $(3) definition file, $(4) log
chain_definition = mkdir -p $(dir $(strip $(4))) && FLOW_ROOT=$(CURDIR) CHAIN_LEVEL=$(strip $(1)) \
	CHAIN_NETLIST=$(strip $(2)) CHAIN_STITCHED=$(SCAN_STITCHED_$(strip $(1))) $(chain_partition_$(strip $(1))) \
	CHAIN_OUT=$(strip $(3)) tclsh checks/chain_definition.tcl > $(4) 2>&1

.PHONY: chain-definitions antenna-chain-definition top-chain-definition check-scan-shift-routed \
  check-scan-shift-routed-top check-scan-shift-routed-bad
chain-definitions: antenna-chain-definition top-chain-definition
antenna-chain-definition: $(CHAIN_DEFINITION_meq_antenna)
top-chain-definition: $(CHAIN_DEFINITION_meq_top)

$(CHAIN_DEFINITION_meq_antenna): checks/chain_definition.tcl FORCE
	@$(call chain_definition,meq_antenna,$(SCAN_ROUTED_meq_antenna),$@,$(SCAN_WORK)/chains_meq_antenna.log); \
	  status=$$?; $(call verdict,$(SCAN_WORK)/chains_meq_antenna.log)

$(CHAIN_DEFINITION_meq_top): $(CHAIN_DEFINITION_meq_antenna) FORCE
	@$(call chain_definition,meq_top,$(SCAN_ROUTED_meq_top),$@,$(SCAN_WORK)/chains_meq_top.log); \
	  status=$$?; $(call verdict,$(SCAN_WORK)/chains_meq_top.log)

# SCAN SHIFT ON THE ROUTED NETLISTS
# The simulation takes every chain's ports, phase, length and polarity from the chain
# definition, so it also checks the hand-off file. The top runs on the partition's routed
# netlist under its four instances.
# $(1) level netlist, $(2) chain definition, $(3) work folder, $(4) partition netlists, $(5) log
scan_shift_routed = mkdir -p $(strip $(3)); start=$$(date +%s); FLOW_ROOT=$(CURDIR) SCAN_NETLIST=$(strip $(1)) \
	SCAN_DEFINITION=$(strip $(2)) SCAN_PARTITION_NETLISTS="$(strip $(4))" SCAN_OUT=$(strip $(3)) \
	tclsh checks/scan_shift_setup.tcl >> $(5) 2>&1 && $(call netlist_simulation,$(strip $(3))/files.f,scan_shift_tb) >> $(5) 2>&1; \
	status=$$?; echo "NOTE  setup and simulation took $$(( $$(date +%s) - start )) s" >> $(5)

check-scan-shift-routed: $(CHAIN_DEFINITION_meq_antenna)
	@rm -f $(SCAN_WORK)/routed_meq_antenna/sim.log
	@$(call scan_shift_routed,$(SCAN_ROUTED_meq_antenna),$(CHAIN_DEFINITION_meq_antenna),\
	  $(SCAN_WORK)/routed_meq_antenna,,$(SCAN_WORK)/routed_meq_antenna/sim.log); \
	  $(call verdict,$(SCAN_WORK)/routed_meq_antenna/sim.log)

check-scan-shift-routed-top: $(CHAIN_DEFINITION_meq_top)
	@rm -f $(SCAN_WORK)/routed_meq_top/sim.log
	@$(call scan_shift_routed,$(SCAN_ROUTED_meq_top),$(CHAIN_DEFINITION_meq_top),\
	  $(SCAN_WORK)/routed_meq_top,$(SCAN_ROUTED_meq_antenna),$(SCAN_WORK)/routed_meq_top/sim.log); \
	  $(call verdict,$(SCAN_WORK)/routed_meq_top/sim.log)

# One link of the routed partition is cut on the fly. The chain definition must refuse
# the cut netlist, and the simulation of it must fail on that chain alone.
ROUTED_SCAN_CASE := $(SCAN_CASE)/routed
ROUTED_CUT := $(SCAN_WORK)/routed_chain_broken
check-scan-shift-routed-bad: $(CHAIN_DEFINITION_meq_antenna)
	@rm -rf $(ROUTED_CUT) && mkdir -p $(ROUTED_CUT)
	@tclsh $(SCAN_CASE)/cut_link.tcl $(SCAN_ROUTED_meq_antenna) $(CHAIN_DEFINITION_meq_antenna) 2 200 \
	  $(ROUTED_CUT)/netlist.v
	@$(call chain_definition,meq_antenna,$(ROUTED_CUT)/netlist.v,$(ROUTED_CUT)/meq_antenna.chains.txt,\
	  $(ROUTED_CUT)/case.log); \
	  $(call scan_shift_routed,$(ROUTED_CUT)/netlist.v,$(CHAIN_DEFINITION_meq_antenna),$(ROUTED_CUT),,\
	  $(ROUTED_CUT)/case.log); $(call expect_failure,$(ROUTED_CUT)/case.log,$(ROUTED_SCAN_CASE))
