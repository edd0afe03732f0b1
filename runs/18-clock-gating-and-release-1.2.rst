18: clock gating for functional power, and release 1.2
=======================================================

Release 1.2 cuts the functional power of both levels with the same
function, ports, pins, outline and chains (design plan, Clock gating and
memory clocks). Record 17 showed where the power of 1.1 went: memory clocks
that ran in every cycle, and datapath stages that reloaded an unchanged
value on the 62% of cycles without a slot. Release 1.2 gates both, 22 gates
in each partition and 19 at the top, every one the clock-gate wrapper with
``scan_en`` on its test enable.

The figures below are from ``make signoff`` at commit 5412138 in a clone
whose build folder began empty, with ``SIGNOFF_FLAGS=--record`` (the
sign-off rows in runs/signoff.csv), unless a row names another run.

Before the change
-----------------

The 1.1 RTL and bench patches now stand in rtl/ and tb/, and the full flow
builds the 1.1 function. The partition's final DEF is the same file as in
1.0 and 1.1 (``942c01ad...``). The top is no longer the ECO's: the full
flow places and routes it afresh, which is why the 1.2 configuration freezes
only ports, pins, pin order and outline. Its reference is a DEF of the 1.1
top's outline, rows, macros and pins (flow/frozen_reference.py). On the 1.1
layouts the frozen check passed 4 of 4 items at both levels. On a copy of
each reference with one pin moved by 0.2 um it failed::

    fail pins: 1 changes: core_rst_n (was M5 47.0 0.0 47.024 0.084, is M5 46.8 0.0 46.824 0.084)
    fail pins: 1 changes: fec_valid (was M5 272.216 0.0 272.24 0.084, is M5 272.016 0.0 272.04 0.084)

The power goals were set in both configurations before the first 1.2
sign-off run.

Trials and what they found
--------------------------

- A trial layout of the first gated RTL (before the reset term of finding
  P3) read 12.76 mW at the partition (7.42 mW of logic) in
  ``signoff run --only power``, against 18.27 mW (9.61 mW).
- The same trial's top failed its workload on the final netlist: stream 3
  of ``fec_data`` read zero. The tree stage had fed that register file's
  gates beside ``rebuffer1020``, a repair buffer of a clock buffer's master
  on a data net, which it took for a leaf. A leaf is now a net that reaches
  a register's clock pin.
- The first ``make signoff`` of 1.2 failed the partition's register check
  (``u_symbol_buffer.g_bank[1].u_sram.u_macro/clk`` differs from the RTL)
  and every gate-level run: the second SRAM's gate had been fed beside the
  nearest leaf of another tree. Each memory or gate now records the net
  that it came off, and only leaves under that net are taken.
- The top's capture test then unloaded 60 unknown bits, all in
  ``fec_data``. The flush of the capture test writes unknown words into the
  register files while the sum registers are still unknown, and rows that the
  load did not write again were read at the capture. The test fills the
  memories again after the flush, and passes on all 28 chains.
- The top's detailed route left two M2 end-of-line markers on one run, at a
  Wiener history flop, on a layout that the later fixes replaced. The final
  layouts route with no marker.

Power
-----

Sign-off power check, workload run (``test=workload``, 28.7 us), mode func,
corner TT, before (make signoff at 59e9536, record 16) and after. Split by
checks/power_breakdown.py.

=====================  ==========  ==========  ==========  ==========
partition (mW)         1.1         1.2         saved       note
=====================  ==========  ==========  ==========  ==========
total                  18.27       12.75       5.52        goal 15.5
memories               8.67        5.34        3.33        SRAM clock charge
logic                  9.61        7.41        2.19        goal 8.65
flops                  4.78        3.21        1.57
clock tree             1.65        1.16        0.50
clock gates            0.01        0.15        -0.14
repeaters, buffers     0.63        0.59        0.04
hold buffers           0.11        0.13        -0.02
arithmetic and other   2.43        2.17        0.26
leakage                0.29        0.29        0.00
=====================  ==========  ==========  ==========  ==========

=====================  ==========  ==========  ==========  ==========
top (mW)               1.1         1.2         saved       note
=====================  ==========  ==========  ==========  ==========
total                  112.87      75.27       37.60       goal 95.9
four partitions        73.10       51.01       22.09
register files         32.11       17.86       14.25       clock charge
top's own logic        7.66        6.39        1.27        goal 6.9
flops                  2.91        2.18        0.73
clock tree             1.66        1.30        0.36
clock gates            0.05        0.17        -0.12
repeaters, buffers     2.15        1.90        0.25
hold buffers           0.36        0.34        0.02
arithmetic and other   0.53        0.51        0.02
leakage                0.56        0.57        -0.01
=====================  ==========  ==========  ==========  ==========

- The memory savings are the kit model's per-edge clock charge (1.345 pJ on
  each edge of each clock pin) on the cycles that the enables now stop:
  3.33 mW of the partition's two SRAMs (Liberty power 5.67 to 2.34 mW) and
  14.25 mW of the four register files (22.11 to 7.86 mW). The requirements'
  memory power (1.5 and 2.5 mW each) is added unchanged.
