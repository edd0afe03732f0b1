# CAPTURE ON THE ROUTED NETLISTS
# Every chain is loaded with a random pattern, captured by one core_clk pulse in capture
# mode and unloaded, first without delays and then with the routed delays of each corner.
# The timed unload must equal the one without delays bit for bit, with no timing check
# violated. The top runs on the partition's routed netlist and delays under its four
# instances, so all 28 chains take part.
CAPTURE := $(BUILD)/capture
CAPTURE_CORNERS ?= SS FF
# The slow corner takes the late value of each delay and the fast corner the early one.
CAPTURE_DELAY_SS := max
CAPTURE_DELAY_FF := min
CAPTURE_ROUTED_meq_antenna ?= $(BUILD)/meq_antenna/views/meq_antenna.v
CAPTURE_ROUTED_meq_top ?= $(TOP_OUT)/views/meq_top.v
CAPTURE_DEFINITION_meq_antenna ?= $(BUILD)/meq_antenna/views/meq_antenna.chains.txt
CAPTURE_DEFINITION_meq_top ?= $(TOP_OUT)/views/meq_top.chains.txt

.PHONY: check-capture check-capture-top check-capture-bad

# DELAY FILES
# $(1) level, $(2) corner, $(3) SDF, $(4) more settings, $(5) level's build folder, $(6) its SPEF
capture_sdf = mkdir -p $(dir $(3)) && FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(1) FLOW_OUT=$(CURDIR)/$(strip $(5)) \
	FLOW_THREADS=$(THREADS) CAPTURE_CORNER=$(2) CAPTURE_DATABASE=$(strip $(5))/final.odb \
	CAPTURE_SPEF=$(strip $(6)) CAPTURE_SDF=$(3) $(4) \
	$(PNR_RUN) checks/capture_sdf.tcl > $(basename $(3)).log 2>&1 \
	|| { tail -5 $(basename $(3)).log; echo "no delays of $(1) at $(2)"; exit 1; }

$(CAPTURE)/meq_antenna/meq_antenna_%.sdf: $(BUILD)/meq_antenna/final.odb $(BUILD)/meq_antenna/12_eco.spef \
  checks/capture_sdf.tcl
	@$(call capture_sdf,meq_antenna,$*,$@,,$(BUILD)/meq_antenna,$(BUILD)/meq_antenna/12_eco.spef)

# The top's rule also writes a copy of the partition's delays for each instance.
$(CAPTURE)/meq_top/meq_top_%.sdf: $(TOP_OUT)/final.odb $(TOP_SPEF) \
  $(ROUTED_VIEWS)/meq_antenna_%.lib $(CAPTURE)/meq_antenna/meq_antenna_%.sdf checks/capture_sdf.tcl
	@$(call capture_sdf,meq_top,$*,$@,FLOW_VIEW_LEFS=$(ROUTED_VIEWS)/meq_antenna.lef \
	  FLOW_VIEW_LIBS=$(ROUTED_VIEWS)/meq_antenna_$*.lib CAPTURE_PARTITION_SDF=$(CAPTURE)/meq_antenna/meq_antenna_$*.sdf,\
	  $(TOP_OUT),$(TOP_SPEF))

# RUNS
# The violations are counted whether the run passed or not.
# $(1) work folder, $(2) corner, $(3) log
capture_timed = echo "NOTE  run with the $(2) delays ($(CAPTURE_DELAY_$(2)))" >> $(3) \
	&& { $(call timed_netlist_simulation,$(1)/files.f,capture_tb,$(1)/sdf_$(2).txt,$(CAPTURE_DELAY_$(2)),\
	  $(1)/violations_$(2).txt) +timed +cells=$(1)/cells.txt +reference_in=$(1)/reference.txt >> $(3) 2>&1; \
	  simulated=$$?; violations=1; \
	  if [ ! -f $(1)/violations_$(2).txt ]; then \
	    echo "FAIL  no timing check report with the $(2) delays" >> $(3); \
	  else violations=$(call timing_violations,$(1)/violations_$(2).txt); fi; \
	  if [ $$violations -gt 0 ] && [ -f $(1)/violations_$(2).txt ]; then \
	    echo "FAIL  $$violations timing check violations with the $(2) delays, see $(1)/violations_$(2).txt" >> $(3); \
	  fi; [ $$simulated -eq 0 ] && [ $$violations -eq 0 ]; }

