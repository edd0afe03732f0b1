# EQUIVALENT MUTANTS
# Two mutants survive the sign-off's mutant check, and by the RTL no input can show them.
# Each one is applied as a patch to a copy of the RTL, and the copy is proved equal to the
# RTL from a reset, on a module that holds every reader of the mutated register. A proof
# that ends without an answer fails.
MUTANT_WORK := $(BUILD)/mutants
MUTANT_REAL = $(shell mkdir -p $(MUTANT_WORK) && cd $(MUTANT_WORK) && pwd -P)
MUTANT_CASES := tests/cases/mutants
MUTANT_BUDGET_S ?= 3000
MUTANT_LIBS = $(shell printf 'source flow/kit.tcl\nputs [concat [cell_libs SS] [macro_lib fakeram7_256x32] [macro_lib fakeregfile_128x64]]\n' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

# Top mutant 13: the three angles before antenna 3 shift in on every cycle. The history
# entries take pilot_phase only with estimate_done, which follows the three steps that
# decide it, so meq_phase_control holds every reader.
MUTANT_PATCH_earlier_angles := $(MUTANT_CASES)/earlier_angles_always.patch
MUTANT_TOP_earlier_angles := meq_phase_control
MUTANT_BOXES_earlier_angles := meq_input_qualifier meq_pilot_banks meq_pilot_correlator meq_cordic
MUTANT_CLOCKS_earlier_angles := clk
MUTANT_RESETS_earlier_angles := rst_n=0
MUTANT_HELD_earlier_angles := scan_en=0

# Partition mutant 94: the pilot flags of the regressor delay keep shifting through a core
# reset. A stale flag reaches the tap bank only beside the update strobe, which comes from
# the top's error strobe, so the proof runs on the whole top with its four partitions.
MUTANT_PATCH_delayed_pilot := $(MUTANT_CASES)/delayed_pilot_no_reset.patch
MUTANT_TOP_delayed_pilot := meq_top
MUTANT_BOXES_delayed_pilot := meq_phase_control meq_stream_slicer meq_output_buffer meq_status \
  meq_top_ring_node meq_antenna_ring_node meq_handshake_sink meq_symbol_buffer meq_derotator
MUTANT_CLOCKS_delayed_pilot := core_clk ring_clk
MUTANT_RESETS_delayed_pilot := core_rst_n=0 ring_rst_n=0
MUTANT_HELD_delayed_pilot := scan_en=0 test_mode=0

# The bad case shifts the angles in only twice, so antenna 0 keeps the angle of the block
# before. The proof must fail on it.
MUTANT_PATCH_two_shifts := $(MUTANT_CASES)/earlier_angles_two_shifts.patch
MUTANT_TOP_two_shifts := meq_phase_control
MUTANT_BOXES_two_shifts := $(MUTANT_BOXES_earlier_angles)
MUTANT_CLOCKS_two_shifts := clk
MUTANT_RESETS_two_shifts := rst_n=0
MUTANT_HELD_two_shifts := scan_en=0

MUTANT_PROOFS := $(addprefix mutant-proof-,earlier_angles delayed_pilot two_shifts)

.PHONY: check-mutant-proofs check-mutant-proofs-bad $(MUTANT_PROOFS)

check-mutant-proofs: mutant-proof-earlier_angles mutant-proof-delayed_pilot

# The copy is made from the checkout as it stands, so a patch that no longer applies fails.
$(MUTANT_PROOFS): mutant-proof-%:
	@test -n "$(MUTANT_REAL)" || { echo "no work folder $(MUTANT_WORK)"; exit 1; }
	@rm -rf $(MUTANT_WORK)/$*/copy && mkdir -p $(MUTANT_WORK)/$*/copy
	@cp -r rtl $(MUTANT_WORK)/$*/copy/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(MUTANT_WORK)/$*/copy < $(MUTANT_PATCH_$*) \
	  > $(MUTANT_WORK)/$*/patch.log 2>&1 || { cat $(MUTANT_WORK)/$*/patch.log; exit 1; }
	@$(call mutant_equivalence,$(MUTANT_TOP_$*),$(MUTANT_REAL)/$*/proof,\
	  $(abspath $(RTL)),$(abspath $(addprefix $(MUTANT_WORK)/$*/copy/,$(RTL))),\
	  $(MUTANT_BOXES_$*),$(MUTANT_CLOCKS_$*),$(MUTANT_RESETS_$*),$(MUTANT_HELD_$*),$(MUTANT_LIBS),$(MUTANT_BUDGET_S))

MUTANT_BAD_LOG := $(MUTANT_WORK)/two_shifts.log
check-mutant-proofs-bad:
	@mkdir -p $(MUTANT_WORK)
	@$(MAKE) --no-print-directory mutant-proof-two_shifts > $(MUTANT_BAD_LOG) 2>&1; status=$$?; \
	  $(call expect_failure,$(MUTANT_BAD_LOG),$(MUTANT_CASES))
