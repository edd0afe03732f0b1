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

# POWER
# One feed point per bump, at the bump row on the M9 strap of its net nearest the bump
# centre, at most 3.2 um from it (build/meq_top/bumps.tsv, written by flow/3_pdn.tcl).
[power]
sources.VDD = [
  ["M9", 17.5, 23.0],
  ["M9", 113.5, 23.0],
  ["M9", 215.9, 23.0],
  ["M9", 311.9, 23.0],
  ["M9", 414.3, 23.0],
  ["M9", 62.3, 73.0],
  ["M9", 164.7, 73.0],
  ["M9", 267.1, 73.0],
  ["M9", 363.1, 73.0],
  ["M9", 465.5, 73.0],
]
sources.VSS = [
  ["M9", 65.5, 23.0],
  ["M9", 167.9, 23.0],
  ["M9", 263.9, 23.0],
  ["M9", 366.3, 23.0],
  ["M9", 462.3, 23.0],
  ["M9", 14.3, 73.0],
  ["M9", 116.7, 73.0],
  ["M9", 212.7, 73.0],
  ["M9", 315.1, 73.0],
  ["M9", 417.5, 73.0],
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
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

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
