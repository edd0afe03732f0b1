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