- The logic saving is the gated flops' clock power and the leaf buffers
  below the gates. In the partition the column's flops fell from 2.14 to
  1.36 mW and the LMS's from 2.15 to 1.36 mW. At the top the slicers' flops
  fell from 1.21 to 0.84 mW, and the Wiener interpolator's flops from 0.78
  to 0.40 mW and its logic from 0.25 to 0.06 mW, where 540 enable
  multiplexers went. The top's repeaters and buffers fell by 0.25 mW; we
  did not trace where.
- Every gate's enable is high on 38.1% of cycles (the datapath stages),
  37.4 to 38.8% (SRAMs) or 33.8% (register files), as record 17 measured
  for the enables that they replace.
- The four power goals pass in the sign-off's goals check at both levels.

Timing
------

Sign-off slack (ps), worst over each mode:

==============  ======  ======  ======  ======  ======  ======
level           func    func    shift   shift   capture capture
                setup   hold    setup   hold    setup   hold
==============  ======  ======  ======  ======  ======  ======
partition SS    +21.4   +24.9   +2122   +24.9   +16.6   +24.9
partition FF    +142.6  +9.1    +2280   +9.1    +131.9  +9.1
top SS          +31.9   +23.3   +106.7  +19.7   +32.0   +17.4
top FF          +236.3  +10.2   +420.4  +10.2   +238.5  +10.2
==============  ======  ======  ======  ======  ======  ======

The partition's least setup is the capture mode's port budget from
``ring_in_valid`` into ``u_ring_node.mu_shift`` (1.1: +22.2 ps on the
partition's least path). In the partition the gate enables keep at least
+42.8 ps at SS, on the core reset's term. At the top no gate enable is
among the least paths that the sign-off lists, whose least is +31.9 ps from
``fec_ready`` into ``u_output_buffer.occupancy``. Flat across the hierarchy (own script, both netlists with
their extractions): least setup +28.4 ps (capture, SS) and +28.6 ps
(func, SS), least hold +9.0 ps at FF in every mode.

Supply
------

- Functional IR drop (sign-off): partition 0.19% (VDD) and 0.20% (VSS)
  against 0.8%; top 0.82% and 0.88% against 1.6% (1.1: 1.35% and 1.43%).
- Shift IR drop (own check, 1.25 times shift power): partition 0.156% and
  0.159% against 1.0%; top 0.364% and 0.348% against 2.0% (1.1: 0.35%), and
  at most 0.513% with a partition's own drop added at its pins (1.1: 0.54%).
- Shift supply current (``make shift-current``, eight shift periods at TT,
  0.7 V): peak 151.16 mA in a 10 ps bin at 2.82 ns after phase 0 rises,
  99.0 mA over 100 ps, mean 28.63 mA (1.1: 151.2, 96.6 and 28.5 mA).

Clocks
------

Own flat check on the routed top, early and late arrival at every flop:

- core clock skew: func 64.5 ps at SS and 35.6 ps at FF; capture 76.7 and
  43.7 ps, now judged against 100 ps (1.1: 53.7, 31.1, 68.5, 33.2);
- shift phases: 41.4 to 51.2 ps at SS, 22.3 to 30.1 ps at FF;
- phase offsets: 984.7 to 1,004.1 ps at SS, 993.4 to 1,006.9 ps at FF;
- the 16 memory clock pins arrive at 527.5 to 575.6 ps at SS, within the
  flops' spread.

The core skew grew by 11 ps (func) and 8 ps (capture) at SS, from the
gated branches, which the tree builder balances coarsely.

Size and mix
------------

- Partition: 26,843 cells, 3,551.8 um2, 52.2% placed utilization (check
  window 50.5 to 53.5%), 53.8% routed; SLVT 13.2%; 908 hold buffers.
- Top: 26,645 cells, 3,913.5 um2; SLVT 17.5%; 3,299 hold buffers.
- Whole design: 134,017 cells, SLVT 14.0%, hold buffers 2.5% of cell area.
- Chains: 28, from 538 to 1,364 flops (60.6% apart), a listed miss.

Function
--------

Bench 12 of 12 runs at both levels, on the RTL and on the final netlists
(gatesim). Coverage passes at both levels. Mutants pass at both levels. The
partition has a new survivor, 26: the column's stream 0 product gate with
its enable stuck at 1. It reloads the products between slots, and the terms
show it only after a core reset of one cycle that meets a product loaded
between slots; no bench run checks ``partial_data`` with ``partial_valid``
low after such a reset. The other survivors are the known 93 (partition)
and 16 (top, 15 in the draw of 1.1).

Release runs
------------

``signoff run --release`` on the build of that run, one level at a time::

    SIGNOFF PASS meq_antenna: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS meq_top: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` itself gave SIGNOFF PASS at the partition (29 checks) and
the top (30 checks), and every own check and bad case passed except the
chain balance check and the chain part of the top's floorplan check, which
are listed. ``.ci/run`` on a clean clone of commit b97d04a passed its 11
steps.

Hand-off
--------

``make handoff`` on the same build collected 15 files of the partition and
17 of the top, redrew the IR maps of both workloads at both levels (now in
doc/images), and read all eight hand-off SDCs in the open timer without the
sign-off command's helper, with no error or warning. The chain definitions
of both levels passed link by link.

Not checked
-----------

- The power figures are estimates: the activity comes from a run without
  cell delays, so glitch power is left out, and the memories' power is
  their Liberty figures and the requirements' additions.
- No run checks ``partial_data`` between slots or after a short reset
  (interface specification, Partition ports).
- The trial figures above come from runs on layouts that no commit holds.
