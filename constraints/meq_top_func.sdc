# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds both test controls low and stops every shift phase.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports shift_clk_ph*]

# PARTITION TIMING VIEW
# A partition read as its timing view, as in the layout flow, keeps the capture arcs from
# core_clk to its ring ports, which test_mode closes inside it. They are cut here. Read flat,
# as sign-off reads it, the partition has no such view and its clock mux cuts them.
if {[llength [get_lib_cells -quiet */meq_antenna]]} {
    set ring_ports {ring_in_valid ring_out_valid}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend ring_ports "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
    }
    foreach port $ring_ports {
        set_disable_timing -from core_clk -to $port [get_cells -filter "ref_name == meq_antenna" *]
    }
}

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
set ring_outside [at_mean_arrival ring_clk]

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
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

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

# Chains are stitched by location, so a flop of one domain can feed the scan input of a flop
# of the other, in the top and inside each partition. Here the two clocks are asynchronous and
# scan_en, held low above, selects the data input of every scan flop, so such a link carries
# nothing that is captured: it is a crossing, and keeps the bound of the crossings above.
# The flat hold check would otherwise compare two unrelated trees on it. Proof: the chain
# definition check (make chain-definitions) traces every scan flop's SE pin to scan_en
# through buffers and an even count of inverters, and fails otherwise.
# The synthesized netlist has no scan flops yet, and then no such link.
set core_scan_inputs [get_pins -quiet -of_objects [all_registers -clock core_clk] -filter "name == SI"]
set ring_scan_inputs [get_pins -quiet -of_objects [all_registers -clock ring_clk] -filter "name == SI"]
if {[llength $core_scan_inputs]} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_scan_inputs
    set_false_path -hold -from [get_clocks ring_clk] -to $core_scan_inputs
}
if {[llength $ring_scan_inputs]} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_scan_inputs
    set_false_path -hold -from [get_clocks core_clk] -to $ring_scan_inputs
}

# The transfer register holds still from its load until the acknowledge returns, and the core loads it
# two synchronizing flops after the request, so one core cycle is a safe bound.
set_max_delay 1000 -ignore_clock_latency -from $transfer_registers -to [get_clocks core_clk]
set_false_path -hold -from $transfer_registers -to [get_clocks core_clk]
