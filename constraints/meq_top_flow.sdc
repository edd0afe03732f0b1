# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
for {set phase 0} {$phase < 5} {incr phase} {
    set rise [expr {1000 * $phase}]
    create_clock -name shift_clk_ph$phase -period 5000 -waveform [list $rise [expr {$rise + 2500}]] [get_ports shift_clk_ph$phase]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en picks the functional clocks or the shift phases at every clock mux and only changes
# with the clocks stopped, so the two sets never meet on one path.
set_clock_groups -logically_exclusive -group {core_clk ring_clk} \
    -group {shift_clk_ph0 shift_clk_ph1 shift_clk_ph2 shift_clk_ph3 shift_clk_ph4}

# core_clk and ring_clk stay timed together. With test_mode free the ring domain sees both,
# as in capture, and the 1 ns that this gives its paths also covers the functional crossings.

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
set shift_outside [at_mean_arrival shift_clk_ph0]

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
# The capture budget on core_clk is the binding one, the functional 4.5 ns on ring_clk is far looser.
set_input_delay {*}$core_outside -max 400 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$core_outside -max 450 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# SCAN DATA
# Timed on the phase of their own chains as in shift. In the functional modes no flop takes
# its scan input, and those modes only bound the wires.
# Chains 0 to 3 are the top's, chains 4+6k to 9+6k are u_antk's.
proc bus_bits {bus first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return [get_ports $names]
}

for {set phase 0} {$phase < 5} {incr phase} {
    set phase_outside [at_mean_arrival shift_clk_ph$phase]
    if {$phase == 0} {
        set first 0
        set count 4
    } else {
        set first [expr {4 + 6 * ($phase - 1)}]
        set count 6
    }
    set_input_delay {*}$phase_outside -max 2000 [bus_bits scan_in $first $count]
    set_input_delay {*}$phase_outside -min 0 [bus_bits scan_in $first $count]
    set_output_delay {*}$phase_outside -max 2000 [bus_bits scan_out $first $count]
    set_output_delay {*}$phase_outside -min 0 [bus_bits scan_out $first $count]
}

# TEST CONTROLS
# Both are static within a mode and change only with the clocks stopped. A zero delay against
# the clock that each one selects still bounds its tree to half a cycle at the clock muxes.
set_input_delay {*}$shift_outside -max 0 [get_ports scan_en]
set_input_delay {*}$shift_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports test_mode]
set_input_delay {*}$core_outside -min 0 [get_ports test_mode]
# Nothing clocks either one while it changes, so their hold paths are not real.
set_false_path -hold -from [get_ports {scan_en test_mode}]
# Each partition bounds its own scan_en tree against its own phase, and no path runs from phase 0
# into another phase through a static enable.
set_false_path -setup -from [get_ports scan_en] -to [get_pins u_ant*/scan_en]

# RESETS
# Both resets are asynchronous at the pins and reach only the first stage of their synchronizers.
# A bound of one core cycle brings the release to the synchronizer within a cycle of the pin.
# The flow's check of unconstrained endpoints wants a clocked start as well, so each
# reset gets an input delay of zero on its own domain's clock under that bound.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
