05: first whole sign-off run of the partition
=============================================

The partition was taken through clock trees, routing and finishing, and
``signoff run signoff/meq_antenna.toml`` ran whole on the routed database
and GDS, at all three modes and SS, TT and FF.

Every check passed but five. Lines from the report::

    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed      (lines 93.4%, branches 91.4%)
    PASS  mutants      2 of 2 items passed      (93.3%, control 95.0%)
    OPEN  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed1, seed2, ones: %Error:
          meq_input_qualifier.sv:145: Assertion failed
    OPEN  structure    5 of 6 items passed
          fail unread_input: 2 unread inputs not listed: phase_data[0], phase_data[1]
    OPEN  clocks       15 of 18 items passed
          fail slew/func/TT: 61.299 ps (at most 60), u_lms.gradient_i[3][1][15]/CLK
    OPEN  electrical   18 of 19 items passed
          fail port_buffers: 11 ports meet logic with no buffer or pad between

The other checks (equivalence, RTL match, crossings, placement, macros,
grid, routing, power, IR, DRC, LVS, corners, parasitics, slack, SDC,
constraints and exceptions) had nothing failing; each still failed on its
pending row, which the run said to remove.

============================  =========================
figure                        value
============================  =========================
setup slack, SS               +21.1 ps (capture), +31.9 ps (func)
hold slack, FF                +1.0 ps (shift), +5.5 ps (capture)
clock skew                    30.8 ps
clock latency, SS             211 ps
power (workload)              18.5 mW, 8.7 of it the SRAMs
static IR drop                0.60% (4.2 mV), limit 0.8%
router and DRC violations     0 and 0 (16,938 stock markers)
cell area, utilization        3,563 um2, 53.9%
============================  =========================

Causes and fixes:

* gatesim: the gate runs start from random states, and the top's RTL,
  simulated around the partition's netlist, fired its assertions before the
  reset had acted. Each unit with assertions now keeps a flag set by its
  reset, which only the assertions read; the workload and ring runs from
  random starts then passed in Verilator. Not yet rerun in a whole run.
* structure: the derotator's table uses phase bits 11:2, so the two low
  bits of ``phase_data`` are unread by design; listed under [[allow]].
* clocks and electrical: one clock pin 1.3 ps over the TT slew limit, and
  11 input ports without a buffer. Both are for the flow.

Not checked here: the partition's views at the top (the top is not routed).
