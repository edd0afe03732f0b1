# INSTALLED TOOLS
# Synthesis, placement and routing, simulation and equivalence each have one name here.
THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -no_init -exit
FLOW_HOOKS := $(CURDIR)/tools/hooks

TOOL_FILES := tools/tools.mk tools/synth.tcl $(wildcard tools/hooks/*.tcl)

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through links, so it runs in the
# real build folder with its inputs one folder below.
# $(1) level, $(2) real work folder, $(3) netlist, $(4) clocks, $(5) scan output port, $(6) RTL files
define equivalence_check
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(3) $(2)/in/net.v
	cp -r $(dir $(3))1_synth.stages $(2)/in/stages
	$(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBS_$(1)),--lib $(lib)) --remove-port $(5) \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(6) > $(2)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(EQUIV_LIBS_$(1)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(4))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	cd $(2) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "$(1) equivalence: FAILED (exit $$status), see $(2)/run.log"; exit 1; fi
	@echo "$(1) equivalence: proved"
endef
empty :=
space := $(empty) $(empty)
comma := ,

# MUTANT EQUIVALENCE
# A copy of the RTL with one mutant is proved equal to the RTL from a reset, for every input
# sequence after it, later resets included. The checker reads word cells in the golden only,
# so the mutant's reference is lowered to Yosys's gate cells. The lowering writes 0 for the x
# of a select past the end of a word. The golden keeps its x free, so an x that an input can
# reach fails the proof. Both designs power up alike in the bits that no reset sets
# (unset_registers: coupled), as the mutant and the RTL stand for one chip. Modules that the
# mutant leaves alone may be kept as black boxes, whose outputs are then free but alike in
# both designs, and whose inputs are compared.
# $(1) top, $(2) real work folder, $(3) RTL files, $(4) mutated RTL files, $(5) black boxes,
# $(6) clocks, $(7) resets as NAME=0, $(8) held inputs as NAME=VALUE, $(9) libraries,
# $(10) budget in seconds
yaml_map = {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(1))))}

define mutant_equivalence
	@rm -rf $(2) && mkdir -p $(2)/in
	@$(SYNTH) ref --top $(1) $(foreach lib,$(9),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) --findings $(2)/in/rtl.findings \
	  -o $(2)/in/rtl.v $(3) > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; exit 1; }
	@$(SYNTH) ref --top $(1) $(foreach lib,$(9),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) --findings $(2)/mutant.findings \
	  -o $(2)/mutant_words.v $(4) >> $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; exit 1; }
	@yosys -q -l $(2)/lower.log -p '$(foreach lib,$(9),read_liberty -lib $(lib);) \
	  read_verilog $(2)/in/rtl.v.boxes; read_verilog -icells $(2)/mutant_words.v; hierarchy -top $(1); techmap; setundef -zero; opt_clean; \
	  write_verilog -noattr -noexpr $(2)/in/mutant.v' > /dev/null || { tail -5 $(2)/lower.log; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/rtl.v', 'in/rtl.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/rtl.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(9)))]"; \
	  echo "mode: reset"; \
	  echo "reset: $(call yaml_map,$(7))"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: coupled"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(6)))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off"; echo "crossings: best_effort";) \
	  echo "constants: $(call yaml_map,$(8))"; \
	  echo "budget_wall_s: $(10)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	@cd $(2) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep "Verdict" run.log; \
	  if [ $$status -ne 0 ]; then echo "$(1) mutant proof: FAILED (exit $$status), see $(2)/run.log"; exit 1; fi; \
	  echo "$(1) mutant proof: equivalent"
endef

# SIMULATION OF THE OWN CHECKS
# $(1) file list, $(2) top module; four states, cells without timing for netlists
rtl_simulation = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS)
netlist_simulation = $(call rtl_simulation,$(1),$(2)) -nospecify

# $(1) file list, $(2) top module, $(3) file of SCOPE=SDF lines, $(4) min or max of each
# delay triple, $(5) report of timing check violations. The wires of the level above into
# a partition's pins take their delays too.
timed_netlist_simulation = $(call rtl_simulation,$(1),$(2)) $$(sed 's/^/-sdf $(4):/' $(3)) -sdf_port_wires \
	-tchk_report $(5)
# $(1) report of timing check violations; its first line is a header
timing_violations = $$(( $$(wc -l < $(1)) - 1 ))

# $(1) file list, $(2) top modules, $(3) file of SCOPE=SDF lines. The cells take the late
# delays of each SDF at 1 ps steps (their models are written at 10 ps), and the wires into a
# scope's ports act as well.
timed_shift_simulation = $(SIM) sim -f $(1) $(foreach top,$(2),--top $(top)) --seed 1 \
	--threads $(THREADS) --build-threads $(THREADS) --timescale-override 1ns/1ps -sdf_port_wires \
	$$(sed 's/^/-sdf max:/' $(3))