# $(1) level netlist, $(2) chain definition, $(3) work folder, $(4) partition netlists,
# $(5) SDF folder, $(6) corners, $(7) log
capture_check = rm -rf $(strip $(3)) $(strip $(7)) && mkdir -p $(strip $(3)) && start=$$(date +%s); \
	FLOW_ROOT=$(CURDIR) CAPTURE_NETLIST=$(strip $(1)) CAPTURE_DEFINITION=$(strip $(2)) \
	CAPTURE_PARTITION_NETLISTS="$(strip $(4))" CAPTURE_OUT=$(strip $(3)) CAPTURE_SDF_ROOT=$(strip $(5)) \
	CAPTURE_CORNERS="$(strip $(6))" tclsh checks/capture_setup.tcl >> $(7) 2>&1 \
	&& echo "NOTE  run without delays" >> $(7) \
	&& $(call netlist_simulation,$(strip $(3))/files.f,capture_tb) +cells=$(strip $(3))/cells.txt \
	  +reference_out=$(strip $(3))/reference.txt >> $(7) 2>&1 \
	$(foreach corner,$(6),&& $(call capture_timed,$(strip $(3)),$(corner),$(7))); \
	status=$$?; echo "NOTE  setup and runs took $$(( $$(date +%s) - start )) s" >> $(7)

CAPTURE_SDF_meq_antenna = $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE)/meq_antenna/meq_antenna_$(corner).sdf)
CAPTURE_SDF_meq_top = $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE)/meq_top/meq_top_$(corner).sdf)

check-capture: $(CAPTURE_DEFINITION_meq_antenna) $(CAPTURE_SDF_meq_antenna)
	@$(call capture_check,$(CAPTURE_ROUTED_meq_antenna),$(CAPTURE_DEFINITION_meq_antenna),\
	  $(CAPTURE)/run_meq_antenna,,$(CAPTURE),$(CAPTURE_CORNERS),$(CAPTURE)/meq_antenna.log); \
	  $(call verdict,$(CAPTURE)/meq_antenna.log)

check-capture-top: $(CAPTURE_DEFINITION_meq_top) $(CAPTURE_SDF_meq_top)
	@$(call capture_check,$(CAPTURE_ROUTED_meq_top),$(CAPTURE_DEFINITION_meq_top),\
	  $(CAPTURE)/run_meq_top,$(CAPTURE_ROUTED_meq_antenna),$(CAPTURE),$(CAPTURE_CORNERS),$(CAPTURE)/meq_top.log); \
	  $(call verdict,$(CAPTURE)/meq_top.log)

# BAD CASE
# The clock buffer of one flop of the partition's chain 2 is made 600 ps late in a copy of
# the slow delays. The flops on its net then take their neighbours' next values, so the
# timed unload must differ from the one without delays.
CAPTURE_CASE := tests/cases/capture_clock_late
CAPTURE_LATE := $(CAPTURE)/clock_late
check-capture-bad: $(CAPTURE_DEFINITION_meq_antenna) $(CAPTURE)/meq_antenna/meq_antenna_SS.sdf
	@rm -rf $(CAPTURE_LATE) && mkdir -p $(CAPTURE_LATE)/sdf/meq_antenna
	@tclsh $(CAPTURE_CASE)/late_leaf.tcl $(CAPTURE_ROUTED_meq_antenna) $(CAPTURE_DEFINITION_meq_antenna) 2 200 \
	  $(CAPTURE)/meq_antenna/meq_antenna_SS.sdf 600 $(CAPTURE_LATE)/sdf/meq_antenna/meq_antenna_SS.sdf
	@$(call capture_check,$(CAPTURE_ROUTED_meq_antenna),$(CAPTURE_DEFINITION_meq_antenna),$(CAPTURE_LATE)/run,,\
	  $(CAPTURE_LATE)/sdf,SS,$(CAPTURE_LATE)/case.log); $(call expect_failure,$(CAPTURE_LATE)/case.log,$(CAPTURE_CASE))
