include = "signoff/meq_antenna.limits.toml"
design = "designs/meq_antenna.json"

[files]
synth = "build/meq_antenna/1_synth.v"
def = "build/meq_antenna/final.def"
gds = "build/meq_antenna/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/meq_antenna_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_antenna_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/meq_antenna_capture.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# The top's output buffer stands in the bench around the partition.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# PARTITION BENCH
# Slots, LMS updates and partial_data between slots and across core resets, and power-up in
# each order of the two resets' release. A power-up run starts from all ones or from the
# simulator's random register state of its seed. The capture run holds test_mode high, so the
# ring domain runs on core_clk, and times a settings transfer that a core reset cuts.
[[extra_bench]]
top = "meq_antenna_tb"
files = ["tb/meq_antenna_tb.sv"]
plusargs = [
  "+seed=1",
  "+seed=4",
  "+seed=6",
  "+seed=7",
  "+test=power_up +release=core_first +seed=5 +verilator+rand+reset+1",
  "+test=power_up +release=core_first +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=power_up +release=core_first +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
  "+test=power_up +release=core_first +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
  "+test=power_up +release=core_first +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
  "+test=power_up +release=core_first +seed=14 +verilator+rand+reset+2 +verilator+seed+14",
  "+test=power_up +release=core_first +seed=15 +verilator+rand+reset+2 +verilator+seed+15",
  "+test=power_up +release=core_first +seed=16 +verilator+rand+reset+2 +verilator+seed+16",
  "+test=power_up +release=ring_first +seed=5 +verilator+rand+reset+1",
  "+test=power_up +release=ring_first +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
  "+test=power_up +release=together +seed=5 +verilator+rand+reset+1",
  "+test=power_up +release=together +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=capture +seed=1",
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# RETIMING
# Synthesis moves registers of the column's product and term stages across the term adders, so
# their names no longer pair with the RTL's. The equivalence check proves the stitched netlist
# equal to the RTL, and what these registers feed rests on the random runs.
[[retimed]]
registers = ["u_column.*"]
reason = "synthesis retimes the equalizer column's product and term registers"

# CROSSINGS
[[allow]]
what = "unread_input"
names = ["phase_data[0]", "phase_data[1]"]
reason = "the sine table resolves 1024 steps a turn (plan, Derotator), so the two low bits of the 12-bit phase that the top sends are not used; the port keeps the architecture's width"

[[crossing]]
scheme = "synchronizer"
from = ["u_ring_node.u_source.request*"]
reason = "request of the four-phase transfer into the core"

[[crossing]]
scheme = "synchronizer"
from = ["u_ring_node.u_sink.acknowledge*"]
reason = "acknowledge of the four-phase transfer back to the ring node"

[[crossing]]
scheme = "synchronizer"
from = ["u_ring_node.live_step_shift*", "u_ring_node.live_freeze*", "u_ring_node.config_valid*"]
reason = "quasi-static live settings read back through the LIVE register"

[[crossing]]
scheme = "synchronizer"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_sync.first_stage*"]
modes = ["func"]
reason = "the ring domain's reset, seen in the core domain, holds off the settings transfer while the ring side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_source.held_data*"]
reason = "transfer register, held through the handshake and loaded on the synchronized request"

# PORT BUDGETS
# The top drives and loads the partition's pins like its own ports.
[timing]
max_delay_ns = 1.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sym_data"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["sym_valid", "sym_pilot", "antenna_index", "phase_*", "error_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["pilot_*", "partial_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "capture"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["ring_in_*"]
modes = ["capture"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["ring_rst_n"]
modes = ["capture"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["ring_out_*"]
modes = ["capture"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# POWER
# Power and IR are taken in the LMS tracking window of the workload run, from the first
# block after acquisition to the end of the sustained interval at the FEC link.
[power]
from_ns = "tracking_from_ns"
to_ns = "sustained_to_ns"

# FROZEN PORTS AND OUTLINE
# Ports, pins and outline stay those of release 1.1. The reference holds the outline, rows,
# memories and pins of the 1.1 release build, written by flow/frozen_reference.py.
[frozen]
start = "signoff/frozen/meq_antenna_1.1.def"
keep = ["ports", "pins", "pin_order", "outline"]

# RELEASE 1.3
# Power in the tracking window at most 2% above release 1.2's there (15.28 mW), and the
# logic's at most 4% above its 9.29 mW
[[goal]]
figure = "power_mw"
max = 15.58

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 9.66
