15: closure of the first full pass, and release 1.0
===================================================

The first full pass (record 13) passed the sign-off command at both levels
and missed the chain balance. This record takes the items that it left open
or unproven, each at its cause, and ends with ``make signoff`` and the
release runs from a clone whose build folder began empty.

Outline goals
-------------

The locked limits now hold each level's outline as a goal: at most
7,979 um2 for the partition (98.496 x 81.0 um) and 46,080 um2 for the top
(480 x 96 um). The partition's floorplan takes its width as a setting and
writes beside it the width that the scan netlist would give at 52%. On the
netlist of this record that derivation gives 98.496 um again (3,334.7 um2 of
scan cells, 702.2 um2 of memory), and the floorplan check reads the placed
utilization against 52%.

Clock muxes
-----------

Each ``meq_clock_mux`` was left to synthesis, which built it from an
AOI222, an inverter and an OA222 with a consensus term. With the select held
by case analysis, the deselected clock still reached the output through
the consensus term, and the selected one entered the complex on two pins.
At the partition of record 13, timed with the flow's constraints (where
``test_mode`` is free), the ring registers had two arrivals of ``core_clk``,
175.6 ps early and 343.4 ps late at SS. The ring domain's own clock reached
them 77.1 ps early and 125.4 ps late, and the timer took back 48.3 ps of
reconvergence pessimism inside the mux cells. The launch and capture clock
paths of one ring register's hold check, from that report::

     6.2   18.7 v _28003_/Y (AOI222xp33_ASAP7_75t_SL)
     7.1   25.9 ^ _28004_/Y (INVx2_ASAP7_75t_SL)
    21.8   47.7 ^ _28005_/Y (OA222x2_ASAP7_75t_SL)
    ...
    24.5   37.2 v _28003_/Y (AOI222xp33_ASAP7_75t_SL)
    11.8   49.0 ^ _28004_/Y (INVx2_ASAP7_75t_SL)
    41.4   90.4 ^ _28005_/Y (OA222x2_ASAP7_75t_SL)
   -48.3   77.1   clock reconvergence pessimism

The wrapper now instantiates an inverter on the select and three NANDs
(``u_mux_select_n``, ``u_mux_pass_a``, ``u_mux_pass_b``, ``u_mux_join``).
A constant select forces the deselected NAND's output high, so the timer
sees exactly one clock path. The cells are marked dont-touch when each
stage reads its database, and every stage checks that all twelve cells of
a level are still there with their masters; the first run without the mark
stopped at global placement on a resized select inverter. Three
workarounds went with the old mux: the stop of ``core_clk`` at the ring
clock pins in the functional constraints, the moving of mux input pins to
one leaf after the tree, and early-only arrivals in the clock figures.

Two flow faults showed up on the way. With every mode's scenes loaded, the
functional constraints took a ring register, which ``core_clk`` reaches only
in capture, as the reference pin of their port budgets, and the top's
global route read -472.8 ps of hold from ``fec_ready`` to the register
files. Each mode's constraints are now read with only that mode's scenes,
as sign-off reads them. The ring tree's delay buffers at the top go in at
the ring mux's output, which the dont-touch mark refused (RSZ-3003); the
mark is lifted on that cell while a buffer goes in.

With the new muxes the partition's hold buffers fell from 2.4% to 0.9% of
the cell area, and the top's from 6.4% to 4.5%, with no ECO cell needed.

Flat spread of the core clock
-----------------------------

Record 13 gave two figures for the core clock across the hierarchy: 104.3 ps
at SS from the flow's report over the partitions' timing views, and 49.7 ps
from the own clock figures on the flat routed netlist. We timed the
partition of record 13 alone, with the flow's constraints, and looked at
every sink of ``core_clk``:

* The ring registers, which ``core_clk`` reaches in capture through the two
  ring muxes, arrived at 175.6 ps early and 343.4 ps late, through different
  arcs of the synthesized mux cells. The partition's other registers spanned
  200.8 to 221.2 ps.
* The memories' clock pins arrived at up to 230.9 ps (rise) and the latest
  fall at 248.3 ps.
* The timing view's clock-tree arcs for ``core_clk`` therefore ran from
  174.9 ps (minimum) to 240.4 ps (maximum), about 65 ps where the registers
  spread 20 ps.

