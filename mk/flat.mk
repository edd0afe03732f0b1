# FLAT TIMING AND CLOCK FIGURES
# The top is timed with its four partitions as routed netlists, each copy annotated with
# the partition's SPEF, in one session per mode and corner as sign-off times a level.
FLAT := $(BUILD)/flat
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= SS FF
FLAT_JOBS ?= 2
FLAT_PARTITION_NETLIST ?= $(BUILD)/meq_antenna/views/meq_antenna.v
FLAT_PARTITION_SPEF ?= $(BUILD)/meq_antenna/views/meq_antenna_SS.spef
# Setup at this corner must reach the README's target; every other check passes at zero.
FLAT_SETUP_TARGET_PS ?= 15
FLAT_SETUP_TARGET_CORNER ?= SS

# A top database without views (FLAT_TOP_ODB) gives its netlist here, with parasitics
# estimated from its routes. FLAT_TOP_SPEF=none leaves the top's wires ideal.
FLAT_TOP_ODB ?=
ifeq ($(FLAT_TOP_ODB),)
FLAT_TOP_NETLIST ?= $(TOP_OUT)/views/meq_top.v
FLAT_TOP_SPEF ?= $(TOP_SPEF)
FLAT_TOP_FROM_ODB :=
else
FLAT_TOP_NETLIST ?= $(FLAT)/from_odb/meq_top.v
FLAT_TOP_SPEF ?= $(FLAT)/from_odb/meq_top_estimated.spef
FLAT_TOP_FROM_ODB := flat-top-from-odb
endif
FLAT_TOP_SPEF_ESTIMATED := $(if $(filter $(FLAT)/from_odb/meq_top_estimated.spef,$(FLAT_TOP_SPEF)),1,0)

.PHONY: flat-top-from-odb check-flat-timing check-flat-timing-bad check-clocks check-clocks-bad

flat-top-from-odb:
	@test -n "$(FLAT_TOP_ODB)" || { echo "FLAT_TOP_ODB is not set"; exit 1; }
	@rm -rf $(FLAT)/from_odb && mkdir -p $(FLAT)/from_odb
	@FLOW_ROOT=$(CURDIR) FLAT_OUT=$(FLAT)/from_odb FLAT_TOP_ODB=$(FLAT_TOP_ODB) \
	  $(PNR_RUN) checks/flat_from_odb.tcl > $(FLAT)/from_odb/write.log 2>&1 \
	  || { tail $(FLAT)/from_odb/write.log; echo "no netlist from $(FLAT_TOP_ODB)"; exit 1; }
	@echo "wrote $(FLAT)/from_odb/meq_top.v and meq_top_estimated.spef from $(FLAT_TOP_ODB)"

# $(1) output folder, $(2) further variables
flat_env = FLOW_ROOT=$(CURDIR) FLAT_OUT=$(1) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_SETUP_TARGET_PS=$(FLAT_SETUP_TARGET_PS) FLAT_SETUP_TARGET_CORNER=$(FLAT_SETUP_TARGET_CORNER) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_SPEF_ESTIMATED=$(FLAT_TOP_SPEF_ESTIMATED) \
	FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) $(2)

# Sessions run side by side, each with its own log. The summary fails a session that
# left no result, so a crash or a missing input fails the check.
# $(1) script, $(2) output folder, $(3) sessions as MODE_CORNER, $(4) further variables
flat_sessions = rm -rf $(2) && mkdir -p $(2) && \
	printf '%s\n' $(3) | xargs -P $(FLAT_JOBS) -I @ bash -c 'session=@; \
	  FLAT_MODE=$${session%_*} FLAT_CORNER=$${session\#\#*_} $(call flat_env,$(2),$(4)) \
	  $(PNR_RUN) $(1) > $(2)/$$session.log 2>&1'; \
	FLAT_SESSIONS="$(3)" $(call flat_env,$(2),$(4)) tclsh checks/flat_summary.tcl > $(2)/summary.log 2>&1

