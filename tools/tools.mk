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
