include = "signoff/meq_top.limits.toml"
design = "design.json"

# The five shift phases come from one tester clock at fixed offsets.
related_clocks = [["shift_clk_ph0", "shift_clk_ph1", "shift_clk_ph2", "shift_clk_ph3", "shift_clk_ph4"]]

[files]
synth = "build/meq_top/1_synth.v"
def = "build/meq_top/final.def"
gds = "build/meq_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/meq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/meq_top_capture.sdc"]

# MACROS
[[macro]]
name = "meq_antenna"
lef = "build/meq_antenna/views/meq_antenna.lef"
gds = "build/meq_antenna/views/meq_antenna.gds"
lib = { slow = "build/meq_antenna/views/meq_antenna_SS.lib", typical = "build/meq_antenna/views/meq_antenna_TT.lib", fast = "build/meq_antenna/views/meq_antenna_FF.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# POWER-UP BENCH
# Power-up in each order of the two resets' release, from all ones or from the simulator's
# random register state of a seed. The design's bench already holds the twelve runs that a
# bench may have, so these runs stand in a bench of their own.
[[extra_bench]]
top = "meq_tb"
files = ["tb/meq_tb.sv"]
plusargs = [
  "+test=power_up +release=core_first +verilator+rand+reset+1",
  "+test=power_up +release=core_first +verilator+rand+reset+2 +verilator+seed+1",
  "+test=power_up +release=core_first +verilator+rand+reset+2 +verilator+seed+2",
  "+test=power_up +release=core_first +verilator+rand+reset+2 +verilator+seed+3",
  "+test=power_up +release=core_first +verilator+rand+reset+2 +verilator+seed+4",
  "+test=power_up +release=core_first +verilator+rand+reset+2 +verilator+seed+5",
  "+test=power_up +release=core_first +verilator+rand+reset+2 +verilator+seed+6",
  "+test=power_up +release=core_first +verilator+rand+reset+2 +verilator+seed+7",
  "+test=power_up +release=core_first +verilator+rand+reset+2 +verilator+seed+8",
  "+test=power_up +release=ring_first +verilator+rand+reset+1",
  "+test=power_up +release=ring_first +verilator+rand+reset+2 +verilator+seed+9",
  "+test=power_up +release=ring_first +verilator+rand+reset+2 +verilator+seed+10",
  "+test=power_up +release=together +verilator+rand+reset+1",
  "+test=power_up +release=together +verilator+rand+reset+2 +verilator+seed+11",
  "+test=power_up +release=together +verilator+rand+reset+2 +verilator+seed+12",
]

# POWER
# Power and IR are taken in the LMS tracking window of the workload run, from the first
# block after acquisition to the end of the sustained interval at the FEC link.
# Feed points 2 um apart on each M9 strap of the net under each bump's 16 um pad. The lists
# are written by flow/bump_sources.py from the top's bump table (build/meq_top/bumps.tsv,
# written by flow/3_pdn.tcl); make check-bump-sources holds them equal.
[power]
from_ns = "tracking_from_ns"
to_ns = "sustained_to_ns"
sources.VDD = [
  ["M9", 11.100, 16.000],
  ["M9", 11.100, 18.000],
  ["M9", 11.100, 20.000],
  ["M9", 11.100, 22.000],
  ["M9", 11.100, 24.000],
  ["M9", 11.100, 26.000],
  ["M9", 11.100, 28.000],
  ["M9", 11.100, 30.000],
  ["M9", 17.500, 16.000],
  ["M9", 17.500, 18.000],
  ["M9", 17.500, 20.000],
  ["M9", 17.500, 22.000],
  ["M9", 17.500, 24.000],
  ["M9", 17.500, 26.000],
  ["M9", 17.500, 28.000],
  ["M9", 17.500, 30.000],
  ["M9", 113.500, 16.000],
  ["M9", 113.500, 18.000],
  ["M9", 113.500, 20.000],
  ["M9", 113.500, 22.000],
  ["M9", 113.500, 24.000],
  ["M9", 113.500, 26.000],
  ["M9", 113.500, 28.000],
  ["M9", 113.500, 30.000],
  ["M9", 119.900, 16.000],
  ["M9", 119.900, 18.000],
  ["M9", 119.900, 20.000],
  ["M9", 119.900, 22.000],
  ["M9", 119.900, 24.000],
  ["M9", 119.900, 26.000],
  ["M9", 119.900, 28.000],
  ["M9", 119.900, 30.000],
  ["M9", 209.500, 16.000],
  ["M9", 209.500, 18.000],
  ["M9", 209.500, 20.000],
  ["M9", 209.500, 22.000],
  ["M9", 209.500, 24.000],
  ["M9", 209.500, 26.000],
  ["M9", 209.500, 28.000],
  ["M9", 209.500, 30.000],
  ["M9", 215.900, 16.000],
  ["M9", 215.900, 18.000],
  ["M9", 215.900, 20.000],
  ["M9", 215.900, 22.000],
  ["M9", 215.900, 24.000],
  ["M9", 215.900, 26.000],
  ["M9", 215.900, 28.000],
  ["M9", 215.900, 30.000],
  ["M9", 311.900, 16.000],
  ["M9", 311.900, 18.000],
  ["M9", 311.900, 20.000],
  ["M9", 311.900, 22.000],
  ["M9", 311.900, 24.000],
  ["M9", 311.900, 26.000],
  ["M9", 311.900, 28.000],
  ["M9", 311.900, 30.000],
  ["M9", 318.300, 16.000],
  ["M9", 318.300, 18.000],
  ["M9", 318.300, 20.000],
  ["M9", 318.300, 22.000],
  ["M9", 318.300, 24.000],
  ["M9", 318.300, 26.000],
  ["M9", 318.300, 28.000],
  ["M9", 318.300, 30.000],
  ["M9", 414.300, 16.000],
  ["M9", 414.300, 18.000],
  ["M9", 414.300, 20.000],
  ["M9", 414.300, 22.000],
  ["M9", 414.300, 24.000],
  ["M9", 414.300, 26.000],
  ["M9", 414.300, 28.000],
  ["M9", 414.300, 30.000],
  ["M9", 420.700, 16.000],
  ["M9", 420.700, 18.000],
  ["M9", 420.700, 20.000],
  ["M9", 420.700, 22.000],
  ["M9", 420.700, 24.000],
  ["M9", 420.700, 26.000],
  ["M9", 420.700, 28.000],
  ["M9", 420.700, 30.000],
  ["M9", 62.300, 66.000],
  ["M9", 62.300, 68.000],
  ["M9", 62.300, 70.000],
  ["M9", 62.300, 72.000],
  ["M9", 62.300, 74.000],
  ["M9", 62.300, 76.000],
  ["M9", 62.300, 78.000],
  ["M9", 62.300, 80.000],
  ["M9", 68.700, 66.000],
  ["M9", 68.700, 68.000],
  ["M9", 68.700, 70.000],
  ["M9", 68.700, 72.000],
  ["M9", 68.700, 74.000],
  ["M9", 68.700, 76.000],
  ["M9", 68.700, 78.000],
  ["M9", 68.700, 80.000],
  ["M9", 158.300, 66.000],
  ["M9", 158.300, 68.000],
  ["M9", 158.300, 70.000],
  ["M9", 158.300, 72.000],
  ["M9", 158.300, 74.000],
  ["M9", 158.300, 76.000],
  ["M9", 158.300, 78.000],
  ["M9", 158.300, 80.000],
  ["M9", 164.700, 66.000],
  ["M9", 164.700, 68.000],
  ["M9", 164.700, 70.000],
  ["M9", 164.700, 72.000],
  ["M9", 164.700, 74.000],
  ["M9", 164.700, 76.000],
  ["M9", 164.700, 78.000],
  ["M9", 164.700, 80.000],
  ["M9", 171.100, 66.000],
  ["M9", 171.100, 68.000],
  ["M9", 171.100, 70.000],
  ["M9", 171.100, 72.000],
  ["M9", 171.100, 74.000],
  ["M9", 171.100, 76.000],
  ["M9", 171.100, 78.000],
  ["M9", 171.100, 80.000],
  ["M9", 260.700, 66.000],
  ["M9", 260.700, 68.000],
  ["M9", 260.700, 70.000],
  ["M9", 260.700, 72.000],
  ["M9", 260.700, 74.000],
  ["M9", 260.700, 76.000],
  ["M9", 260.700, 78.000],
  ["M9", 260.700, 80.000],
  ["M9", 267.100, 66.000],
  ["M9", 267.100, 68.000],
  ["M9", 267.100, 70.000],
  ["M9", 267.100, 72.000],
  ["M9", 267.100, 74.000],
  ["M9", 267.100, 76.000],
  ["M9", 267.100, 78.000],
  ["M9", 267.100, 80.000],
  ["M9", 363.100, 66.000],
  ["M9", 363.100, 68.000],
  ["M9", 363.100, 70.000],
  ["M9", 363.100, 72.000],
  ["M9", 363.100, 74.000],
  ["M9", 363.100, 76.000],
  ["M9", 363.100, 78.000],
  ["M9", 363.100, 80.000],
  ["M9", 369.500, 66.000],
  ["M9", 369.500, 68.000],
  ["M9", 369.500, 70.000],
  ["M9", 369.500, 72.000],
  ["M9", 369.500, 74.000],
  ["M9", 369.500, 76.000],
  ["M9", 369.500, 78.000],
  ["M9", 369.500, 80.000],
  ["M9", 459.100, 66.000],
  ["M9", 459.100, 68.000],
  ["M9", 459.100, 70.000],
  ["M9", 459.100, 72.000],
  ["M9", 459.100, 74.000],
  ["M9", 459.100, 76.000],
  ["M9", 459.100, 78.000],
  ["M9", 459.100, 80.000],
  ["M9", 465.500, 66.000],
  ["M9", 465.500, 68.000],
  ["M9", 465.500, 70.000],
  ["M9", 465.500, 72.000],
  ["M9", 465.500, 74.000],
  ["M9", 465.500, 76.000],
  ["M9", 465.500, 78.000],
  ["M9", 465.500, 80.000],
  ["M9", 471.900, 66.000],
  ["M9", 471.900, 68.000],
  ["M9", 471.900, 70.000],
  ["M9", 471.900, 72.000],
  ["M9", 471.900, 74.000],
  ["M9", 471.900, 76.000],
  ["M9", 471.900, 78.000],
  ["M9", 471.900, 80.000],
]
sources.VSS = [
  ["M9", 59.100, 16.000],
  ["M9", 59.100, 18.000],
  ["M9", 59.100, 20.000],
  ["M9", 59.100, 22.000],
  ["M9", 59.100, 24.000],
  ["M9", 59.100, 26.000],
  ["M9", 59.100, 28.000],
  ["M9", 59.100, 30.000],
  ["M9", 65.500, 16.000],
  ["M9", 65.500, 18.000],
  ["M9", 65.500, 20.000],
  ["M9", 65.500, 22.000],
  ["M9", 65.500, 24.000],
  ["M9", 65.500, 26.000],
  ["M9", 65.500, 28.000],
  ["M9", 65.500, 30.000],
  ["M9", 71.900, 16.000],
  ["M9", 71.900, 18.000],
  ["M9", 71.900, 20.000],
  ["M9", 71.900, 22.000],
  ["M9", 71.900, 24.000],
  ["M9", 71.900, 26.000],
  ["M9", 71.900, 28.000],
  ["M9", 71.900, 30.000],
  ["M9", 161.500, 16.000],
  ["M9", 161.500, 18.000],
  ["M9", 161.500, 20.000],
  ["M9", 161.500, 22.000],
  ["M9", 161.500, 24.000],
  ["M9", 161.500, 26.000],
  ["M9", 161.500, 28.000],
  ["M9", 161.500, 30.000],
  ["M9", 167.900, 16.000],
  ["M9", 167.900, 18.000],
  ["M9", 167.900, 20.000],
  ["M9", 167.900, 22.000],
  ["M9", 167.900, 24.000],
  ["M9", 167.900, 26.000],
  ["M9", 167.900, 28.000],
  ["M9", 167.900, 30.000],
  ["M9", 263.900, 16.000],
  ["M9", 263.900, 18.000],
  ["M9", 263.900, 20.000],
  ["M9", 263.900, 22.000],
  ["M9", 263.900, 24.000],
  ["M9", 263.900, 26.000],
  ["M9", 263.900, 28.000],
  ["M9", 263.900, 30.000],
  ["M9", 270.300, 16.000],
  ["M9", 270.300, 18.000],
  ["M9", 270.300, 20.000],
  ["M9", 270.300, 22.000],
  ["M9", 270.300, 24.000],
  ["M9", 270.300, 26.000],
  ["M9", 270.300, 28.000],
  ["M9", 270.300, 30.000],
  ["M9", 359.900, 16.000],
  ["M9", 359.900, 18.000],
  ["M9", 359.900, 20.000],
  ["M9", 359.900, 22.000],
  ["M9", 359.900, 24.000],
  ["M9", 359.900, 26.000],
  ["M9", 359.900, 28.000],
  ["M9", 359.900, 30.000],
  ["M9", 366.300, 16.000],
  ["M9", 366.300, 18.000],
  ["M9", 366.300, 20.000],
  ["M9", 366.300, 22.000],
  ["M9", 366.300, 24.000],
  ["M9", 366.300, 26.000],
  ["M9", 366.300, 28.000],
  ["M9", 366.300, 30.000],
  ["M9", 462.300, 16.000],
  ["M9", 462.300, 18.000],
  ["M9", 462.300, 20.000],
  ["M9", 462.300, 22.000],
  ["M9", 462.300, 24.000],
  ["M9", 462.300, 26.000],
  ["M9", 462.300, 28.000],
  ["M9", 462.300, 30.000],
  ["M9", 468.700, 16.000],
  ["M9", 468.700, 18.000],
  ["M9", 468.700, 20.000],
  ["M9", 468.700, 22.000],
  ["M9", 468.700, 24.000],
  ["M9", 468.700, 26.000],
  ["M9", 468.700, 28.000],
  ["M9", 468.700, 30.000],
  ["M9", 14.300, 66.000],
  ["M9", 14.300, 68.000],
  ["M9", 14.300, 70.000],
  ["M9", 14.300, 72.000],
  ["M9", 14.300, 74.000],
  ["M9", 14.300, 76.000],
  ["M9", 14.300, 78.000],
  ["M9", 14.300, 80.000],
  ["M9", 20.700, 66.000],
  ["M9", 20.700, 68.000],
  ["M9", 20.700, 70.000],
  ["M9", 20.700, 72.000],
  ["M9", 20.700, 74.000],
  ["M9", 20.700, 76.000],
  ["M9", 20.700, 78.000],
  ["M9", 20.700, 80.000],
  ["M9", 110.300, 66.000],
  ["M9", 110.300, 68.000],
  ["M9", 110.300, 70.000],
  ["M9", 110.300, 72.000],
  ["M9", 110.300, 74.000],
  ["M9", 110.300, 76.000],
  ["M9", 110.300, 78.000],
  ["M9", 110.300, 80.000],
  ["M9", 116.700, 66.000],
  ["M9", 116.700, 68.000],
  ["M9", 116.700, 70.000],
  ["M9", 116.700, 72.000],
  ["M9", 116.700, 74.000],
  ["M9", 116.700, 76.000],
  ["M9", 116.700, 78.000],
  ["M9", 116.700, 80.000],
  ["M9", 212.700, 66.000],
  ["M9", 212.700, 68.000],
  ["M9", 212.700, 70.000],
  ["M9", 212.700, 72.000],
  ["M9", 212.700, 74.000],
  ["M9", 212.700, 76.000],
  ["M9", 212.700, 78.000],
  ["M9", 212.700, 80.000],
  ["M9", 219.100, 66.000],
  ["M9", 219.100, 68.000],
  ["M9", 219.100, 70.000],
  ["M9", 219.100, 72.000],
  ["M9", 219.100, 74.000],
  ["M9", 219.100, 76.000],
  ["M9", 219.100, 78.000],
  ["M9", 219.100, 80.000],
  ["M9", 308.700, 66.000],
  ["M9", 308.700, 68.000],
  ["M9", 308.700, 70.000],
  ["M9", 308.700, 72.000],
  ["M9", 308.700, 74.000],
  ["M9", 308.700, 76.000],
  ["M9", 308.700, 78.000],
  ["M9", 308.700, 80.000],
  ["M9", 315.100, 66.000],
  ["M9", 315.100, 68.000],
  ["M9", 315.100, 70.000],
  ["M9", 315.100, 72.000],
  ["M9", 315.100, 74.000],
  ["M9", 315.100, 76.000],
  ["M9", 315.100, 78.000],
  ["M9", 315.100, 80.000],
  ["M9", 321.500, 66.000],
  ["M9", 321.500, 68.000],
  ["M9", 321.500, 70.000],
  ["M9", 321.500, 72.000],
  ["M9", 321.500, 74.000],
  ["M9", 321.500, 76.000],
  ["M9", 321.500, 78.000],
  ["M9", 321.500, 80.000],
  ["M9", 411.100, 66.000],
  ["M9", 411.100, 68.000],
  ["M9", 411.100, 70.000],
  ["M9", 411.100, 72.000],
  ["M9", 411.100, 74.000],
  ["M9", 411.100, 76.000],
  ["M9", 411.100, 78.000],
  ["M9", 411.100, 80.000],
  ["M9", 417.500, 66.000],
  ["M9", 417.500, 68.000],
  ["M9", 417.500, 70.000],
  ["M9", 417.500, 72.000],
  ["M9", 417.500, 74.000],
  ["M9", 417.500, 76.000],
  ["M9", 417.500, 78.000],
  ["M9", 417.500, 80.000],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain, and ring_rst_n also into one of the core domain, which holds a core reset that overlaps a ring reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "asynchronous reset pins; in the test modes both synchronizers run on the one test clock of the top"

[[crossing]]
scheme = "synchronizer"
from = ["u_ring_node.u_source.request*"]
reason = "request of the four-phase transfer of the committed pilot set"

[[crossing]]
scheme = "synchronizer"
from = ["u_set_sink.acknowledge*"]
reason = "acknowledge of the four-phase transfer back to the ring node"

[[crossing]]
scheme = "synchronizer"
from = ["u_status.status*"]
reason = "quasi-static STATUS and LIVE_SPACING, read back through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_source.held_data*"]
reason = "transfer register, held through the handshake and loaded on the synchronized request"

[[crossing]]
scheme = "synchronizer"
from = ["u_ring_node.u_clear_source.request*"]
reason = "request of the four-phase transfer of a STATUS clear"

[[crossing]]
scheme = "synchronizer"
from = ["u_clear_sink.acknowledge*"]
reason = "acknowledge of the four-phase transfer of a STATUS clear back to the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_clear_source.held_data*"]
reason = "clear bits in the transfer register, held through the handshake and applied on the synchronized request"

