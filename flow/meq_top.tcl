# TOP LEVEL MEQ_TOP
set design meq_top
set role top
set macro_masters {fakeregfile_128x64}
set blackboxes {meq_antenna}
set partition_master meq_antenna
set partition_instances {u_ant0 R0 u_ant1 R0 u_ant2 MY u_ant3 MY}

# SYNTHESIS
set synth_effort medium

# OUTLINE
set die_width 480.0
set die_height 96.0
set corridor_height 12.96          ;# 48 rows under the partitions
set channel_width 12.0
set edge_margin 1.728

# MEMORIES
# The halo matches the row cut beside the partitions, whose channels need their rows.
set memory_halo 1.0
set memory_bottom 3.0               ;# room for the FEC pins below

# LAYERS
set min_routing_layer M2
set max_routing_layer M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# PIN GROUPS
set pin_groups {
  north {fe_data* fe_valid fe_pilot core_clk core_rst_n}
  south {fec_*}
  west  {ring_* scan_en test_mode shift_clk_ph* scan_in* scan_out*}
}
set pin_pitch_tracks 3

# POWER MESH
set bump_pitch 50.0
set mesh_upper_width 1.6

# SCAN
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set chain_length_window 0.10
set synchronizer_first_stage *first_stage*

# PLACEMENT
set place_density 0.60
