set root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $root/flow/kit.tcl
source $root/flow/$level.tcl

# LIBRARIES
# The first library sets the time unit, so the memories and the partition view come last.
foreach lib [cell_libs SS] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [macro_lib $master]
}
foreach lib $::env(FLOW_VIEW_LIBS) {
  read_liberty $lib
}
read_lef $tech_lef
read_lef [cell_lefs]
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
set_dont_use $dont_use_cells
set_thread_count $::env(FLOW_THREADS)

# DESIGN
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(FLOW_RTL)

# Registers stay as the RTL names them, constant and equal ones too, so that the RTL
# check of sign-off and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the port budget procedures of the sign-off command, outside the project.
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

synthesize -effort $synth_effort -stages $out/1_synth.stages
write_netlist $out/1_synth.v

# REPORTS
report_results > $out/1_synth.results.rpt
report_cell_usage > $out/1_synth.cells.rpt
report_estimate -path_count 4 > $out/1_synth.estimate.rpt
