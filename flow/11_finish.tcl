source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl
load_closing_stage 10_droute
flow_hook finish_start

# FILL AND DECAP
# Gaps in the rows take the largest decap cell that fits, and fillers the rest.
filler_placement -prefix FILL_ $fill_cells
connect_supplies
check_placement -verbose

# The router's checker runs again with the fill in place.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -check_only -output_drc $out/11_finish.drc.rpt
set violations [detailed_route_violations $out/11_finish.drc.rpt]
puts "ROUTE $violations violations with fill"
if {$violations > 0 && ![accept_route_violations $violations]} {
  error "fill left $violations routing violations, see $out/11_finish.drc.rpt"
}

flow_hook finish_end
save_stage 11_finish

extract_stage 11_finish
report_closing 11_finish $out/11_finish.spef
