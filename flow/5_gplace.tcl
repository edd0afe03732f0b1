source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 4_scan
flow_hook gplace_start

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
if {[info exists place_routability] && $place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# Buffers from the timed placement can land on a macro's pins, so the cells are put on
# legal sites before the chains are ordered by place.
detailed_placement
check_placement -verbose

flow_hook gplace_end
save_stage 5_gplace
report_stage 5_gplace 1
