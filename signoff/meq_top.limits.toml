kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["shift_clk_ph*"]
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fe_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["fec_ready"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["fec_data*", "fec_valid"]
modes = ["func", "capture"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_in_*"]
modes = ["capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_out_*"]
modes = ["capture"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_symbol_cycles"
max = 2.0

# The strip between the front end and the decoder: 480 x 96 um
[[goal]]
figure = "die_area_um2"
max = 46080.0
