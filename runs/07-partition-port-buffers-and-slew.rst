07: partition with port buffers and the SRAM leaf upsized
=========================================================

Record 05 left two layout items open at the partition: 11 input ports
without a buffer and one clock pin at 61.3 ps of slew at TT. The flow now
buffers every input and output port before the clock tree, repairs setup
and hold against the three sign-off modes at SS and FF, and gives the
strongest clock buffer to each leaf that also drives an SRAM clock pin.
A whole sign-off run of the rebuilt partition:

=======================  ============  ============
figure                   record 05     record 07
=======================  ============  ============
setup slack (SS)         +21.1 ps      +16.7 ps
hold slack (FF)          +1.0 ps       -1.6 ps
worst clock-pin slew     61.3 ps       43.1 ps
core clock skew          30.8 ps       22.3 ps
static IR drop           0.60%         0.58%
power (workload)         18.5 mW       18.8 mW
cell area                3,563 um2     3,662 um2
router, DRC violations   0, 0          0, 0
=======================  ============  ============

Port buffers and clock slew now pass, as do placement, grid, macros,
routing, DRC, LVS, power, IR, parasitics, corners, SDC, constraints and
exceptions. Hold misses by 1.6 ps in shift mode at FF, from
``ring_in_valid`` to ``u_ring_node.u_link.taken``. The ring ports' window
is a few ps wide because each clock mux is synthesized with a consensus
term and enters it on two pins, about 20 ps apart, with no common-path
credit. A hold margin of 15 ps in place of 10 made it worse (-3.9 ps).
The fix to try next is a mux built from instantiated kit cells, and hold
repair after routing.
