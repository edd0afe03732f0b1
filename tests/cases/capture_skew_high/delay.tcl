# The wire of the core clock into the root buffer of u_ant1 takes 150 ps.
set port_net [get_nets -of_objects [get_pins u_ant1/core_clk]]
set driver [get_pins -of_objects $port_net -filter "direction == output"]
set loads [get_pins -of_objects [get_nets u_ant1/core_clk] -filter "direction == input"]
if {[llength $driver] != 1 || ![llength $loads]} {
  error "no driver or no load of the core clock at u_ant1"
}
foreach load $loads {
  set_assigned_delay -net -from $driver -to $load 150
}
