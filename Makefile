include tools/tools.mk

SHELL := /bin/bash
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

RTL ?= $(sort $(wildcard rtl/*.sv))
SDC_meq_antenna ?= constraints/meq_antenna_flow.sdc
SDC_meq_top ?= constraints/meq_top_flow.sdc

VIEW_LEFS_meq_top := $(CURDIR)/$(BUILD)/meq_antenna/meq_antenna.lef
VIEW_LIBS_meq_top := $(CURDIR)/$(BUILD)/meq_antenna/meq_antenna.lib

FLOW_COMMON := flow/kit.tcl flow/common.tcl $(TOOL_FILES)

flow_env = FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(1) FLOW_OUT=$(CURDIR)/$(BUILD)/$(1) \
	FLOW_SDC=$(abspath $(SDC_$(1))) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
	FLOW_VIEW_LEFS="$(VIEW_LEFS_$(1))" FLOW_VIEW_LIBS="$(VIEW_LIBS_$(1))" FLOW_RTL="$(abspath $(RTL))"

# TARGETS
# The partition goes first, through 6_stitch for CI and on to its placed views. The top
# is placed on those views.
.PHONY: antenna-gplace antenna-place top-place antenna-equivalence check-floorplan \
  check-floorplan-top check-floorplan-bad pictures figures clean
antenna-gplace: $(BUILD)/meq_antenna/6_stitch.stamp
antenna-place: $(BUILD)/meq_antenna/abstract.stamp
top-place: $(BUILD)/meq_top/7_dplace.stamp

# STAGE STAMPS
# A stage runs again only when the content of its inputs changes. Its stamp holds the
# hash of those inputs, and the stamp of the stage before is one of them, so a change
# restarts the flow from the stage that it touches.
# Inputs are named relative to the checkout in the hash too, so a clone elsewhere reuses a
# build copied from another.
# A stage's log names files relative to the checkout, with the build folder by its link
# rather than its target, so that lines from it read the same on any machine.
# $(1) level, $(2) stage, $(3) inputs, $(4) command, $(5) output that must exist,
# $(6) settings from make's command line that change the stage's result, if any
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$( { for file in $(3); do echo "== $${file#$(CURDIR)/}"; cat $$file || exit 1; done; \
	  $(if $(strip $(6)),echo "== settings $(strip $(6))";) } | sha256sum | cut -c1-64); \
	test -n "$$hash" || exit 1; \
	stamp=$(BUILD)/$(1)/$(2).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -f $(5) ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $$stamp; echo "$(1) $(2): running"; start=$$(date +%s); \
	  real_build=$$(cd $(BUILD) && pwd -P); \
	  if $(4) 2>&1 | sed -u -e "s|$$real_build/|$(BUILD)/|g" -e "s|$(CURDIR)/||g" > $(BUILD)/$(1)/$(2).log; \
	    [ $${PIPESTATUS[0]} -eq 0 ]; then \
	    echo $$hash > $$stamp; echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "$(1) $(2): FAILED, see $(BUILD)/$(1)/$(2).log"; tail -20 $(BUILD)/$(1)/$(2).log; exit 1; \
	  fi; \
	fi
endef

.PHONY: FORCE
.SECONDARY:

$(BUILD)/%/1_synth.stamp: FORCE
	$(call run_stage,$*,1_synth,$(RTL) $(SDC_$*) flow/$*.tcl $(FLOW_COMMON) $(VIEW_LIBS_$*),\
	  $(call flow_env,$*) $(SYNTH_RUN),$(BUILD)/$*/1_synth.v)

# One rule per layout stage, each on the stamp of the stage before.
STAGE_INPUTS_7_dplace := flow/spares.tcl

define layout_stage
$(BUILD)/%/$(1).stamp: $(BUILD)/%/$(2).stamp FORCE
	$$(call run_stage,$$*,$(1),$$< flow/$(1).tcl flow/$$*.tcl $$(FLOW_COMMON) $$(VIEW_LEFS_$$*) $$(STAGE_INPUTS_$(1)),\
	  $$(call flow_env,$$*) $$(PNR_RUN) flow/$(1).tcl,$$(BUILD)/$$*/$(1).odb)
endef

$(eval $(call layout_stage,2_floorplan,1_synth))
$(eval $(call layout_stage,3_pdn,2_floorplan))
$(eval $(call layout_stage,4_scan,3_pdn))
$(eval $(call layout_stage,5_gplace,4_scan))
$(eval $(call layout_stage,6_stitch,5_gplace))
$(eval $(call layout_stage,7_dplace,6_stitch))

# PARTITION VIEWS
$(BUILD)/meq_antenna/abstract.stamp: $(BUILD)/meq_antenna/7_dplace.stamp FORCE
	$(call run_stage,meq_antenna,abstract,$< flow/abstract.tcl flow/meq_antenna.tcl $(FLOW_COMMON),\
	  $(call flow_env,meq_antenna) $(PNR_RUN) flow/abstract.tcl,$(BUILD)/meq_antenna/meq_antenna.lib)

$(BUILD)/meq_top/1_synth.stamp: $(BUILD)/meq_antenna/abstract.stamp

# CLOSING STAGES
# From the clock tree on, every stage also reads flow/closing.tcl and the constraints of
# each sign-off mode, and the top times the partition by its routed views, one library per
# corner.
CLOSING_COMMON := flow/closing.tcl
# 1 takes a level on to GDS and sign-off with the router's violations left in (a first pass).
ACCEPT_ROUTE_VIOLATIONS ?= 0
mode_sdcs = $(wildcard constraints/$(1)_*.sdc)
ROUTED_VIEWS := $(CURDIR)/$(BUILD)/meq_antenna/views
ROUTED_LEFS_meq_top := $(ROUTED_VIEWS)/meq_antenna.lef
ROUTED_GDS_meq_top := $(ROUTED_VIEWS)/meq_antenna.gds
ROUTED_LIBS_meq_top = $(foreach corner,SS TT FF,$(ROUTED_VIEWS)/meq_antenna_$(corner).lib)

closing_env = FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(1) FLOW_OUT=$(CURDIR)/$(BUILD)/$(1) \
	FLOW_ACCEPT_ROUTE_VIOLATIONS=$(ACCEPT_ROUTE_VIOLATIONS) \
	FLOW_SDC=$(abspath $(SDC_$(1))) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
	FLOW_VIEW_LEFS="$(ROUTED_LEFS_$(1))" FLOW_VIEW_GDS="$(ROUTED_GDS_$(1))" \
	$(foreach corner,SS TT FF,FLOW_VIEW_LIBS_$(corner)="$(filter %_$(corner).lib,$(ROUTED_LIBS_$(1)))")

# A first pass that accepts the router's violations hashes that setting too, so that the
# default run redoes the stages after it.
closing_settings = $(if $(filter-out 0,$(ACCEPT_ROUTE_VIOLATIONS)),ACCEPT_ROUTE_VIOLATIONS=$(ACCEPT_ROUTE_VIOLATIONS))

define closing_stage
$(BUILD)/%/$(1).stamp: $(BUILD)/%/$(2).stamp FORCE
	$$(call run_stage,$$*,$(1),$$< flow/$(1).tcl flow/$$*.tcl $$(FLOW_COMMON) $$(CLOSING_COMMON) \
	  $$(call mode_sdcs,$$*) $$(ROUTED_LEFS_$$*) $$(ROUTED_LIBS_$$*),\
	  $$(call closing_env,$$*) $$(PNR_RUN) flow/$(1).tcl,$$(BUILD)/$$*/$(1).odb,$$(closing_settings))
endef

$(eval $(call closing_stage,8_cts,7_dplace))
$(eval $(call closing_stage,9_groute,8_cts))
$(eval $(call closing_stage,10_droute,9_groute))
$(eval $(call closing_stage,11_finish,10_droute))
$(eval $(call closing_stage,12_eco,11_finish))

# The top's tree waits for the partition's routed views.
$(BUILD)/meq_top/8_cts.stamp: $(BUILD)/meq_antenna/views.stamp

# HAND-OFF VIEWS
# GDS, abstract, a Liberty view and SPEF per corner, netlist and SDC, in LEVEL/views/.
# Each corner's Liberty view is written in a session of its own.
views_command = ( $(call closing_env,$(1)) tclsh flow/gds.tcl && \
	for corner in SS TT FF; do \
	  $(call closing_env,$(1)) FLOW_VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl || exit 1; \
	done )

$(BUILD)/%/views.stamp: $(BUILD)/%/12_eco.stamp FORCE
	$(call run_stage,$*,views,$< flow/views.tcl flow/abstract_pins.py flow/gds.tcl flow/gds_merge.py flow/$*.tcl \
	  $(FLOW_COMMON) $(CLOSING_COMMON) $(call mode_sdcs,$*) $(ROUTED_LEFS_$*) $(ROUTED_LIBS_$*) \
	  $(ROUTED_GDS_$*),\
	  $(call views_command,$*),$(BUILD)/$*/views/$*_FF.lib)

.PHONY: antenna-route antenna-views top-route top-views layout
antenna-route: $(BUILD)/meq_antenna/12_eco.stamp
antenna-views: $(BUILD)/meq_antenna/views.stamp
top-route: $(BUILD)/meq_top/12_eco.stamp
top-views: $(BUILD)/meq_top/views.stamp
layout: antenna-views top-views eco

# EQUIVALENCE
# The last netlist of the partition flow, scan held off, against the RTL.
level_libs = $(shell printf 'source flow/kit.tcl\nsource flow/%s.tcl\nputs [concat [cell_libs SS] [lmap master $$macro_masters {macro_lib $$master}]]\n' $(1) | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
EQUIV_LIBS_meq_antenna = $(call level_libs,meq_antenna)

antenna-equivalence: $(BUILD)/meq_antenna/6_stitch.stamp
	$(call flow_env,meq_antenna) FLOW_EQUIVALENCE_NETLIST=$(CURDIR)/$(BUILD)/meq_antenna/6_stitch_noscan.v \
	  $(PNR_RUN) flow/equivalence_netlist.tcl > $(BUILD)/meq_antenna/equivalence_netlist.log 2>&1
	$(call equivalence_check,meq_antenna,$(realpath $(BUILD))/meq_antenna/equivalence,\
	  $(BUILD)/meq_antenna/6_stitch_noscan.v,core_clk ring_clk shift_clk,scan_out,$(RTL))

# TOP OF THE OWN CHECKS
# The own checks read the routed top from these files. Another routed database of the top
# is checked by setting them on make's command line.
TOP_OUT ?= $(BUILD)/meq_top
TOP_SPEF ?= $(TOP_OUT)/12_eco.spef
TOP_CHAINS ?= $(TOP_OUT)/8_cts.chains
TOP_STITCH_CHAINS ?= $(TOP_OUT)/6_stitch.chains
TOP_RTL ?= rtl

# FLOORPLAN CHECK
OPENROAD ?= openroad
CHECK_STAGE_meq_antenna ?= 6_stitch
CHECK_STAGE_meq_top ?= 7_dplace

# $(1) level, $(2) stage, $(3) level's build folder
floorplan_check = FLOW_ROOT=$(CURDIR) CHECK_SETTINGS=flow/$(1).tcl CHECK_DEF=$(3)/$(2).def \
	CHECK_LEFS="$(VIEW_LEFS_$(1))" CHECK_CHAINS_OUT=$(BUILD)/$(1)/chain_lengths.txt \
	$(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit checks/floorplan_check.tcl

check-floorplan: antenna-gplace
	@$(call floorplan_check,meq_antenna,$(CHECK_STAGE_meq_antenna),$(BUILD)/meq_antenna) 2>&1 | grep -v "^\[INFO\|^read "; \
	  exit $${PIPESTATUS[0]}

check-floorplan-top: top-place check-floorplan
	@CHECK_OTHER_CHAINS=$(BUILD)/meq_antenna/chain_lengths.txt \
	  $(call floorplan_check,meq_top,$(CHECK_STAGE_meq_top),$(TOP_OUT)) 2>&1 | grep -v "^\[INFO\|^read "; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a small floorplan that breaks the rules in known ways.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	@FLOW_ROOT=$(CURDIR) CHECK_SETTINGS=$(BAD_CASE)/settings.tcl CHECK_DEF=$(BAD_CASE)/design.def \
	  $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit checks/floorplan_check.tcl \
	  > $(BUILD)/checks/floorplan_bad.log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|passed" $(BUILD)/checks/floorplan_bad.log; \
	  if [ $$status -ne 1 ]; then echo "floorplan check did not fail on the bad case (exit $$status)"; exit 1; fi; \
	  while read -r line; do \
	    grep -qF "$$line" $(BUILD)/checks/floorplan_bad.log || { echo "missing: $$line"; exit 1; }; \
	  done < $(BAD_CASE)/expected.txt; \
	  echo "floorplan check fails on the bad case as expected"

# DESIGN TARGET CHECKS
# Scan shift through every chain, known control outputs after reset, the cell mix, and
# chain balance over the whole strip. Each has a bad case on which it must fail.
OWN := $(BUILD)/checks-own
SCAN_STAGE ?= 6_stitch
LAYOUT_STAGE ?= 7_dplace

.PHONY: check-scan-shift check-scan-shift-top check-scan-shift-bad check-reset-unknown \
  check-reset-unknown-bad check-cell-mix check-cell-mix-bad check-chain-balance \
  check-chain-balance-bad check-channel-bad project-checks project-checks-bad

# A run passes only on exit 0 with its closing line, so a crash or a cut-off run fails.
# $(1) log
verdict = grep "^PASS\|^FAIL\|^NOTE\|passed, " $(1); \
	  if [ $$status -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed$$" $(1); then \
	    echo "FAILED, see $(1)"; exit 1; fi

# A bad case passes only when its check fails with every line of its expected.txt.
# $(1) log, $(2) case folder
expect_failure = grep "^FAIL\|passed, " $(1); \
	  if [ $$status -eq 0 ]; then echo "the check passed on $(2), see $(1)"; exit 1; fi; \
	  while read -r line; do \
	    grep -qF -- "$$line" $(1) || { echo "missing on $(2): $$line"; exit 1; }; \
	  done < $(2)/expected.txt; \
	  echo "the check fails on $(2) as expected"

# $(1) level, $(2) netlist, $(3) work folder, $(4) partition netlist and chains
scan_shift = mkdir -p $(3) && FLOW_ROOT=$(CURDIR) SCAN_NETLIST=$(2) SCAN_CHAINS=$(BUILD)/$(1)/6_stitch.chains \
	SCAN_PARTITIONS="$(4)" SCAN_OUT=$(3) tclsh checks/scan_shift_setup.tcl > $(3)/sim.log 2>&1 \
	&& $(call netlist_simulation,$(3)/files.f,scan_shift_tb) >> $(3)/sim.log 2>&1

check-scan-shift: antenna-gplace
	@$(call scan_shift,meq_antenna,$(BUILD)/meq_antenna/$(SCAN_STAGE).v,$(OWN)/scan_meq_antenna,); \
	  status=$$?; $(call verdict,$(OWN)/scan_meq_antenna/sim.log)

# The top runs on the partitions' netlists, so all 28 chains shift on their own phases.
SCAN_PARTITION := $(BUILD)/meq_antenna/$(SCAN_STAGE).v $(BUILD)/meq_antenna/6_stitch.chains
check-scan-shift-top: top-place
	@$(call scan_shift,meq_top,$(BUILD)/meq_top/$(SCAN_STAGE).v,$(OWN)/scan_meq_top,$(SCAN_PARTITION)); \
	  status=$$?; $(call verdict,$(OWN)/scan_meq_top/sim.log)

SCAN_CASE := tests/cases/chain_broken
check-scan-shift-bad: antenna-gplace
	@mkdir -p $(OWN)/chain_broken
	@tclsh $(SCAN_CASE)/cut_link.tcl $(BUILD)/meq_antenna/$(SCAN_STAGE).v $(BUILD)/meq_antenna/6_stitch.chains \
	  2 200 $(OWN)/chain_broken/netlist.v
	@$(call scan_shift,meq_antenna,$(OWN)/chain_broken/netlist.v,$(OWN)/chain_broken,); \
	  status=$$?; $(call expect_failure,$(OWN)/chain_broken/sim.log,$(SCAN_CASE))

check-reset-unknown:
	@mkdir -p $(OWN)/reset_unknown
	@sed 's|^-y rtl$$|-y $(TOP_RTL)|' checks/reset_unknown.f > $(OWN)/reset_unknown/files.f
	@$(call rtl_simulation,$(OWN)/reset_unknown/files.f,reset_unknown_tb) > $(OWN)/reset_unknown/sim.log 2>&1; \
	  status=$$?; $(call verdict,$(OWN)/reset_unknown/sim.log)

# The case deletes the reset of one control register in a copy of its unit.
RESET_CASE := tests/cases/reset_removed
RESET_UNIT := rtl/meq_read_scheduler.sv
check-reset-unknown-bad:
	@mkdir -p $(OWN)/reset_removed
	@sed -f $(RESET_CASE)/remove_reset.sed $(RESET_UNIT) > $(OWN)/reset_removed/$(notdir $(RESET_UNIT))
	@if cmp -s $(RESET_UNIT) $(OWN)/reset_removed/$(notdir $(RESET_UNIT)); then \
	  echo "$(RESET_CASE) no longer changes $(RESET_UNIT)"; exit 1; fi
	@{ echo $(OWN)/reset_removed/$(notdir $(RESET_UNIT)); cat checks/reset_unknown.f; } > $(OWN)/reset_removed/files.f
	@$(call rtl_simulation,$(OWN)/reset_removed/files.f,reset_unknown_tb) > $(OWN)/reset_removed/sim.log 2>&1; \
	  status=$$?; $(call expect_failure,$(OWN)/reset_removed/sim.log,$(RESET_CASE))

# $(1) top DEF, $(2) partition DEF
cell_mix = FLOW_ROOT=$(CURDIR) CHECK_TOP_DEF=$(1) CHECK_PARTITION_DEF=$(2) tclsh checks/cell_mix_check.tcl

check-cell-mix: top-place
	@mkdir -p $(OWN)
	@$(call cell_mix,$(TOP_OUT)/$(LAYOUT_STAGE).def,$(BUILD)/meq_antenna/$(LAYOUT_STAGE).def) \
	  > $(OWN)/cell_mix.log 2>&1; status=$$?; $(call verdict,$(OWN)/cell_mix.log)

CELL_MIX_CASE := tests/cases/cell_mix_bad
check-cell-mix-bad:
	@mkdir -p $(OWN)
	@$(call cell_mix,$(CELL_MIX_CASE)/top.def,$(CELL_MIX_CASE)/partition.def) > $(OWN)/cell_mix_bad.log 2>&1; \
	  status=$$?; $(call expect_failure,$(OWN)/cell_mix_bad.log,$(CELL_MIX_CASE))

# $(1) top chains, $(2) partition chains, $(3) top DEF, $(4) partition DEF
chain_balance = CHECK_TOP_CHAINS=$(1) CHECK_PARTITION_CHAINS=$(2) CHECK_TOP_DEF=$(3) CHECK_PARTITION_DEF=$(4) \
	tclsh checks/chain_balance_check.tcl

CHAINS_TOP := $(TOP_STITCH_CHAINS)
CHAINS_PARTITION := $(BUILD)/meq_antenna/6_stitch.chains
check-chain-balance: top-place
	@mkdir -p $(OWN)
	@$(call chain_balance,$(CHAINS_TOP),$(CHAINS_PARTITION),$(TOP_OUT)/$(LAYOUT_STAGE).def,$(BUILD)/meq_antenna/$(LAYOUT_STAGE).def) \
	  > $(OWN)/chain_balance.log 2>&1; status=$$?; $(call verdict,$(OWN)/chain_balance.log)

CHAIN_CASE := tests/cases/chain_unbalanced
check-chain-balance-bad:
	@mkdir -p $(OWN)
	@$(call chain_balance,$(CHAIN_CASE)/top.chains,$(CHAIN_CASE)/partition.chains,$(CHAIN_CASE)/top.def,$(CHAIN_CASE)/partition.def) \
	  > $(OWN)/chain_unbalanced.log 2>&1; status=$$?; $(call expect_failure,$(OWN)/chain_unbalanced.log,$(CHAIN_CASE))

# Channel widths are judged by the floorplan check at the top. Its case places four
# stand-in partitions with channels of 14 and 12 um.
CHANNEL_CASE := tests/cases/channel_wide
check-channel-bad:
	@mkdir -p $(OWN)
	@FLOW_ROOT=$(CURDIR) CHECK_SETTINGS=$(CHANNEL_CASE)/settings.tcl CHECK_DEF=$(CHANNEL_CASE)/design.def \
	  CHECK_LEFS=$(CHANNEL_CASE)/partition.lef \
	  $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit checks/floorplan_check.tcl \
	  > $(OWN)/channel_wide.log 2>&1; status=$$?; $(call expect_failure,$(OWN)/channel_wide.log,$(CHANNEL_CASE))

project-checks: check-scan-shift check-scan-shift-top check-reset-unknown check-cell-mix check-chain-balance
project-checks-bad: check-scan-shift-bad check-reset-unknown-bad check-cell-mix-bad check-chain-balance-bad \
  check-channel-bad check-floorplan-bad

# PICTURES
# $(1) level, $(2) stage, $(3) picture file, $(4) width in pixels or nothing
picture = FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(1) FLOW_OUT=$(CURDIR)/$(BUILD)/$(1) FLOW_PICTURE_STAGE=$(2) \
	FLOW_PICTURE_FILE=$(abspath $(3)) $(if $(4),FLOW_PICTURE_PIXELS=$(4)) \
	FLOW_VIEW_LEFS="$(VIEW_LEFS_$(1))" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	&& test -s $(3) && python3 flow/mark_spares.py --def $(BUILD)/$(1)/$(2).def --picture $(3) \
	&& echo "wrote $(3)" \
	|| { tail $(BUILD)/$(1)/picture.log; echo "no picture of $(1)"; exit 1; }

pictures: top-place
	@$(call picture,meq_antenna,7_dplace,$(BUILD)/meq_antenna/meq_antenna.png)
	@$(call picture,meq_top,7_dplace,$(BUILD)/meq_top/meq_top.png)

# The README's picture of the routed partition, small enough to commit, with a frame around
# each spare group.
doc/images/meq_antenna_routed.png: antenna-route flow/picture.tcl flow/mark_spares.py
	@mkdir -p $(dir $@)
	@$(call picture,meq_antenna,final,$@,500)

# The README's picture of the routed top, its partitions drawn as their abstracts.
doc/images/meq_top_routed.png: top-route flow/picture.tcl flow/mark_spares.py
	@mkdir -p $(dir $@)
	@$(call picture,meq_top,final,$@,1000)

# FIGURES
# One line per stage from the figures that each stage writes.
FIGURE_KEYS := cells registers cell_area_um2 utilization slvt_share wns_ps tns_ps runtime_s
figures:
	@for level in meq_antenna meq_top; do \
	  printf "%-12s %-12s" level stage; for key in $(FIGURE_KEYS); do printf " %13s" $$key; done; echo; \
	  for file in $(BUILD)/$$level/*.figures; do \
	    [ -f $$file ] || continue; \
	    printf "%-12s %-12s" $$level $$(basename $$file .figures); \
	    for key in $(FIGURE_KEYS); do printf " %13s" $$(awk -v key=$$key '$$1 == key {print $$2}' $$file); done; echo; \
	  done; \
	done

clean:
	rm -rf $(BUILD)/meq_antenna $(BUILD)/meq_top $(BUILD)/checks

# SIGN-OFF
# Every level is built from its sources to GDS and views, the sign-off command runs whole at
# each level, one after the other, and the project's own checks run on the routed design.
# Every step runs even when one before it failed, and the target fails if any did. Each
# level's run goes to build/signoff/LEVEL, where the top's run looks for the partition's
# report. SIGNOFF_FLAGS passes more options to each run (--record writes the figures to
# runs/signoff.csv).
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := meq_antenna meq_top
SIGNOFF_OWN_CHECKS := chain-definitions check-scan-shift-routed check-scan-shift-routed-top \
  check-reset-unknown check-flat-timing check-clocks check-shift-ir check-floorplan check-floorplan-top \
  check-cell-mix check-chain-balance check-bump-sources check-capture check-capture-top shift-current \
  check-spares check-setup-margin
SIGNOFF_BAD_CASES := project-checks-bad check-scan-shift-routed-bad check-flat-timing-bad check-clocks-bad \
  check-shift-ir-bad check-bump-sources-bad check-capture-bad check-handoff-sdc-bad check-spares-bad \
  check-setup-margin-bad check-bench-kills

# SETUP MARGIN
# Each level's worst setup slack at SS in every mode, as its sign-off run reported it, against
# the README's target of +15 ps. The sign-off itself passes at zero. The case lowers one
# figure in a copy of the partition's report.
SETUP_TARGET_PS ?= 15
SETUP_MARGIN_MODES := func,shift,capture
SETUP_MARGIN_CASE := tests/cases/setup_margin_short
setup_margin = $(or $(PYTHON_EXE),python3) checks/setup_margin.py --target-ps $(SETUP_TARGET_PS) --corner SS \
	--modes $(SETUP_MARGIN_MODES) $(1) > $(2) 2>&1

.PHONY: check-setup-margin check-setup-margin-bad
check-setup-margin:
	@mkdir -p $(OWN)
	@$(call setup_margin,$(foreach level,$(SIGNOFF_LEVELS),$(level)=$(SIGNOFF_OUT)/$(level)/report.json),\
	  $(OWN)/setup_margin.log); status=$$?; $(call verdict,$(OWN)/setup_margin.log)

check-setup-margin-bad:
	@mkdir -p $(OWN)/setup_margin_short
	@sed -f $(SETUP_MARGIN_CASE)/margin.sed $(SIGNOFF_OUT)/meq_antenna/report.json \
	  > $(OWN)/setup_margin_short/report.json
	@if cmp -s $(SIGNOFF_OUT)/meq_antenna/report.json $(OWN)/setup_margin_short/report.json; then \
	  echo "$(SETUP_MARGIN_CASE) no longer changes the partition's report"; exit 1; fi
	@$(call setup_margin,meq_antenna=$(OWN)/setup_margin_short/report.json,$(OWN)/setup_margin_short/run.log); \
	  status=$$?; $(call expect_failure,$(OWN)/setup_margin_short/run.log,$(SETUP_MARGIN_CASE))

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/*.failed
	@$(MAKE) --no-print-directory layout > $(SIGNOFF_OUT)/layout.log 2>&1 \
	  || { tail -20 $(SIGNOFF_OUT)/layout.log; touch $(SIGNOFF_OUT)/layout.failed; }
	@for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log; \
	  grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$$level.log || touch $(SIGNOFF_OUT)/$$level.failed; \
	done
	@for check in $(SIGNOFF_OWN_CHECKS) $(SIGNOFF_BAD_CASES); do \
	  if $(MAKE) --no-print-directory $$check LAYOUT_STAGE=final \
	    > $(SIGNOFF_OUT)/$$check.log 2>&1; then echo "PASS  $$check"; \
	  else echo "FAIL  $$check, see $(SIGNOFF_OUT)/$$check.log"; touch $(SIGNOFF_OUT)/$$check.failed; fi; \
	done
	@failed=$$(ls $(SIGNOFF_OUT)/*.failed 2>/dev/null | wc -l); \
	  if [ $$failed -ne 0 ]; then echo "make signoff: $$failed steps failed"; exit 1; fi; \
	  echo "make signoff: every level signed off and every own check passed"

# CONTINUOUS INTEGRATION
# Each step prints CI PASS or CI FAIL with its name; make ci fails if any step failed.
# The sign-off checks of the RTL run beside the flow, since they need only the sources.
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 6

# $(1) step name, $(2) command
ci_step = mkdir -p $(CI_OUT); start=$$(date +%s); \
	if $(2) > $(CI_OUT)/$(1).log 2>&1; then echo "CI PASS $(1) ($$(( $$(date +%s) - start )) s)"; \
	else echo "CI FAIL $(1)"; tail -40 $(CI_OUT)/$(1).log; touch $(CI_OUT)/$(1).failed; fi

.PHONY: ci ci-rtl-meq_antenna ci-rtl-meq_top ci-layout ci-bench-kills

# $(1) level
ci_rtl = $(call ci_step,signoff-rtl-$(1),signoff run signoff/$(1).toml --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage \
	  -j $(CI_JOBS) --out $(CI_OUT)/$(1).rtl)

ci-rtl-meq_antenna:
	@$(call ci_rtl,meq_antenna)

ci-rtl-meq_top:
	@$(call ci_rtl,meq_top)

# The one-line RTL faults of tests/cases/bench_kills, each of which the bench must catch
ci-bench-kills:
	@$(call ci_step,bench-kills,$(MAKE) -j 2 check-bench-kills)

ci-layout:
	@$(call ci_step,model-selftest,python3 model/selftest.py)
	@$(call ci_step,antenna-gplace,$(MAKE) antenna-gplace)
	@$(call ci_step,antenna-equivalence,$(MAKE) antenna-equivalence)
	@$(call ci_step,signoff-early-meq_antenna,signoff run signoff/meq_antenna.toml \
	  --early $(BUILD)/meq_antenna/6_stitch.def --out $(CI_OUT)/meq_antenna.early)
	@$(call ci_step,check-floorplan,$(MAKE) check-floorplan)
	@$(call ci_step,check-floorplan-bad,$(MAKE) check-floorplan-bad)
	@$(call ci_step,own-checks,$(MAKE) check-scan-shift check-reset-unknown)
	@$(call ci_step,own-checks-bad,$(MAKE) check-scan-shift-bad check-reset-unknown-bad check-bump-sources-bad)
	@$(call ci_step,top-synthesis,$(MAKE) $(BUILD)/meq_top/1_synth.stamp)
	@$(call ci_step,signoff-early-meq_top,signoff run signoff/meq_top.toml \
	  --early $(BUILD)/meq_top/1_synth.v --out $(CI_OUT)/meq_top.early)

ci:
	@rm -rf $(CI_OUT)
	@$(MAKE) --no-print-directory -j 4 ci-rtl-meq_antenna ci-rtl-meq_top ci-layout ci-bench-kills
	@failed=$$(ls $(CI_OUT)/*.failed 2>/dev/null | wc -l); \
	  if [ $$failed -ne 0 ]; then echo "make ci: $$failed steps failed"; exit 1; fi

# OWN CHECKS AND HAND-OFF FILES OF THEIR OWN
-include $(sort $(wildcard mk/*.mk))
