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
# One feed point per bump, on the M9 strap of its own net under the bump centre.
[power]
sources.VDD = [
  ["M9", 16.6, 23],
  ["M9", 116.6, 23],
  ["M9", 216.6, 23],
  ["M9", 316.6, 23],
  ["M9", 416.6, 23],
  ["M9", 66.6, 73],
  ["M9", 166.6, 73],
  ["M9", 266.6, 73],
  ["M9", 366.6, 73],
  ["M9", 466.6, 73],
]
sources.VSS = [
  ["M9", 63.4, 23],
  ["M9", 163.4, 23],
  ["M9", 263.4, 23],
  ["M9", 363.4, 23],
  ["M9", 463.4, 23],
  ["M9", 13.4, 73],
  ["M9", 113.4, 73],
  ["M9", 213.4, 73],
  ["M9", 313.4, 73],
  ["M9", 413.4, 73],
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
