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
set channel_width 6.912             ;# 444 vertical tracks for the 265 ports
set edge_margin 1.728
set mouth_keepout 6.0               ;# no cells where a channel turns into the corridor
set west_port_strip 12.0            ;# corridor kept for the west ports' buffers

# MEMORIES
# The halo matches the row cut beside the partitions, whose channels need their rows.
set memory_halo 1.0
set memory_edge north               ;# edge of the centre column that the register files stand on
set memory_edge_gap 3.0             ;# room for the pins of that edge
set memory_east_margin 2.0          ;# past the last register file, whose pins face west
# The scan_en and test_mode trees keep their placed sizes through the closing stages, which
# time none of them (see 8_cts.tcl); the partition's trees met the slew limit at sign-off
# without this.
set static_test_trees {scan_en test_mode}

# The four register files stand together, and their eight clock pins on the nearest leaf of
# the register tree took its slew to 105 ps at TT, against 60. Each takes a leaf buffer of
# its own, fed where that leaf is fed.
set memory_clock_leaf own
# The register file's M4 pins stand every 0.144 um on its west edge, 0.024 um from its own
# M4 supply bars, under an M5 track. Ahead of detailed routing, M4 is kept out between the
# pins and the bars, and M5 over the pin column, so that wires reach the pins on M4 from the
# west. Without this the router left some 850 violations there (runs/, record 10). The M4
# keepout starts where the bars do: from the pins' edge, a wire that ended there touched it.
# The partitions' abstracts show no vias, and three vias that the router put on their M4
# pins stood within the V4 spacing of the partitions' own (first top sign-off run, drc). No
# via of the top goes inside a partition's outline: its pins are reached in their own layer.
set macro_cut_keepouts {
  meq_antenna {V1 V2 V3 V4 V5 V6}
}
set macro_pin_keepouts {
  fakeregfile_128x64 M4 0.048 0.100
  fakeregfile_128x64 M5 -0.060 0.100
}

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
# The centre column's logic and register files sit on a grid twice as dense as a
# partition's, and each register file on M5 straps of its own: with the partition's grid the
# top dropped 3.8% against 1.6% (runs/, records 10 and 11). The pad size is what we assume
# of the bumps that chip integration places (doc/integration.rst).
set cell_strap_pitch 2.16
set memory_strap_pitch 1.08
set mesh_m7_pitch 5.4
set bump_pitch 50.0
set bump_pad 16.0
set mesh_upper_width 2.0            ;# the widest strap that M8 and M9 allow
set mesh_upper_pitch 6.4            ;# from a strap to the next of its net
set mesh_upper_edge 0.5             ;# from the die's edge to the first strap

# SCAN
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set chain_length_window 0.10
set synchronizer_first_stage *first_stage*
set core_clock_mux u_core_clock_mux
set scan_order_by_leaf 1           ;# after the tree, for hold in shift

# PLACEMENT
set place_density 0.60
set place_routability 1             ;# the corridor's mouth at the centre column congests

# SPARE CELLS
# Groups on a grid of 4 x 5 over the centre column and a row of 11 along the corridor
# between the channel mouths, each area {west south east north columns rows}. The west
# port strip, the edge margins and the rows above the partitions hold only port buffers
# and take no group (plan, Spare cells).
set spare_areas {
  column   {205.632 12.96 274.368 93.96 4 5}
  corridor {113.136 0.0 366.864 12.96 11 1}
}
# The column's groups hold most of the top's control and status logic, so each takes a
# second flop and XOR, for changes of a few register bits.
set spare_extra {
  column {flop 1 xor 1}
}

# CLOCK TREE
# The trunks are routed on M5, whose 19 ohm/um the estimates take in place of the
# platform's 51. The core tree is balanced against the partitions' own insertion, which
# their timing views give.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_target 30            ;# of the 100 ps allowed over the flat design
set memory_clock_pins {wclk rclk}
set memory_gate_master ICGx4_ASAP7_75t_L   ;# a gated memory clock, at the leaf drive
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set shift_phases {shift_clk_ph0 shift_clk_ph1 shift_clk_ph2 shift_clk_ph3 shift_clk_ph4}

# TIMING REPAIR
set port_buffer BUFx2_ASAP7_75t_R
# From the tree on, repair times every sign-off mode at the slow and the fast corner.
set closing_modes {func shift capture}
# Setup repair aims 25 ps past zero. Sign-off, with its own extraction, read the top's setup
# up to 5 ps worse than the flow's last figure, and the README's target is +15 ps. Hold
# repair keeps the same setup margin, so that its buffers take no path below it.
set setup_margin 25
set hold_margin 10
set hold_setup_margin $setup_margin

# ROUTING
# The corridor's mouth under the centre column's west edge stands at capacity in global
# route: with a reserve of 5% a gcell there came out over by one track (runs/, records 22
# and 24). Without a reserve the global route has no overflow and detailed routing ends
# with no violation, so no tracks are held back.
set route_adjustments {M2-M7 0.0}
set route_setup_allowance 25        ;# worst setup slack, in ps, that detailed routing may start from
set hold_buffer_cap 0.08            ;# share of cell area
set slvt_cap 0.32                   ;# share of cells
set antenna_diode {}                ;# the kit has no antenna rules and no diode cell
set antenna_margin 10

# FILL
# Each threshold flavour needs fill of its own implant.
set fill_cells {}
foreach flavour $vt_flavours {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$flavour
  }
}

# GDS
set gds_allow_empty {fake.*}        ;# the register files have no drawn layout
