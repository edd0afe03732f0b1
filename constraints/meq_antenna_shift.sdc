# CLOCKS
# The partition's own phase of the shift clock. Its offset against the other phases is set at the top.
create_clock -name shift_clk -period 5000 -waveform {0 2500} [get_ports shift_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift runs every flop on the phase through the scan mux, and the functional clocks are stopped.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports ring_clk]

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
set shift_outside [at_mean_arrival shift_clk]

# SCAN DATA
# The top's 2.0 ns tester budget plus up to 500 ps of run from its west edge.
set_input_delay {*}$shift_outside -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds the inputs and ignores the outputs while shifting, so every port keeps the
# scan budget. Resets are synchronous here as in the other modes.
set functional_inputs [get_ports {sym_data[*] sym_valid sym_pilot antenna_index[*] phase_data[*] phase_valid
                                  error_data[*] error_valid core_rst_n ring_rst_n ring_in_data[*] ring_in_valid}]
set functional_outputs [get_ports {pilot_data[*] pilot_valid partial_data[*] partial_valid partial_pilot
                                   ring_out_data[*] ring_out_valid}]
set_input_delay {*}$shift_outside -max 2500 $functional_inputs
set_input_delay {*}$shift_outside -min 0 $functional_inputs
set_output_delay {*}$shift_outside -max 2500 $functional_outputs
set_output_delay {*}$shift_outside -min 0 $functional_outputs
