16: STATUS clear as an ECO on the 1.0 top, and release 1.1
==========================================================

Release 1.1 lets a ring write clear ``STATUS`` bits 1 to 3 (interface
specification, Clearing the error bits). The change touches the top only and
was made as an ECO on the routed 1.0 top. The 1.0 sources and layout scripts
are unchanged, the RTL and bench changes are the patches in eco/, and one
scripted stage takes the changed logic into the routed database
(``make eco``, mk/eco.mk). The top of 1.1 has its own sign-off configuration,
signoff/meq_top_eco.toml, with the same locked limits, a frozen table against
the routed 1.0 top and goals on the ECO's size, set from the change before
the first sign-off run.

The 1.0 databases
-----------------

``make layout`` still builds the 1.0 databases from the committed sources.
The final DEFs of a build from tag v1.0 and of the ECO's commits are equal::

    942c01adcf609fe7433916f9e0c5055ff940ebdb5363bcf552a7a3a7061125a4  build/meq_antenna/final.def
    c514daaeeaad01f7dd194086e79da8b111e83dfbfbfa693ea411a859b70d7626  build/meq_top/final.def

The ECO stage
-------------

The patched copy is synthesized with the top's own script. Its netlist,
the 1.0 netlist and the routed 1.0 netlist are simulated on the same random
words (flow/eco_cones.py). All 6,891 endpoints of the routed netlist match
the 1.0 synthesis. The endpoints that differ between the two syntheses are
the changed ones: the next-state logic of ``u_status.status[3:1]`` and the 13
new flops. Their cones are copied from the new netlist back to nets that the
routed netlist already holds, 28 gates in all, and the 4 gates of the old
cones are swept.

The 13 flops are swapped to scan flops and join the shortest top chain.
All four top chains held 1,359 flops, so the tie went to the chain whose
flops stand nearest the new ones (chain 1, 42.8 um in sum, against 193.2 um
for chain 0; chains 2 and 3 hold no ring-domain flop). Each new flop goes
just ahead of a flop on the same leaf net of its own tree, so no chain link
crosses domains and no chain end moves. The ring flops hang on
``clknet_leaf_18__06334_`` and the core flops on ``clknet_leaf_22__06333_``.
New cells are placed with every other cell locked. The timing repair
touches only new cells and the old nets that they join, and added one hold
buffer (``HB1xp67``).

The first complete run routed with ``detailed_route`` on the whole
database. The frozen check then counted 173 nets rerouted against the goal
of at most 150: the router had moved 79 neighbours and a clock trunk to
make room for 73 changed nets. The stage now routes in a session of its own,
read from DEF, in which every other net is special wiring (flow/eco_route.tcl).
Where a new scan flop's M2 shapes fall under a held wire, that net is given
back as an ordinary one and routed again (74 given back, 11 moved). The
count fell to 89, and the only clock nets rerouted are the two leaf nets
that gained sinks.

The proof of the routed netlist (scan held off) against the patched RTL
passes (``make eco-equivalence``), and the same netlist against the 1.0 RTL
fails.

Sign-off of the ECO's top
-------------------------

The frozen check of the sign-off run::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 4 changes
            note: clock_tree: frozen.except allows 13 changes
    figures: cells_added=42 cells_removed=4 cells_resized=0 cells_moved=0 nets_rerouted=89

=================  ====  =====
ECO goal           max   run
=================  ====  =====
cells added        80    42
cells removed      20    4
cells moved        0     0
nets rerouted      150   89
=================  ====  =====

Worst slack in ps from the sign-off's extraction, 1.0 top against the top of
1.1 (the 1.0 figures from ``signoff run signoff/meq_top.toml --only
slack,ir,power,clocks`` on the same build):

=======  ===========  ===========  ===========  ===========
mode     setup SS     setup FF     hold SS      hold FF
=======  ===========  ===========  ===========  ===========
func     40.8 / 30.6  239.7 / 234.0  24.8 / 24.3  10.4 / 10.4
shift    139.6 / 139.8  456.7 / 456.6  25.3 / 25.3  10.4 / 10.4
capture  36.6 / 29.6  240.3 / 235.3  8.7 / 12.9   10.4 / 10.4
=======  ===========  ===========  ===========  ===========

The new worst setup path is new logic in capture mode, where ``core_clk``
clocks the ring domain: ``u_ring_reset_sync.q`` to
``u_ring_node.u_clear_source.held_data[2]``. Capture hold at SS rose from
8.7 to 12.9 ps because the repair's hold buffer sits on the 1.0 net that had
the worst hold path. Static IR drop of the functional workload is 1.346% on
VDD and 1.433% on VSS before, and 1.347% and 1.434% after, against 1.6%, at
112.86 and 112.87 mW.

