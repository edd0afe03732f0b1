source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl

# Each corner's view is written in a session of its own. With several corners loaded,
# the fast view would take the slow clock-to-output.
set corner $::env(FLOW_VIEW_CORNER)
# The abstract shows the block's true shapes this far in from its edge (see below).
set abstract_edge_detail 1.0
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
foreach lef [env_list FLOW_VIEW_LEFS] {
  read_lef $lef
}
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [macro_lib $master]
}
foreach lib [env_list FLOW_VIEW_LIBS_$corner] {
  read_liberty $lib
}
set_thread_count $::env(FLOW_THREADS)
read_db $out/final.odb
flow_hook views_start

# CONSTRAINTS
# The ports' driving cells are left out, since the level above drives them itself and the
# model would count a driver into every arc. Derates and uncertainty are the level
# above's to add, so the model holds plain delays.
set ::clock_tree_built 1
set source [open $::env(FLOW_SDC)]
set view_sdc [open $out/views/$design.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
read_sdc $out/views/$design.sdc
set_propagated_clock [all_clocks]
read_spef $out/12_eco.spef
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $out/views/${design}_$corner.lib
file copy -force $out/12_eco.spef $out/views/${design}_$corner.spef

# The abstract and the netlist are the same at every corner. Its shapes are not merged, and
# a hook closes the block beyond the edge detail, so that the level above finds its way into
# every pin: a block closed up to its edge left no legal way into the pins on its north and
# south edges, where the supply straps stand 0.023 um past it (runs/, record 10). The block's
# own metal on a pin then joins the pin, or the checker takes each wire that ends on the pin
# as facing foreign metal (1,106 end-of-line markers at the top).
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 0 {*}[tool_options write_abstract_lef] $out/views/$design.lef
  puts [exec python3 $flow_root/flow/abstract_pins.py $out/views/$design.lef $abstract_edge_detail]
  write_verilog -remove_cells [concat $tap_master $fill_cells] $out/views/$design.v
}
flow_hook views_end