# The ring runs on ring_clk at both ends of every hop in functional mode. The partition's timing
# view also carries its ring ports' capture arcs on core_clk, which test_mode closes inside the
# partition, so its ring pins read as a domain of both clocks.
[[crossing]]
scheme = "other"
from = ["u_ring_node.u_link.out_valid", "u_ring_node.u_link.out_data", "u_ring_reset_sync.q", "u_ant*.ring_out_valid", "u_ant*.ring_out_data"]
to = ["u_ant*.ring_in_valid", "u_ant*.ring_in_data", "u_ant*.ring_rst_n", "ring_out_valid", "ring_out_data"]
modes = ["func"]
reason = "ring hops on ring_clk at both ends; the partition's timing view adds its capture arcs on core_clk to the ring pins, which test_mode closes inside the partition"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_ant*.scan_in"]
modes = ["func", "capture"]
reason = "scan inputs of the partitions' chains, which a flop takes only while scan_en is high; func and capture hold scan_en low, so the partitions' first scan flops take their data inputs"

# PORT BUDGETS
[timing]
max_delay_ns = 2.0

[[timing.port]]
name = ["fe_valid", "fe_pilot", "fec_ready", "ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["fec_data", "fec_valid", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# FROZEN PORTS AND OUTLINE
# Ports, pins and outline stay those of release 1.1, which are those of 1.0. The reference
# holds the outline, rows, macros and pins of the 1.1 release build, written by
# flow/frozen_reference.py.
[frozen]
start = "signoff/frozen/meq_top_1.1.def"
keep = ["ports", "pins", "pin_order", "outline"]

# RELEASE 1.3
# Power with the four partitions in the tracking window at most 2% above release 1.2's there
# (89.04 mW), and the top's own logic at most 4% above its 7.75 mW
[[goal]]
figure = "power_mw"
max = 90.82

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 8.05