The bench cases ride on four existing runs (``backpressure``, ``cadence``,
``core_reset`` and ``ring_reset``, each with ``+status_clear``). On the 1.0
RTL those four runs fail (16, 4, 8 and 35 errors); on the patched RTL all
twelve pass. The first read that shows a clear comes at most 6 ring cycles
after the write (bench figure ``status_clear_ring_cycles``), against the
specified 12. A cadence event placed at every core cycle around a clear is
cleared up to 11 core cycles after the ring edge that takes the write, and
stands from 12 on.
The ports cannot show the cycle in which a clear lands, so a mutant in which
the clear wins over a same-cycle event only moves that change-over by one
cycle; assertions in ``meq_status`` now hold that every event sets its bit,
and they fail on that mutant in the ``cadence`` run::

    %Error: meq_status.sv:32: Assertion failed in meq_tb.dut.u_status.cadence_error_stands: 'assert' failed.

The sign-off's mutants on the patched RTL leave one survivor, 15, which is
the earlier survivor in the pilot estimator whose proof stays undecided
(record 14).

make signoff and the release runs
----------------------------------

``make signoff`` at commit 724c86e, in a clone whose build folder began
empty, built 1.0 (the final DEFs of both levels equal to the checksums
above, and the ECO's ``final.def`` equal to that of the working build,
``b649286d...``), ran the ECO and gave SIGNOFF PASS at the partition (28
checks) and at the ECO's top (30 checks). Every own check passed except the
chain balance and the floorplan check's chain part, which are listed, and
the capture test of the top, which found no delays: the parameters that
point the own checks at the ECO's top had given the top's delay files its
folder with a leading space::

    /bin/bash: line 1: build/meq_top_eco: Is a directory
    no delays of meq_top at SS

With that mended, the capture test ran on the working build and failed::

    FAIL  meq_top chain 0 unloads 23 unknown bits
    FAIL  meq_top chain 1 unloads 13 unknown bits

Every unknown bit was a ``u_output_buffer.fec_data`` flop, which the capture
loads from a register file's read data. The memories are clocked by the
shift, and a write during the load, while flops that the load had not yet
reached were still unknown in simulation, had left unknown bits in the row
that the capture read (``cfe5xxxxxxxxxxxx``). The longer chain 1 changed the
random load, which exposed it. The test now fills every chain once with
random bits before the load, and then passed on the same layout (28 chains
without delays and at SS and FF, 592 s), as did the partition's test and
the bad case. Both fixes are commit 59e9536.

``make signoff`` at commit 59e9536, again in a clone whose build folder
began empty, gave the same final DEFs at all three levels and::

    SIGNOFF PASS meq_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS meq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    FAIL  check-floorplan-top, see build/signoff/check-floorplan-top.log
    FAIL  check-chain-balance, see build/signoff/check-chain-balance.log
    make signoff: 2 steps failed

Every other own check and every bad case passed, the capture test of the
top included. The two failures are the listed chain balance::

    FAIL  chain lengths 538 to 1372 over 28 chains, 60.8% apart, outside 10% (top 1359 to 1372, partition 538 to 539)
    FAIL  chains of both levels from 538 to 1372, within 10%

Own figures of that run on the top of 1.1, against 1.0 (record 15):

=====================================  ==================  ==================
figure                                 1.0                 1.1
=====================================  ==================  ==================
flat least setup (ps)                  +27.3               +12.0 (capture, SS)
flat least hold (ps)                   +9.4                +9.4 (FF)
core skew, functional, SS / FF (ps)    53.7 / 30.6         53.7 / 31.1
core skew, capture, SS / FF (ps)       68.5 / 32.8         68.5 / 33.2
phase skew, SS / FF (ps)               43.3-45.7 /         43.3-49.0 /
                                       23.7-26.0           23.7-26.7
shift IR, top (of 2.0%)                0.35%               0.35%
hold buffers, whole design             1.7%                1.7%
SLVT, whole design                     12.4%               12.4%
shift current peak, 10 ps bin (mA)     152.6               151.2
=====================================  ==================  ==================

The top's phase 0 skew at SS reads 49.0 ps, above the 1.0 range of all
phases. The 13 new sinks load two leaf nets of its tree, and no other cell
of the tree changed.

The release runs of the sign-off command, on the build of that run::

    SIGNOFF PASS meq_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS meq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release bars judge only the sign-off command's own checks, so these
verdicts do not show the chain balance miss.

``make handoff`` on the same build collected 15 files of the partition and
17 of the top of 1.1, and read all 8 of their SDCs without the helper with
no error or warning. The IR maps it drew are equal to the committed ones.

Not checked
-----------

- A pending clear that a ring reset drops before it starts, and a write
  with bits 3:1 at 0, are not visible at the ports in any run.
- The layout picture is not drawn again: the 42 new cells cover under
  0.1% of the top's area and do not show at its size.
- The flow's own repair and the ECO's timing read the top with the
  partitions as their Liberty views; flat timing runs in ``make signoff``.
