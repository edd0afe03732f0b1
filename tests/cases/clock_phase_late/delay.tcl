# Phase 2 reaches the port of u_ant1 400 ps late.
set_clock_latency -source 400 [get_clocks shift_clk_ph2]
