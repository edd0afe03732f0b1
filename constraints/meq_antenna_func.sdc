# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds both test controls low and stops the shift phase.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports shift_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The symbol buffer SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# SYMBOL LANE
# 400 ps from the front end plus the top's port buffer and the short drop to the north edge.
set_input_delay {*}$core_outside -max 450 [get_ports {sym_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {sym_data[*]}]

# CENTRE-FACING PORTS
# Registered on both sides. 700 ps covers the longest flight, about 140 um from u_ant0's east
# edge to the middle of the centre column and more by the detour through the corridor, with the
# top's own register and the skew between the levels. The edge register keeps 270 ps inside.
set centre_inputs [get_ports {sym_valid sym_pilot antenna_index[*] phase_data[*] phase_valid error_data[*] error_valid}]
set centre_outputs [get_ports {pilot_data[*] pilot_valid partial_data[*] partial_valid partial_pilot}]
set_input_delay {*}$core_outside -max 700 $centre_inputs
set_input_delay {*}$core_outside -min 0 $centre_inputs
set_output_delay {*}$core_outside -max 700 $centre_outputs
set_output_delay {*}$core_outside -min 0 $centre_outputs

# RESETS
# Synchronous from the top's synchronizers in the centre column. 600 ps leaves the partition
# 370 ps for its core reset tree. The ring reset takes the same budget on its own clock,
# because it also enters a first stage of the core domain, which the crossing bound below
# holds to one core cycle.
set_input_delay {*}$core_outside -max 600 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 600 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# REGISTER RING
# Half of the 10 ns ring cycle per node, plus up to 500 ps of flight to the next node.
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -max 5500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# SCAN DATA
# Scan data is not used at speed. 450 ps covers the run to the top's west edge and the top's
# own 100 ps, and leaves the chain ends 520 ps inside.
set_input_delay {*}$core_outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# RING AND CORE CROSSINGS
# Synchronizer first stages by the domain that clocks them.
set core_first_stages {}
set ring_first_stages {}
foreach cell [get_cells -hierarchical *first_stage*] {
    set clocks [lmap clock [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] {get_property $clock name}]
    if {"core_clk" in $clocks} {
        lappend core_first_stages $cell
    }
    if {"ring_clk" in $clocks} {
        lappend ring_first_stages $cell
    }
}
set transfer_registers [get_cells -hierarchical *held_data*]

# Requests, acknowledges and status read-backs cross only into a synchronizer first stage.
# One core cycle keeps each of them well inside the handshake that follows it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_first_stages
set_false_path -hold -from [get_clocks ring_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $ring_first_stages

# The transfer register holds still from its load until the acknowledge returns, and the core loads it
# two synchronizing flops after the request, so one core cycle is a safe bound.
set_max_delay 1000 -ignore_clock_latency -from $transfer_registers -to [get_clocks core_clk]
set_false_path -hold -from $transfer_registers -to [get_clocks core_clk]
