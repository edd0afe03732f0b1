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
# The outline is fixed at RTL freeze (98.496 x 81.0 um, 7,978 um2), derived in the plan.
set outline_width 98.496           ;# 57 steps of the width grid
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

# POWER GRID
set cell_strap_pitch 4.32
set memory_strap_pitch {}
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
set core_clock_mux u_core_clock_mux

# PLACEMENT
set place_density 0.60

# SPARE CELLS
# Groups on a grid of 6 x 4 over the core, each area {west south east north columns rows}.
# No cell stands more than 13.1 um from a group's point on the 1.2 placement, against
# 15 um (plan, Spare cells).
set spare_areas {
  core {0.0 0.0 98.496 81.0 6 4}
}

# CLOCK TREE
# The trunks are routed on M5, whose 19 ohm/um the estimates take in place of the
# platform's 51.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_target 50            ;# of the 100 ps allowed, the rest for routing and the top
set memory_clock_pins clk
set memory_gate_master ICGx4_ASAP7_75t_L   ;# a gated memory clock, at the leaf drive
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set shift_phases {}                 ;# one phase, so none to align

# TIMING REPAIR
set port_buffer BUFx2_ASAP7_75t_R
# From the tree on, repair times every sign-off mode at the slow and the fast corner.
set closing_modes {func shift capture}
set setup_margin 10
set hold_margin 10                  ;# flat timing reads hold inside a partition up to 6 ps worse
set hold_setup_margin 0             ;# hold repair may take setup slack down to zero

# ROUTING
set route_adjustments {M2-M6 0.25}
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
set gds_allow_empty {fake.*}        ;# the memories have no drawn layout
