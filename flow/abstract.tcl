source $::env(FLOW_ROOT)/flow/common.tcl
read_views
read_db $out/7_dplace.odb
source $platform_dir/setRC.tcl
flow_hook abstract_start

# The view is timed without the driving cells of the ports, which the top supplies
# itself, so no arc counts a port driver twice.
set source [open $::env(FLOW_SDC)]
set view_sdc [open $out/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
read_sdc $out/abstract.sdc
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_timing_model -library_name ${design}_ss $out/$design.lib

flow_hook abstract_end