The flow's figure takes the least and the most latency of every clock sink,
and inside each partition the extremes of those arcs, so it counted the
mux's early and late arcs and the memories' clock pins. It was not the skew
at the flops. The own figure took only the early arrival at each flop, so it
left out the late arcs that the timer uses for setup. With the muxes built
from kit cells each flop has one arrival, the own figures now take early and
late arrival at every flop, and the flow's figure is renamed a sink spread,
with a note that the own clock figures give the skew at the flops. On the
layouts below the two read 63.0 ps (sink spread) against 53.7 ps at the
flops at SS, and 38.3 against 30.6 ps at FF. We take the rest to be the
memories' clock pins, which the own figures report apart; that was not
traced pin by pin.

Scan chain balance, third attempt
---------------------------------

The top holds 1.68 times a partition's registers (5,436 against 3,230), and
28 chains within 10% need 0.60 to 0.73. We counted the top's registers by
unit at synthesis and set each against the least that its function needs
(plan, Sizes): 5,244 at the least, so no change of storage alone can reach
the target. Two units hold more than they need. The interpolator copies its
output phase a cycle late (48 registers), and the ring node keeps three
copies of the pilot set only for a commit that meets a running transfer
(1,158 registers).

We held such a commit until the transfer ended, so that the transfer
register is the committed set, and let the interpolator's head drive the
partitions. The design review of that change is in doc/design_review.rst
(P1 to P7), and the whole bench passed on it (21 of 21 items, all twelve
runs). At detailed placement of the top, with the flow of record 13:

============================  =========  ===========  ===========  ============
figure                        record 13  both         held commit  head output
============================  =========  ===========  ===========  ============
registers                     5,436      5,005        5,053        5,388
ratio to a partition          1.68       1.55         1.56         1.67
cells, detailed placement     25,260     23,140       23,862       23,810
cell area, um2                3,769      3,496        3,520        3,664
centre column density         0.633      0.597        0.601        0.625
setup slack at placement, ps  +63.1      -179.6       -301.9       -128.3
============================  =========  ===========  ===========  ============

Every change missed setup on an error flight from the slicers to
``u_ant0`` (for example ``gen_stream[3].u_slicer.error_data[5]`` to
``u_ant0/error_data[77]``), the longest of the LMS loop. The slicers'
registers stand where they stand in record 13, and the setup repair took out
1,946 buffers where it takes out 314 there, so we take the miss to come from the
repair of that flight rather than from the registers removed. The top must
place no worse, so neither change was kept, and the target stays open with
its best figure, 1.55, and the built figure, 1.68.

Faults found on the way
-----------------------

