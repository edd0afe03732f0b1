# SHIFT SUPPLY CURRENT
# The routed netlists shift random data through every chain with the delays of their own
# parasitics, the top on the partition's netlist under its four instances. Each toggle over
# a few shift periods, once the chains are full, is turned into the charge that it draws
# from the supply, and the charge is binned over one period, per phase.
CURRENT_OUT := $(BUILD)/shift_current
CURRENT_VIEWS := $(CURRENT_OUT)/views
CURRENT_CORNER ?= TT
CURRENT_PERIODS ?= 8
CURRENT_BIN_PS ?= 10
# Limits: release 1.2's figures measured the same way (runs/, record 19: 151.13 mA in a 10 ps
# bin, 99.00 mA over 100 ps, 28.87 mA mean) plus the 5% that the README's targets allow.
CURRENT_PEAK_LIMIT_MA ?= 158.69
CURRENT_PEAK_100PS_LIMIT_MA ?= 103.95
CURRENT_MEAN_LIMIT_MA ?= 30.31
CURRENT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CURRENT_SPEF_meq_antenna ?= $(BUILD)/meq_antenna/12_eco.spef
CURRENT_SPEF_meq_top ?= $(TOP_SPEF)
CURRENT_INPUTS := checks/shift_current_views.tcl checks/shift_current.py checks/scan_shift_setup.tcl checks/scan_chains.tcl \
  checks/scan_shift_tb.sv $(BUILD)/meq_antenna/final.odb $(TOP_OUT)/final.odb \
  $(CURRENT_SPEF_meq_antenna) $(CURRENT_SPEF_meq_top) $(SCAN_ROUTED_meq_antenna) $(SCAN_ROUTED_meq_top)

.PHONY: shift-current shift-current-bad

# Delays, net loads and connections of one level. $(1) level, $(2) its build folder
current_views = $(call closing_env,$(1)) CURRENT_CORNER=$(CURRENT_CORNER) \
	CURRENT_DATABASE=$(abspath $(2))/final.odb CURRENT_SPEF=$(abspath $(CURRENT_SPEF_$(1))) \
	CURRENT_OUT=$(abspath $(CURRENT_VIEWS)) $(PNR_RUN) checks/shift_current_views.tcl \
	> $(CURRENT_VIEWS)/$(1).log 2>&1 || { tail -5 $(CURRENT_VIEWS)/$(1).log; exit 1; }

# $(1) work folder
current_testbench = FLOW_ROOT=$(CURDIR) SCAN_NETLIST=$(SCAN_ROUTED_meq_top) SCAN_DEFINITION=$(CHAIN_DEFINITION_meq_top) \
	SCAN_PARTITION_NETLISTS=$(SCAN_ROUTED_meq_antenna) SCAN_OUT=$(1) tclsh checks/scan_shift_setup.tcl > $(1)/run.log 2>&1

# The testbench flags every scan-out change off the phase edge, which delays always give, so
# the simulation's exit is left to the analysis, which reads its log. $(1) work folder
current_simulation = $(CURRENT_PYTHON) checks/shift_current.py setup --views $(CURRENT_VIEWS) \
	--header $(1)/level.svh --work $(1) --periods $(CURRENT_PERIODS) >> $(1)/run.log 2>&1 \
	|| { tail -5 $(1)/run.log; exit 1; }; \
	$(call timed_shift_simulation,$(1)/current.f,scan_shift_tb shift_current_dump,$(1)/sdf.list) > $(1)/sim.log 2>&1

# $(1) work folder, $(2) more options
current_analysis = $(CURRENT_PYTHON) checks/shift_current.py analyze --views $(CURRENT_VIEWS) \
	--vcd $(1)/shift.vcd --sim-log $(1)/sim.log --chains $$(grep -c '^chain ' $(CHAIN_DEFINITION_meq_top)) \
	--corner $(CURRENT_CORNER) --periods $(CURRENT_PERIODS) --bin-ps $(CURRENT_BIN_PS) --memory-mw $(IR_MEMORY_MW) \
	--peak-limit-ma $(CURRENT_PEAK_LIMIT_MA) --peak-100ps-limit-ma $(CURRENT_PEAK_100PS_LIMIT_MA) \
	--mean-limit-ma $(CURRENT_MEAN_LIMIT_MA) \
	--csv $(1)/current.csv --summary $(1)/summary.txt --unknown $(1)/unknown.txt $(2) >> $(1)/run.log 2>&1

shift-current: top-chain-definition
	@$(MAKE) --no-print-directory $(CURRENT_OUT)/summary.txt

# The summary is written only by a run that passes.
CURRENT_RUN := $(CURRENT_OUT)/staggered
$(CURRENT_OUT)/summary.txt: $(CURRENT_INPUTS)
	@rm -rf $(CURRENT_OUT) && mkdir -p $(CURRENT_VIEWS) $(CURRENT_RUN)
	@$(call current_views,meq_antenna,$(BUILD)/meq_antenna)
	@$(call current_views,meq_top,$(TOP_OUT))
	@$(call current_testbench,$(CURRENT_RUN)) || { tail -5 $(CURRENT_RUN)/run.log; exit 1; }
	@start=$$(date +%s); $(call current_simulation,$(CURRENT_RUN)); \
	  $(call current_analysis,$(CURRENT_RUN)); status=$$?; \
	  echo "NOTE  simulation and analysis took $$(( $$(date +%s) - start )) s" >> $(CURRENT_RUN)/run.log; \
	  $(call verdict,$(CURRENT_RUN)/run.log)
	@cp $(CURRENT_RUN)/current.csv $(CURRENT_OUT)/current.csv
	@cp $(CURRENT_RUN)/summary.txt $@

# The case moves the shift clocks of all five phases onto the rising edge of phase 0. The
# phase check must fail, and the peak must rise above the staggered design's.
CURRENT_CASE := tests/cases/shift_one_edge
CURRENT_ONE_EDGE := $(CURRENT_OUT)/one_edge
shift-current-bad: $(CURRENT_OUT)/summary.txt
	@rm -rf $(CURRENT_ONE_EDGE) && mkdir -p $(CURRENT_ONE_EDGE)
	@$(call current_testbench,$(CURRENT_ONE_EDGE)) || { tail -5 $(CURRENT_ONE_EDGE)/run.log; exit 1; }
	@sed -i -f $(CURRENT_CASE)/one_edge.sed $(CURRENT_ONE_EDGE)/level.svh
	@if grep -q "phase_clock\[[1-4]\]" $(CURRENT_ONE_EDGE)/level.svh; then \
	  echo "$(CURRENT_CASE) no longer moves every phase"; exit 1; fi
	@$(call current_simulation,$(CURRENT_ONE_EDGE)); \
	  $(call current_analysis,$(CURRENT_ONE_EDGE),--reference $(CURRENT_OUT)/summary.txt); status=$$?; \
	  $(call expect_failure,$(CURRENT_ONE_EDGE)/run.log,$(CURRENT_CASE))
