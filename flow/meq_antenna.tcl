# PARTITION MEQ_ANTENNA
set design meq_antenna
set role partition
set macro_masters {fakeram7_256x32}
set blackboxes {}

# SYNTHESIS
set synth_effort medium

# OUTLINE
# The strip fixes the height. Of the 96 um die, the corridor takes 12.96 um below and
# 2.04 um stay free above for the top's wires into the symbol lane pins.
set outline_height 81.0             ;# 300 rows
set target_utilization 0.52
set utilization_tolerance 0.015
set placement_growth 0.01           ;# timed placement and repair, from the first runs
set outline_width_grid 1.728        ;# common step of sites and vertical tracks, M7 included

# MEMORIES
# The pair stands back to back on the north edge, so each pin column (left edge, M4)
# faces logic. The pair sits over the write side of the symbol buffer.
set memory_pair_fraction 0.40
set memory_halo 2.0
set symbol_pin_offset 6.0   ;# symbol lane pins west of the write side

# LAYERS
set min_routing_layer M2
set max_routing_layer M6
set clock_layers M4-M6
set supply_pin_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# PIN GROUPS
# Each group is {edge patterns}. The east edge faces the centre column for u_ant0
# and u_ant1 and is mirrored to the west for u_ant2 and u_ant3.
set pin_groups {
  north {sym_data*}
  east  {sym_valid sym_pilot antenna_index* pilot_* phase_* partial_* error_*}
  south {core_clk core_rst_n ring_* shift_clk scan_en test_mode scan_in* scan_out*}
}
set pin_pitch_tracks 3

# SCAN
set scan_chains 6
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set chain_length_window 0.10
set synchronizer_first_stage *first_stage*

# PLACEMENT
set place_density 0.60
