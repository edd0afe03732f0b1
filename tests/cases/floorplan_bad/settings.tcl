set design bad_floorplan
set role partition
set macro_masters {fakeram7_256x32}
set outline_height 45.36
set target_utilization 0.52
set utilization_tolerance 0.015
set memory_halo 2.0
set max_routing_layer M6
set supply_pin_layer M6
set pin_groups {
  south {scan_* clk probe}
}
set scan_chains 2
set scan_in_port scan_in
set scan_out_port scan_out
set chain_length_window 0.10
set synchronizer_first_stage *first_stage*
