source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl
load_closing_stage 9_groute
flow_hook droute_start

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $out/10_droute.drc.rpt -droute_end_iter 64 -verbose 1 {*}[tool_options detailed_route]
set violations [detailed_route_violations $out/10_droute.drc.rpt]
puts "ROUTE $violations violations after detailed route"

flow_hook droute_end
save_stage 10_droute
if {$violations > 0 && ![accept_route_violations $violations]} {
  error "detailed route left $violations violations, see $out/10_droute.drc.rpt"
}

# The database is written first, since extraction drops the router's patches.
extract_stage 10_droute
report_closing 10_droute $out/10_droute.spef
