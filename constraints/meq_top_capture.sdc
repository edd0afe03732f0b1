# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Capture runs every flop, the ring domain's too, on core_clk through the test mux.
# The ring clock and the shift phases are stopped.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports ring_clk]
set_case_analysis 0 [get_ports shift_clk_ph*]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# SYMBOL INPUT
set symbol_ports [get_ports {fe_data[*] fe_valid fe_pilot}]
set_input_delay {*}$core_outside -max 400 $symbol_ports
set_input_delay {*}$core_outside -min 0 $symbol_ports

# FEC LINK
set_input_delay {*}$core_outside -max 450 [get_ports fec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fec_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {fec_data[*] fec_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {fec_data[*] fec_valid}]

# REGISTER RING
set_input_delay {*}$core_outside -max 400 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$core_outside -max 450 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# SCAN DATA
# scan_en is held low, so no flop takes its scan input and the chain ends carry nothing that
# is captured. The ports are bounded like asynchronous ones, by the 2 ns of their shift budget,
# which only keeps their wires short.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 2000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# RESETS
# Both resets are asynchronous at the pins and reach only the first stage of their synchronizers.
# A bound of one core cycle brings the release to the synchronizer within a cycle of the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
