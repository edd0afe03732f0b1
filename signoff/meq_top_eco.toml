include = ["signoff/meq_top.limits.toml", "signoff/meq_top.common.toml"]
name = "meq_top_eco"
design = "eco/meq_top.json"

# The top of release 1.1: the routed 1.0 top with the STATUS clear taken in by the ECO stage.
[files]
synth = "build/meq_top_eco/1_synth.v"
def = "build/meq_top_eco/final.def"
gds = "build/meq_top_eco/final.gds"

# FROZEN 1.0 TOP
# The routed 1.0 top keeps its ports, pins, outline, placement and clock tree. The four gates
# of the old next-state logic of STATUS bits 1 to 3 are removed, and the 13 flops of the clear
# transfer are new sinks of the existing ring and core trees.
[frozen]
start = "build/meq_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_27253_", "_27254_", "_27255_", "_27256_",
  "u_clear_sink.*",
  "u_ring_node.clear_pending*",
  "u_ring_node.u_clear_source.*",
]
reason = "_27253_ to _27256_ were the 1.0 next-state gates of STATUS bits 1 to 3, which the ECO replaces and sweeps; u_clear_sink, u_ring_node.clear_pending and u_ring_node.u_clear_source are the new flops of the clear transfer, placed by the ECO and clocked from the existing leaf nets of their domains"

# STATUS CLEAR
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

# ECO SIZE
# The change adds 13 flops (9 in the ring domain, 4 in the core domain) and the next-state
# logic of them and of the three error bits, about 30 gates in synthesis. The bounds allow
# for that, up to 20 buffers or delay cells for timing, and the fill that the new cells
# displace. No cell of 1.0 may move.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
