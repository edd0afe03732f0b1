source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 6_stitch
flow_hook dplace_start

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# SPARE CELLS
# The groups are made legal with the rest and then fixed, so that no later stage moves them.
source $::env(FLOW_ROOT)/flow/spares.tcl
detailed_placement
foreach inst [[block] getInsts] {
  if {[is_spare $inst]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement

# Slew, load and fan-out first, which gives the scan enable its buffer tree.
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_endpoints

flow_hook dplace_end
save_stage 7_dplace
write_verilog -remove_cells $tap_master $out/7_dplace.v
report_stage 7_dplace 1
