set root $::env(FLOW_ROOT)
set out $::env(FLAT_OUT)
source $root/flow/kit.tcl
source $root/flow/meq_top.tcl

foreach lib [cell_libs SS] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [macro_lib $master]
}
read_db $::env(FLAT_TOP_ODB)

# NETLIST
write_verilog -remove_cells [concat $tap_master $fill_cells] $out/$design.v

# ESTIMATED PARASITICS
# A database before global routing has no routes, so its wires are estimated from the
# placement instead. Clock nets take the layer that they are routed on.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[catch {estimate_parasitics -global_routing -spef_file $out/${design}_estimated.spef} message]} {
  puts "no global routes ($message), estimating from the placement"
  estimate_parasitics -placement -spef_file $out/${design}_estimated.spef
}
