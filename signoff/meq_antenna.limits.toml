kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 98.496 x 81.0 um, from the placed scan netlist at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 7979.0
