# SPARE CELLS
# Each level's spare groups, read from its routed DEF against the DEF of detailed placement,
# where the groups were made legal and fixed. Both DEFs must exist, so the check does not
# build the layout itself.
SPARE_PYTHON ?= $(or $(PYTHON_EXE),python3)
SPARE_LEVELS := meq_antenna meq_top
SPARE_BUILD_meq_antenna := $(BUILD)/meq_antenna
SPARE_BUILD_meq_top := $(TOP_OUT)

# Logic areas and LEF files of a level, from its settings
# $(1) level
spare_settings = $(shell printf 'source flow/kit.tcl\nsource flow/%s.tcl\nset words {}\nforeach {name box} $$spare_areas {lappend words --area $$name {*}$$box}\nforeach lef [concat [cell_lefs] [lmap master $$macro_masters {macro_lef $$master}]] {lappend words --lef $$lef}\nputs $$words\n' $(1) | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

# $(1) level, $(2) routed DEF, $(3) DEF of detailed placement, $(4) more options
spare_check = $(SPARE_PYTHON) checks/spare_check.py --level $(1) --final $(2) --placed $(3) \
	$(call spare_settings,$(1)) $(foreach lef,$(VIEW_LEFS_$(1)),--lef $(lef)) $(4)

.PHONY: check-spares check-spares-bad

# Both levels run even when the first fails.
check-spares:
	@mkdir -p $(OWN); failed=0; \
	$(foreach level,$(SPARE_LEVELS),echo "$(level):"; \
	  $(call spare_check,$(level),$(SPARE_BUILD_$(level))/final.def,$(SPARE_BUILD_$(level))/7_dplace.def) \
	    > $(OWN)/spares_$(level).log 2>&1; status=$$?; \
	  ( $(call verdict,$(OWN)/spares_$(level).log) ) || failed=1;) \
	exit $$failed

# The case deletes every cell of one group from a copy of the routed partition.
SPARE_CASE := tests/cases/spare_group_removed
SPARE_CASE_OUT := $(OWN)/spare_group_removed
check-spares-bad:
	@mkdir -p $(SPARE_CASE_OUT)
	@sed -f $(SPARE_CASE)/remove_group.sed $(BUILD)/meq_antenna/final.def > $(SPARE_CASE_OUT)/final.def
	@if cmp -s $(BUILD)/meq_antenna/final.def $(SPARE_CASE_OUT)/final.def; then \
	  echo "$(SPARE_CASE) no longer changes $(BUILD)/meq_antenna/final.def"; exit 1; fi
	@$(call spare_check,meq_antenna,$(SPARE_CASE_OUT)/final.def,$(BUILD)/meq_antenna/7_dplace.def) \
	  > $(SPARE_CASE_OUT)/check.log 2>&1; status=$$?; $(call expect_failure,$(SPARE_CASE_OUT)/check.log,$(SPARE_CASE))

# SPARE TABLES
# Every spare cell of a level with its group and place in the routed DEF, written beside the
# level's views for the hand-off. The table is written whatever the check finds, since a
# hand-off can go out from a layout that misses a target, and the check's tally is shown
# with it.
SPARE_TABLE_meq_antenna ?= $(BUILD)/meq_antenna/views/meq_antenna_spares.tsv
SPARE_TABLE_meq_top ?= $(TOP_OUT)/views/meq_top_spares.tsv

# $(1) level, $(2) level's build folder, $(3) table
spare_table = $(call spare_check,$(1),$(2)/final.def,$(2)/7_dplace.def,--table $(3)) > $(2)/spare_table.log 2>&1; \
	test -s $(3) || { tail -3 $(2)/spare_table.log; echo "$(1): no spare table"; exit 1; }; \
	echo "$(1): wrote $(3), spare check $$(tail -1 $(2)/spare_table.log)"

.PHONY: spare-tables
spare-tables: $(SPARE_TABLE_meq_antenna) $(SPARE_TABLE_meq_top)

$(SPARE_TABLE_meq_antenna): $(BUILD)/meq_antenna/views.stamp FORCE
	@$(call spare_table,meq_antenna,$(BUILD)/meq_antenna,$@)

$(SPARE_TABLE_meq_top): $(BUILD)/meq_top/views.stamp FORCE
	@$(call spare_table,meq_top,$(TOP_OUT),$@)