The sign-off of the first layouts with the new muxes (a whole run of the
partition, and of the top at record 13's partition views) found four more:

- ``crossings`` at the partition: chain 1 ended on
  ``u_ring_node.u_link.address[5]``, a ring-domain flop, and its scan output
  is timed against ``core_clk``. The stitch now ends a chain only on a flop
  of the core clock mux's domain.
- ``electrical`` at the partition: a repair took out the port buffer of
  ``antenna_index[1]``. The partition now keeps its port buffers as the top
  does.
- ``electrical`` at the top: ``test_mode`` reached ``u_ant2`` at 0.84 ns of
  slew at SS (limit 0.32 ns) through an INVxp33 that placement left on an
  84 um run. Every mode holds ``test_mode`` constant, so no later repair
  looked at it. Its tree is now kept from placement on like ``scan_en``'s,
  with every buffer and inverter at drive 4 or more. The walk that kept the
  ``scan_en`` tree had stopped at the held port buffer and kept nothing
  since record 10; it now keeps 403 cells and upsizes 15, and 23 and 4 on
  ``test_mode``.
- ``rtl`` at the partition: synthesis of the changed RTL moved registers of
  the equalizer column across its term adders, so 2,128 registers no longer
  paired by name. They are listed as retimed, and the equivalence check
  proves the stitched netlist equal to the RTL.
- ``crossings`` at the top: in functional mode the ring hops into and out
  of the partitions read as crossings, because the partition's timing view
  carries its ring ports' capture arcs on ``core_clk``. With the old mux the
  top's ring registers also saw ``core_clk``, which hid it. The hops are
  listed, with that reason.

Mutants
-------

The proofs of the two survivors of record 13 are record 14: both ended
without an answer, and both stay open. The new mux brought one more
survivor at the partition::

    note: survivor 9 (all): rtl/meq_clock_mux.sv:21: u_core_clock_mux.select_n stuck at 1 at pin B of u_core_clock_mux.u_mux_pass_a

With the fault, a functional clock that runs while ``scan_en`` is high
reaches the flops. The interface specification now states that it must
not (Test modes), and the ``isi32`` run holds a shift halfway through, with
``core_clk`` and ``ring_clk`` running for 200 core cycles and a ring byte
held valid; no output may move, and traffic must resume exactly. It kills
mutant 9, and on scratch copies of the RTL also the same fault in the top's
core and ring muxes. The partition's ring mux with the same fault survives
it, since the partitions' ring is idle during the hold; that fault is not in
the current draw. The new run rides on ``isi32`` because the bench is at
the sign-off's limit of twelve runs. The partition's survivor of record 13
is number 93 in the new draw.

DRC markers that the sign-off does not judge
--------------------------------------------

The sign-off's DRC passes both levels, since no class of error goes beyond
a stock block's, but it leaves markers that it does not judge. We counted
them by rule on the layouts of record 13, from each level's violation list,
and looked at a sample of each rule in its window. The top's windows hold
the partitions' layout too, so its counts include theirs.

=================  ==========  =======  ==============  =========  ==============  ==========================================
rule               layers      top      top windows     partition  partition       cause
                                        (of 96)                    windows (of 36)
=================  ==========  =======  ==============  =========  ==============  ==========================================
V7.M8.AUX.2        V7, M8      98,228   96              -          -               top supply grid: every V7 cut where the
                                                                                   M7 straps cross the M8 straps
V4.M5.AUX.2        V4, M5      24,298   95              5,418      36              supply grid: V4 cuts inside the 0.12 um M5
                                                                                   straps
V5.M6.AUX.2        V5, M6      15,024   96              4,403      36              deck: the V5 bars and cuts in M6 straps and
                                                                                   wires, tested on the wrong edges
V2.M3.AUX.2        V2, M3      10,625   92              2,661      35              supply grid: the middle cut of each V2 array
                                                                                   under the M3 pad of the V3 pair
V6.M7.AUX.2        V6, M7      8,160    96              -          -               top supply grid: V6 pairs inside the M7
                                                                                   straps
M1.S.2             M1          6,275    84              1,686      35              stock cells
LIG.S.4-5          LIG         6,022    84              1,418      35              stock cells
M4.S.5             M4          1,913    86              1,196      34              router's signal wires, a few at the
                                                                                   partitions' edges and supply pads
M5.S.5             M5          400      65              262        30              router's signal wires
LIG.LISD.S.7       LIG, LISD   330      13              34         1               stock cells
V0.S.1             V0          129      25              10         3               stock cells
M4.S.3             M4          106      45              24         10              register files' pins (kit abstract) and
                                                                                   supply pads
M4.S.4             M4          64       31              12         7               supply pads and signal wire ends
total                          171,574  96              17,124     36
=================  ==========  =======  ==============  =========  ==============  ==========================================

On the layouts of this record the sign-off counts 170,977 markers at the top
and 17,431 in the partition, in the same 13 and 11 rules, each within 10% of
the counts above (V5.M6 at the top fell from 15,024 to 14,295, M4.S.5 from
1,913 to 1,602).

V7.M8 alone is 57% of the top's markers: the top has 2,670 V7 arrays of 182
cuts, and about a fifth of them fall in the drawn windows. The deck tests the
vertical edges of the horizontal M6 and M8, so no via in a continuous strap
passes V5.M6 or V7.M8. The supply grid's own V2, V4 and V6 markers come from
the grid generator, which keeps each via array inside its strap by the pad
enclosure.

We tried to draw them away on the grid alone, on the same windows:

- a cut pitch on the M2 to M5 connection gave one centred cut, or two cuts
  still 0.012 um inside the strap;
- M5 straps of 0.216 um take the kit's full-width V4 and pass V4.M5, but the
  V2 arrays grow to six cuts and the partition's total rose by 3,312;
- the wide M5 straps with single V2 cuts removed every V4.M5 and V2.M3 marker
  of the partition (5,440 and 2,672), but each single-cut stack leaves an M3
  pad below the minimum area, the router patches every one, and on the rails
  at the die's edge the patches stand outside the die: detailed routing
  ended with 120 errors. The change was not kept.

The rest are left as stated: the stock cells' own rules, the router's wire
spacing (not in the technology LEF) and the deck's orientation rules. A
narrower M7 strap of 0.288 um would take the kit's wide-power V6 and might
pass V6.M7; it was not tried, since the top's IR drop leaves 0.17% of margin.

Shift supply current
--------------------

``make shift-current`` shifts random data through all 28 chains of the
routed top and partitions, timed by an SDF of each level at TT (0.7 V)
without derates, and dumps every net for eight shift periods once the
chains are full. Each toggle draws the net's wire and pin capacitance times
VDD on a rise, and the Liberty internal energy of its driver and receivers
on either edge, spread over its transition; each toggle is credited to the
phase whose clock edge caused it. The memories take 0.2 mW each as a
constant. Left out: leakage (0.54 mA), short-circuit current beyond the
Liberty energy, the memories' own switching, the package and decoupling,
and the top's wire delays into partition pins, which the simulator does
not apply (at most 6 ps on the shift clocks).

=================================  ==============================
figure (TT, 0.7 V, 10 ps bins)     value
=================================  ==============================
peak                               152.6 mA at 2.80 ns (phase 0
                                   falls)
peak over 100 ps                   96.9 mA at 0.34 to 0.44 ns
mean                               28.5 mA (125.4 pC a period)
charge share, phases 0 to 4        20.7, 19.9, 19.5, 19.5, 20.4%
each partition's own peak          92.3 to 95.3 mA, 370 to 380 ps
                                   after its phase rises
memories, constant                 3.4 mA
=================================  ==============================

The 10 ps peak is the top's falling clock edge: 5,436 flops' clock pins
switch within one slew. 4,533 nets are unknown in the four-state run at
some time, mostly memory read data and the logic behind it, and draw no
charge then. On the layouts before this record the bad case, all five
phases on one edge, gave 579.0 mA against 150.2 mA staggered.

Capture test
------------

``make check-capture`` and ``check-capture-top`` load every chain with a
random pattern, give one ``core_clk`` pulse in capture mode (the ring
domain on ``core_clk`` through its test mux) and unload, first without
delays and then with the routed delays of SS (late values) and FF (early
values) from an SDF of each level. Each timed unload must equal the one
without delays bit for bit, with no timing check violated. The bad case
makes one clock buffer of a partition chain 600 ps late in a copy of the SS
delays: five chains then differ and chain 2 no longer shifts through. The
test has one capture pulse about 15 ns after the last shift, so it checks
hold and skew in capture, not setup at 1 GHz, and its delays carry no OCV.

Sign-off from a clean checkout
------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran in a
clone whose build folder began empty. It started at commit e3cc573, and the
clone was moved to 204b8a5 while the top was being placed. The
commits between change only the bench and the documents, none of them an
input of a layout stage, and every stage's inputs are unchanged at
204b8a5. The sign-off runs began after the move::

    PASS  mutants      2 of 2 items passed, 1347 s
            note: survivor 93 (control): rtl/meq_lms_update.sv:47: u_ring_node.u_sink.rst_n stuck at 1 in 'delayed_pilot[d] <= '0', in the logic of u_lms.delayed_pilot
    PASS  ir           2 of 2 items passed, 1580 s
    SIGNOFF PASS meq_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  crossings    12 of 12 items passed, 400 s
    PASS  electrical   19 of 19 items passed, 849 s
    PASS  mutants      2 of 2 items passed, 1695 s
            note: survivor 14 (all): rtl/meq_pilot_estimator.sv:111: '|estimate_step[12:10]' stuck at 1 as the condition of 'earlier_angles <= {angle, earlier_angles[35:12]};', in the logic of u_phase_control.u_pilot_estimator.earlier_angles
    SIGNOFF PASS meq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on the same layouts, in ``make signoff``'s order::

    PASS  chain-definitions
    PASS  check-scan-shift-routed
    PASS  check-scan-shift-routed-top
    PASS  check-reset-unknown
    PASS  check-flat-timing
    PASS  check-clocks
    PASS  check-shift-ir
    PASS  check-floorplan
    FAIL  check-floorplan-top, see build/signoff/check-floorplan-top.log
    PASS  check-cell-mix
    FAIL  check-chain-balance, see build/signoff/check-chain-balance.log
    PASS  check-bump-sources
    PASS  check-capture
    PASS  check-capture-top
    PASS  shift-current
    PASS  project-checks-bad
    PASS  check-scan-shift-routed-bad
    PASS  check-flat-timing-bad
    PASS  check-clocks-bad
    PASS  check-shift-ir-bad
    PASS  check-bump-sources-bad
    PASS  check-capture-bad
    make signoff: 2 steps failed

The two failures are the chain lengths of signoff/pending. The figures:

- flat timing across the hierarchy, every mode at SS and FF: least setup
  +27.3 ps (func and capture, SS), least hold +9.4 ps (FF);
- clocks at the flops, early and late arrival: core skew 53.7 ps at SS and
  30.6 ps at FF; phase 0 45.3 and 26.0 ps, phases 1 to 4 43.3 to 45.7 ps
  and 23.7 to 24.6 ps; phase offsets 986.5 to 1,008.0 ps at SS and 990.6
  to 1,009.8 ps at FF;
- shift IR drop at 1.25 times the shift power: partition 0.20%, top 0.35%,
  and at most 0.54% at a partition with its own drop added;
- cell mix of the whole design: 12.4% SLVT of 134,049 cells, hold buffers
  1.7% of the cell area;
- the partition placed at 52.3% against 52%;
- capture on the routed netlists: 6 and 28 chains equal to the run without
  delays at SS and FF, with no timing check violated.

=============================  ===============  ===============  ===============  ===============
figure                         partition,       partition,       top,             top,
                               record 13        this record      record 13        this record
=============================  ===============  ===============  ===============  ===============
setup at SS                    +22.4 ps         +22.2 ps         +29.7 ps         +36.6 ps
hold (least corner)            +6.2 ps          +4.3 ps          +5.8 ps          +8.7 ps
IR drop, functional            0.35%            0.25%            1.36% / 1.43%    1.35% / 1.43%
power                          18.49 mW         18.27 mW         113.79 mW        112.86 mW
cells                          27,514           26,900           27,189           26,449
hold buffers, share of area    2.4%             0.9%             6.4%             4.5%
SLVT share                     20.5%            12.1%            9.3%             13.4%
core skew at the flops, SS     49.7 ps (early)  53.7 ps         -                -
=============================  ===============  ===============  ===============  ===============

The partition's least hold slack, +4.3 ps in shift at FF, is lower than
before; it passes, and the flow read +8.7 ps there. The top's least setup
slack is in capture at SS and its least hold slack in capture at SS.

``make handoff`` on the same build then found every layout stage's inputs
unchanged at 204b8a5, wrote the pin order files and collected 15 files for
each level in build/handoff. The layout picture and the IR maps in
doc/images were drawn from these layouts.

Release runs
------------

``signoff run --release`` ran at each level on the same build, after the
runs of ``make signoff`` and beside its own checks, one level after the
other::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS meq_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS meq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release adds the record check, which compares the figures with
runs/signoff.csv as ``--record`` wrote it in the run before. The chain
balance is one of the project's own checks, so the release verdicts do not
show its miss, and the design is not signed off as a whole.

What was not run or stays open
------------------------------

- The chain balance target stays missed (signoff/pending), with the top at
  1.68 times a partition's registers.
- The two mutant proofs are undecided (record 14).
- The shift current's bad case (all phases on one edge, 579.0 mA) ran once
  on the layouts before this record and runs outside ``make signoff``.
- The capture test checks hold and skew in capture, not setup at speed.
- The partition's ring mux with its select inverter stuck at 1 would
  survive the bench's shift hold; it is not in the current mutant draw.
- The DRC markers of the supply grid are left as stated above.
