set design bad_channels
set role top
set macro_masters {}
set partition_master stand_in_partition
set partition_instances {u_ant0 R0 u_ant1 R0 u_ant2 MY u_ant3 MY}
set die_width 108.0
set die_height 16.2
set corridor_height 2.16
set memory_halo 1.0
set max_routing_layer M7
set pin_groups {
  west {scan_*}
}
set scan_chains 1
set scan_in_port scan_in
set scan_out_port scan_out
set chain_length_window 0.10
set synchronizer_first_stage *first_stage*