flat_session_list = $(foreach mode,$(1),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

check-flat-timing: $(FLAT_TOP_FROM_ODB)
	@$(call flat_sessions,checks/flat_timing.tcl,$(FLAT)/timing,$(call flat_session_list,$(FLAT_MODES)),); \
	  status=$$?; $(call verdict,$(FLAT)/timing/summary.log)

check-clocks: $(FLAT_TOP_FROM_ODB)
	@$(call flat_sessions,checks/clock_figures.tcl,$(FLAT)/clocks,$(call flat_session_list,$(FLAT_MODES)),); \
	  status=$$?; $(call verdict,$(FLAT)/clocks/summary.log)

# The timing case shortens the core clock in a copy of the functional constraints. The
# clock cases delay the phase of u_ant1 at its port in shift mode, and the core clock of
# u_ant1 in capture mode.
FLAT_PERIOD_CASE := tests/cases/flat_period_short
FLAT_PERIOD_SDC := $(FLAT)/period_short/meq_top_func.sdc
# The margin case raises the functional setup uncertainty by the worst setup slack of the
# check's own run at SS less 7 ps, so that slack stays above zero but below the target.
FLAT_MARGIN_CASE := tests/cases/flat_setup_margin
FLAT_MARGIN_SDC := $(FLAT)/setup_margin/meq_top_func.sdc
FLAT_MARGIN_LEFT_PS := 7
check-flat-timing-bad: $(FLAT_TOP_FROM_ODB)
	@mkdir -p $(dir $(FLAT_PERIOD_SDC))
	@sed -f $(FLAT_PERIOD_CASE)/period.sed constraints/meq_top_func.sdc > $(FLAT_PERIOD_SDC)
	@if cmp -s constraints/meq_top_func.sdc $(FLAT_PERIOD_SDC); then \
	  echo "$(FLAT_PERIOD_CASE) no longer changes constraints/meq_top_func.sdc"; exit 1; fi
	@$(call flat_sessions,checks/flat_timing.tcl,$(FLAT)/period_short/run,func_SS,FLAT_SDC=$(FLAT_PERIOD_SDC)); \
	  status=$$?; $(call expect_failure,$(FLAT)/period_short/run/summary.log,$(FLAT_PERIOD_CASE))
	@mkdir -p $(dir $(FLAT_MARGIN_SDC))
	@worst=$$(awk '$$1 == "PASS" && $$2 == "func" && $$3 == "SS" && $$4 == "setup" {print $$5}' $(FLAT)/timing/summary.log); \
	  test -n "$$worst" || { echo "no passing functional setup at SS in $(FLAT)/timing/summary.log"; exit 1; }; \
	  uncertainty=$$(awk -v worst=$$worst 'BEGIN {printf "%d", 30 + worst - $(FLAT_MARGIN_LEFT_PS)}'); \
	  sed "s/^set_clock_uncertainty -setup 30 /set_clock_uncertainty -setup $$uncertainty /" \
	    constraints/meq_top_func.sdc > $(FLAT_MARGIN_SDC); \
	  if cmp -s constraints/meq_top_func.sdc $(FLAT_MARGIN_SDC); then \
	    echo "$(FLAT_MARGIN_CASE) no longer changes constraints/meq_top_func.sdc"; exit 1; fi; \
	  echo "setup uncertainty 30 -> $$uncertainty ps, from a worst slack of $$worst ps"
	@$(call flat_sessions,checks/flat_timing.tcl,$(FLAT)/setup_margin/run,func_SS,FLAT_SDC=$(FLAT_MARGIN_SDC)); \
	  status=$$?; $(call expect_failure,$(FLAT)/setup_margin/run/summary.log,$(FLAT_MARGIN_CASE))

FLAT_CLOCK_CASE := tests/cases/clock_phase_late
FLAT_CAPTURE_SKEW_CASE := tests/cases/capture_skew_high
check-clocks-bad: $(FLAT_TOP_FROM_ODB)
	@$(call flat_sessions,checks/clock_figures.tcl,$(FLAT)/phase_late,shift_SS,FLAT_EXTRA=$(FLAT_CLOCK_CASE)/delay.tcl); \
	  status=$$?; $(call expect_failure,$(FLAT)/phase_late/summary.log,$(FLAT_CLOCK_CASE))
	@$(call flat_sessions,checks/clock_figures.tcl,$(FLAT)/capture_skew_high,capture_SS,FLAT_EXTRA=$(FLAT_CAPTURE_SKEW_CASE)/delay.tcl); \
	  status=$$?; $(call expect_failure,$(FLAT)/capture_skew_high/summary.log,$(FLAT_CAPTURE_SKEW_CASE))
