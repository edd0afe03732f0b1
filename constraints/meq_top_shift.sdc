# CLOCKS
# Five phases of one 5 ns shift clock, rising 1 ns apart. Phase 0 clocks the top and phase k+1 clocks u_antk.
for {set phase 0} {$phase < 5} {incr phase} {
    set rise [expr {1000 * $phase}]
    create_clock -name shift_clk_ph$phase -period 5000 -waveform [list $rise [expr {$rise + 2500}]] [get_ports shift_clk_ph$phase]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift runs every flop on its phase through the scan mux, and the functional clocks are stopped.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports ring_clk]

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
for {set phase 0} {$phase < 5} {incr phase} {
    set phase_outside($phase) [at_mean_arrival shift_clk_ph$phase]
}

proc bus_bits {bus first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return [get_ports $names]
}

# SCAN DATA
# Chains 0 to 3 are the top's, chains 4+6k to 9+6k are u_antk's.
for {set phase 0} {$phase < 5} {incr phase} {
    if {$phase == 0} {
        set first 0
        set count 4
    } else {
        set first [expr {4 + 6 * ($phase - 1)}]
        set count 6
    }
    set_input_delay {*}$phase_outside($phase) -max 2000 [bus_bits scan_in $first $count]
    set_input_delay {*}$phase_outside($phase) -min 0 [bus_bits scan_in $first $count]
    set_output_delay {*}$phase_outside($phase) -max 2000 [bus_bits scan_out $first $count]
    set_output_delay {*}$phase_outside($phase) -min 0 [bus_bits scan_out $first $count]
}

# FUNCTIONAL PORTS
# The tester holds the inputs and ignores the outputs while shifting. The symbol inputs reach
# only the partitions and are bounded like asynchronous ones, since a budget against a phase
# that clocks no flop of the top would count from the ideal edge. The others keep the scan
# budget on phase 0.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {fe_data[*]}]
set_false_path -hold -from [get_ports {fe_data[*]}]
set top_inputs [get_ports {fe_valid fe_pilot fec_ready ring_in_data[*] ring_in_valid}]
set_input_delay {*}$phase_outside(0) -max 2000 $top_inputs
set_input_delay {*}$phase_outside(0) -min 0 $top_inputs
set top_outputs [get_ports {fec_data[*] fec_valid ring_out_data[*] ring_out_valid}]
set_output_delay {*}$phase_outside(0) -max 2000 $top_outputs
set_output_delay {*}$phase_outside(0) -min 0 $top_outputs

# RESETS
# Both resets are asynchronous at the pins and reach only the first stage of their synchronizers.
# They keep the 1 ns bound of the other modes.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
