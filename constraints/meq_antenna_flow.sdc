# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name shift_clk -period 5000 -waveform {0 2500} [get_ports shift_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en picks the functional clocks or the shift phase at every clock mux and only changes
# with the clocks stopped, so the two sets never meet on one path.
set_clock_groups -logically_exclusive -group {core_clk ring_clk} -group {shift_clk}

# core_clk and ring_clk stay timed together. With test_mode free the ring domain sees both,
# as in capture, and the 1 ns that this gives its paths also covers the functional crossings.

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
set shift_outside [at_mean_arrival shift_clk]

# SYMBOL LANE
set_input_delay {*}$core_outside -max 450 [get_ports {sym_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {sym_data[*]}]

# CENTRE-FACING PORTS
set centre_inputs [get_ports {sym_valid sym_pilot antenna_index[*] phase_data[*] phase_valid error_data[*] error_valid}]
set centre_outputs [get_ports {pilot_data[*] pilot_valid partial_data[*] partial_valid partial_pilot}]
set_input_delay {*}$core_outside -max 700 $centre_inputs
set_input_delay {*}$core_outside -min 0 $centre_inputs
set_output_delay {*}$core_outside -max 700 $centre_outputs
set_output_delay {*}$core_outside -min 0 $centre_outputs

# RESETS
set_input_delay {*}$core_outside -max 600 [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n ring_rst_n}]

# REGISTER RING
# The capture budget on core_clk is the binding one, the functional 5.5 ns on ring_clk is far looser.
set_input_delay {*}$core_outside -max 700 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$core_outside -max 700 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# SCAN DATA
# On core_clk as in capture, and on the shift phase as in shift.
set_input_delay {*}$core_outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$shift_outside -max 2500 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$shift_outside -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$shift_outside -max 2500 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0 -add_delay [get_ports {scan_out[*]}]

# TEST CONTROLS
# Both are static within a mode and change only with the clocks stopped. A zero delay against
# the clock that each one selects still bounds its tree to half a cycle at the clock muxes.
set_input_delay {*}$shift_outside -max 0 [get_ports scan_en]
set_input_delay {*}$shift_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports test_mode]
set_input_delay {*}$core_outside -min 0 [get_ports test_mode]
# Nothing clocks either one while it changes, so their hold paths are not real.
set_false_path -hold -from [get_ports {scan_en test_mode}]
