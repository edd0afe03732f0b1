# STATIC IR DROP
# The sign-off measures the drop of the functional workload. The shift workload is our own
# check, on the routed database of each level, and both get a map in doc/images.
IR_OUT := $(BUILD)/ir
IR_PEAK_FACTOR := 1.25
# Power of each SRAM in shift, in mW
IR_MEMORY_MW := 0.2
IR_PYTHON ?= $(or $(PYTHON_EXE),python3)
# The top's drop is solved by the sign-off's solver (checks/shift_ir.tcl, SOLVE OF THE TOP)
IR_SOLVER ?= openroad
IR_TOP_DATABASE ?= $(TOP_OUT)/final.odb
IR_TOP_SPEF ?= $(TOP_SPEF)
IR_TOP_BUMPS ?= $(BUILD)/meq_top/bumps.tsv
# The sign-off configuration whose power and IR run gives the top's functional map
IR_TOP_CONFIG ?= meq_top
IR_TOP_READY := $(wildcard $(IR_TOP_DATABASE))

.PHONY: check-shift-ir check-shift-ir-antenna check-shift-ir-top check-shift-ir-bad \
  check-bump-sources check-bump-sources-bad ir-pictures ir-pictures-antenna ir-pictures-top

# A level's share of the limit at the measured power, as its locked limits state it.
ir_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)

# $(1) level, $(2) database, $(3) SPEF or nothing, $(4) work folder, $(5) more settings
shift_ir = rm -rf $(strip $(4)) && mkdir -p $(strip $(4)) && $(call closing_env,$(1)) \
	FLOW_OUT=$(CURDIR)/$(strip $(4)) IR_DATABASE=$(abspath $(2)) IR_SPEF=$(if $(strip $(3)),$(abspath $(3))) \
	IR_LIMIT_PCT=$(call ir_limit,$(1)) IR_PEAK_FACTOR=$(IR_PEAK_FACTOR) IR_MEMORY_MW=$(IR_MEMORY_MW) \
	IR_SOLVER=$(IR_SOLVER) $(5) \
	$(PNR_RUN) checks/shift_ir.tcl > $(strip $(4))/shift_ir.log 2>&1

# $(1) work folder; the top's also takes $(2), the partition's work folder for its power
shift_ir_antenna = $(call shift_ir,meq_antenna,$(BUILD)/meq_antenna/final.odb,$(BUILD)/meq_antenna/12_eco.spef,$(1))
shift_ir_top = $(call shift_ir,meq_top,$(IR_TOP_DATABASE),$(wildcard $(IR_TOP_SPEF)),$(1),\
	IR_BUMPS=$(abspath $(IR_TOP_BUMPS)) IR_PARTITION_FIGURES=$(CURDIR)/$(2)/shift_ir.figures)

# SHIFT CHECK
# The top joins in once its routed database exists.
check-shift-ir: check-shift-ir-antenna $(if $(IR_TOP_READY),check-shift-ir-top)
	@$(if $(IR_TOP_READY),,echo "NOTE  meq_top is not checked: $(IR_TOP_DATABASE) does not exist yet")

check-shift-ir-antenna: antenna-route
	@$(call shift_ir_antenna,$(IR_OUT)/shift_meq_antenna); status=$$?; \
	  $(call verdict,$(IR_OUT)/shift_meq_antenna/shift_ir.log)

check-shift-ir-top: check-shift-ir-antenna $(IR_TOP_DATABASE) $(IR_TOP_BUMPS)
	@$(call shift_ir_top,$(IR_OUT)/shift_meq_top,$(IR_OUT)/shift_meq_antenna); status=$$?; \
	  $(call verdict,$(IR_OUT)/shift_meq_top/shift_ir.log)

# The case feeds each rail of the routed partition through a single pin shape.
IR_CASE := tests/cases/ir_one_pin
IR_CASE_DATABASE := $(IR_OUT)/ir_one_pin_database
check-shift-ir-bad: antenna-route
	@rm -rf $(IR_CASE_DATABASE) && mkdir -p $(IR_CASE_DATABASE)
	@FLOW_ROOT=$(CURDIR) IR_CASE_DATABASE=$(BUILD)/meq_antenna/final.odb IR_CASE_OUT=$(IR_CASE_DATABASE)/final.odb \
	  $(PNR_RUN) $(IR_CASE)/one_pin.tcl > $(IR_CASE_DATABASE)/one_pin.log 2>&1 \
	  || { tail -5 $(IR_CASE_DATABASE)/one_pin.log; exit 1; }
	@$(call shift_ir,meq_antenna,$(IR_CASE_DATABASE)/final.odb,$(BUILD)/meq_antenna/12_eco.spef,$(IR_OUT)/ir_one_pin); \
	  status=$$?; $(call expect_failure,$(IR_OUT)/ir_one_pin/shift_ir.log,$(IR_CASE))

# SUPPLY SOURCES
# The sign-off feeds the top at the points of its bump table, which its configuration holds
# as a copy (flow/bump_sources.py write).
check-bump-sources: top-place
	@mkdir -p $(IR_OUT); python3 flow/bump_sources.py check $(IR_TOP_BUMPS) signoff/meq_top.toml \
	  > $(IR_OUT)/bump_sources.log 2>&1; status=$$?; $(call verdict,$(IR_OUT)/bump_sources.log)

BUMP_CASE := tests/cases/bump_moved
check-bump-sources-bad:
	@mkdir -p $(IR_OUT); python3 flow/bump_sources.py check $(BUMP_CASE)/bumps.tsv $(BUMP_CASE)/sources.toml \
	  > $(IR_OUT)/bump_moved.log 2>&1; status=$$?; $(call expect_failure,$(IR_OUT)/bump_moved.log,$(BUMP_CASE))

# MAPS
# The functional drop comes from the sign-off's own IR check, solved at the measured power
# and drawn at the peak factor. The shift drop is solved again in a folder of its own, and
# a map is drawn whether its level passes or not.
$(IR_OUT)/signoff_%/report.json: $(BUILD)/%/final.def
	@mkdir -p $(IR_OUT)
	@echo "sign-off power and IR of $*, about 10 minutes"
	@signoff run signoff/$*.toml --only power,ir -j $(THREADS) --out $(IR_OUT)/signoff_$* \
	  > $(IR_OUT)/signoff_$*.log 2>&1; grep "^PASS\|^FAIL\|^SIGNOFF" $(IR_OUT)/signoff_$*.log; \
	  test -s $(IR_OUT)/signoff_$*/ir/VDD.voltage.csv && test -s $(IR_OUT)/signoff_$*/ir/VSS.voltage.csv \
	  || { echo "no IR solution in $(IR_OUT)/signoff_$*, see $(IR_OUT)/signoff_$*.log"; exit 1; }

# $(1) level, $(2) run folder, $(3) workload
ir_map = $(IR_PYTHON) checks/ir_map.py --run $(2) --workload $(3) --level $(1) \
	--outline $(IR_OUT)/map_$(1)/outline.tsv --factor $(IR_PEAK_FACTOR) --limit-pct $(call ir_limit,$(1)) \
	--out doc/images/ir_$(3)_$(1).png

ir-pictures: ir-pictures-antenna $(if $(IR_TOP_READY),ir-pictures-top)
	@$(if $(IR_TOP_READY),,echo "NOTE  no maps of meq_top: $(IR_TOP_DATABASE) does not exist yet")

ir-pictures-antenna: antenna-route $(IR_OUT)/signoff_meq_antenna/report.json
	@$(call shift_ir_antenna,$(IR_OUT)/map_meq_antenna); test -s $(IR_OUT)/map_meq_antenna/shift_ir.figures \
	  || { tail -20 $(IR_OUT)/map_meq_antenna/shift_ir.log; exit 1; }
	@mkdir -p doc/images
	@$(call ir_map,meq_antenna,$(IR_OUT)/map_meq_antenna,shift)
	@$(call ir_map,meq_antenna,$(IR_OUT)/signoff_meq_antenna,func)

ir-pictures-top: ir-pictures-antenna $(IR_TOP_DATABASE) $(IR_TOP_BUMPS) $(IR_OUT)/signoff_$(IR_TOP_CONFIG)/report.json
	@$(call shift_ir_top,$(IR_OUT)/map_meq_top,$(IR_OUT)/map_meq_antenna); \
	  test -s $(IR_OUT)/map_meq_top/shift_ir.figures || { tail -20 $(IR_OUT)/map_meq_top/shift_ir.log; exit 1; }
	@$(call ir_map,meq_top,$(IR_OUT)/map_meq_top,shift)
	@$(call ir_map,meq_top,$(IR_OUT)/signoff_$(IR_TOP_CONFIG),func)
