Devonport-MEQ releases
======================

Release 1.3
-----------

Release 1.3 carries spare cell groups in the base layers of both levels and
a stage that makes an RTL change in metal only from them, with the same
function, ports, pins, pin order, outline and scan chains as 1.2 (runs/,
records 21 and 22). ``make signoff`` at commit 68cef85 built both levels
from a checkout whose build folder began empty, and the notes below
describe that build. Between it and the release commit, a957478 (tag
v1.3), only documents, records and pictures change, and ``make signoff``
at the release commit from an empty build folder gave the same layouts and
figures.

What changed
~~~~~~~~~~~~

- Spare groups: 24 in a partition (312 cells) and 31 at the top (443
  cells), each with a scan flop, two NAND2, two NOR2, two inverters, an
  AOI22, an OAI22, an XOR2, a buffer and its own tie cells (the top's centre
  column groups a second flop and XOR). They are inserted at detailed
  placement, held in place, off the trees and chains, and no standard cell
  of the logic areas stands more than 13.0 um from a group.
- ``make eco`` carries out each patch in eco/ on the routed partition from
  the spares, reroutes only the changed nets and writes the changed views.
  With no patch it does nothing.
- Functional power and IR are taken in the LMS tracking window of the
  workload run (``tracking_from_ns`` to ``sustained_to_ns``), which the
  workload now prints.
- The shift current and shift IR checks run with random words in the
  memories, and the shift current check fails on any unknown net.
- A partition testbench checks ``partial_data`` in every cycle, between
  slots and after core resets, as an extra bench of the partition's
  sign-off. The interface specification now states ``partial_data`` after a
  core reset of one to three cycles and the partition's read latencies.
- The top's clock tree aims its leaves at a slew of 56.7 ps at SS in place
  of the tool's 37.8 ps. With the spare groups in place, the default gave
  more and sharper leaves, and the shift current's 10 ps peak rose to
  192.2 mA; it is now 150.2 mA, against 151.1 mA in 1.2.
- The own placement check of the spares, a spare table in each level's
  hand-off, and spare groups framed in the layout pictures.

Signed off
~~~~~~~~~~

=============================  =====================  =======================
figure                         ``meq_antenna``        ``meq_top``
=============================  =====================  =======================
verdict                        SIGNOFF PASS, 29       SIGNOFF PASS, 30
                               checks                 checks
power, tracking window         15.25 mW (goal 15.58)  88.37 mW (goal 90.82)
logic power, tracking window   9.27 mW (goal 9.66)    7.18 mW (goal 8.05)
setup slack at SS              +28.0 ps (capture)     +30.9 ps (capture)
hold slack (least corner)      +9.1 ps (FF)           +10.0 ps (FF)
static IR drop, functional     0.22% (limit 0.8%)     0.96% (limit 1.6%)
shift supply current, 10 ps    (whole chip)           150.2 mA (1.2: 151.1)
cells, routed                  26,868 and 312 spares  25,986 and 443 spares
frozen against 1.1             ports, pins, pin       ports, pins, pin
                               order, outline equal   order, outline equal
=============================  =====================  =======================

Its release runs (``signoff run --release``), on the build of that run,
gave::

    SIGNOFF PASS meq_antenna: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS meq_top: 31 passed; not applicable: antenna, rebuilt, faults

At ``--release`` the partition's extra bench does not count, so mutant 26
survives there, within the bars (survivors 26 and 93 at the partition, 16 at the top).

The design is not signed off as a whole, because the chain balance target
is still missed, and the project's own chain balance check fails on it.
Every other own check in ``make signoff`` passes.

Open items
~~~~~~~~~~

- Scan chain balance: 538 to 1,364 flops, 60.6% apart against 10%. Not
  chased further.
- Mutant proofs: the top's mutant 14 of 1.0 (16 in the draws of 1.2 and
  1.3) and partition mutant 93 were not decided (runs/, record 14).

Known weaknesses
~~~~~~~~~~~~~~~~

- Partition mutant 26 is killed by the partition testbench, which the
  sign-off does not count at a release, so it survives within the bars at
  ``--release``.
- The metal-only stage maps without regard to timing: a trial change fed
  from the ring inputs missed setup in capture mode by 129 ps. It does not
  check that a spare flop's leaf is free of clock gates, and it adds no hold
  buffers.
- The core clock skew at FF is 44.8 ps (35.6 ps in 1.2), against 100 ps;
  the cause was not traced.
- Why the spare groups changed the tree builder's leaves at the top was not
  traced; the leaf slew aim is set instead. The corridor's mouth under the
  centre column stays at global-route capacity, and two other tree settings
  overflowed there by one track.
- The power figures come from a workload run without cell delays, and the
  memories' power is their Liberty figures and the requirements' additions.

Release 1.2
-----------

Devonport-MEQ 1.2, tagged v1.2 at commit 7635a43, draws 12.75 mW per partition and 75.27 mW
for the whole block in the functional workload, against 18.27 and 112.87 mW
in 1.1, with the same function, ports, pins, outline and scan chains
(runs/, record 18). ``make signoff`` at commit 5412138 built both levels
from a checkout whose build folder began empty. The commits after it up to
the tag change documents and records only.

What changed
~~~~~~~~~~~~

- The datapath stages take gated clocks, each on its stage valid: per
  stream the column's products and terms, the LMS products, gradients and
  updates, and the slicers' input and sum registers, and the three Wiener
  stages. The column, LMS and slicer gates also open in a core reset.
- Each SRAM's clock stops with its chip enable, and each register file's
  read and write clocks with their enables.
- 22 gates in each partition and 19 at the top, each the clock-gate wrapper
  with ``scan_en`` as test enable, so transparent in shift. The top gains
  four valid registers in the slicers, and 540 enable multiplexers of the
  Wiener stages go.
- Between slots the partition's ``partial_data`` holds the last slot, and
  it reads zero after a core reset (interface specification, Partition
  ports). Every value shown with its valid is as in 1.1.
- The change of 1.1 stands in rtl/ and tb/, and the full flow builds both
  levels. The bench and test cases are those of 1.1, now locked.
- The own clock check judges the capture mode's core skew against 100 ps.

The ports, pin shapes, pin order and outline of both levels are those of
1.1, which the sign-off's frozen check holds against references taken from
the 1.1 layouts. The top is placed and routed afresh, so its cells and
wires are not those of 1.1.

Signed off
~~~~~~~~~~

=============================  ====================  ========================
figure                         ``meq_antenna``       ``meq_top``
=============================  ====================  ========================
verdict                        SIGNOFF PASS, 29      SIGNOFF PASS, 30
                               checks                checks
power, functional workload     12.75 mW (goal 15.5)  75.27 mW (goal 95.9)
logic power                    7.41 mW (goal 8.65)   6.39 mW (goal 6.9)
setup slack at SS              +16.6 ps (capture)    +31.9 ps (func)
hold slack (least corner)      +9.1 ps (FF)          +10.2 ps (FF)
static IR drop, functional     0.20% (limit 0.8%)    0.88% (limit 1.6%)
cells, routed                  26,843                26,645
frozen against 1.1             ports, pins, pin      ports, pins, pin
                               order, outline equal  order, outline equal
=============================  ====================  ========================

Its release runs (``signoff run --release``), on the build of that run,
gave::

    SIGNOFF PASS meq_antenna: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS meq_top: 31 passed; not applicable: antenna, rebuilt, faults

The design is not signed off as a whole, because the chain balance target
is still missed, and the project's own chain balance check fails on it.
Every other own check in ``make signoff`` passes.

Open items
~~~~~~~~~~

- Scan chain balance: 538 to 1,364 flops, 60.6% apart against 10%. Not
  chased further.
- Mutant proofs: the top's mutant 14 of 1.0 (16 in the draw of 1.2) and
  partition mutant 93 were not decided (runs/, record 14).

Known weaknesses
~~~~~~~~~~~~~~~~

- Partition mutant 26, a product gate's enable stuck at 1, survives within
  the sign-off's bars: it shows only in ``partial_data`` between slots after
  a one-cycle core reset, which no bench run checks.
- The core clock skew at SS rose to 64.5 ps (func) and 76.7 ps (capture)
  with the gated branches, against 100 ps.
- The partition's least setup slack is +16.6 ps, on the capture mode's
  budget from ``ring_in_valid``, against the 15 ps that this release holds.
- The power figures come from a workload run without cell delays, and the
  memories' power is their Liberty figures and the requirements' additions.

Release 1.1
-----------

Devonport-MEQ 1.1, tagged v1.1, lets a ring write clear the error bits of
``STATUS`` with traffic running (interface specification, Clearing the error
bits). It was made as an ECO on the routed 1.0 top, so the partition and
every 1.0 cell, wire, pin and clock branch of the top stay as they were
(runs/, record 16). Its sources are the 1.0 sources with the patches in
eco/, and ``make signoff`` at commit 59e9536 built 1.0 and the ECO from a
checkout whose build folder began empty. The commits after it up to the tag
change documents and records only.

What changed
~~~~~~~~~~~~

- ``STATUS`` bits 1 to 3 are cleared by a ring write where its data bits are
  1. The clear crosses into the core by a four-phase transfer of its own.
- The top gains 42 cells (13 scan flops, 28 gates and a hold buffer) and loses
  4 gates. Its chain 1 holds 1,372 flops, 13 more than in 1.0.
- The hand-off SDCs are plain SDC, with every port budget's reference
  resolved, and read without the sign-off command's helper.

The ports, pin shapes, pin order and outline of the top, the placement of
every 1.0 cell and the clock tree are unchanged, as the sign-off's frozen
check holds against the routed 1.0 top. The partition's views are those of
1.0.

Signed off
~~~~~~~~~~

The sign-off command gives SIGNOFF PASS at the partition and at the top of
1.1 in ``make signoff``:

=============================  ====================  ========================
figure                         ``meq_antenna``       ``meq_top`` of 1.1
=============================  ====================  ========================
verdict                        SIGNOFF PASS, 28      SIGNOFF PASS, 30
                               checks                checks
setup slack at SS              +22.2 ps              +29.6 ps (capture)
hold slack (least corner)      +4.3 ps (shift, FF)   +10.4 ps (FF)
static IR drop, functional     0.25% (limit 0.8%)    1.43% (limit 1.6%)
power, functional workload     18.3 mW               112.9 mW
cells, routed                  26,900                26,487
frozen against the 1.0 top     (not changed)         42 cells added, 4
                                                     removed, 0 moved, 89
                                                     nets rerouted
=============================  ====================  ========================

Its release runs (``signoff run --release``), on the build of that run,
gave::

    SIGNOFF PASS meq_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS meq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release bars judge the sign-off command's own checks, and the record
check compares the figures with runs/signoff.csv. The chain balance is one
of the project's own checks, so these verdicts do not show its miss.

The design is not signed off as a whole, because the chain balance target
is still missed, and the project's own chain balance check fails on it.
Every other own check in ``make signoff`` passes on the top of 1.1: flat
timing across the hierarchy, clocks at the flops, shift IR drop, shift
supply current, cell mix, scan shift and capture on the routed netlists,
the chain definitions, the four-state reset simulation on the patched RTL
and the bump feed points, each with its bad case, and the hand-off SDCs'
reader fails on the committed constraints as it must.

Open items
~~~~~~~~~~

- Scan chain balance: the 24 partition chains hold 538 or 539 flops and
  the top's chains 1,359, and chain 1 1,372 with the ECO's 13 flops (60.8%
  apart against 10%; 60.4% in 1.0). Not chased further.
- Mutant proofs: the top's mutant 14 of 1.0, survivor 15 in the draw of the
  1.1 sources, and partition mutant 93 were not decided by the equivalence
  checker (runs/, record 14), and no test can kill either.

Known weaknesses
~~~~~~~~~~~~~~~~

- The top's setup margin at SS is +29.6 ps at sign-off and +12.0 ps in flat
  timing, both in capture mode on the ECO's new ring logic
  (``u_ring_reset_sync.q`` to the clear's transfer register).
- Hold margins stay thin: +4.3 ps in the partition (shift, FF) and +10.4 ps
  at the top (FF).
- The ECO's routing holds every net that it does not change, except where a
  new flop's M2 shapes fall under an old wire: 11 such nets were routed
  again.
- The bench cannot show the core cycle in which a clear lands, so a clear
  that won over an event in the same cycle is caught by assertions in
  ``meq_status``, not by a port check. A pending clear that a ring reset
  drops before it starts, and a write with bits 3:1 at 0, are not visible at
  the ports in any run.
- The bench is at the sign-off's limit of twelve runs, and the clear's cases
  ride on four of them.
- The weaknesses of 1.0 below stand, except the hand-off constraints, which
  no longer need the sign-off command's helper.

Release 1.0
-----------

Devonport-MEQ 1.0 is the equalizer and carrier recovery as tagged v1.0. Its
RTL, bench, constraints and scripts are those of commit 204b8a5, which
``make signoff`` built from a checkout whose build folder began empty
(runs/, record 15). The commits after it up to the tag change documents,
records and the wording of the open items only. The hand-off views are
collected by ``make handoff`` (integration notes, Hand-off views).

Signed off
~~~~~~~~~~

The sign-off command gives SIGNOFF PASS at both levels in ``make signoff``:

=============================  ====================  ====================
figure                         ``meq_antenna``       ``meq_top``
=============================  ====================  ====================
verdict                        SIGNOFF PASS, 28      SIGNOFF PASS, 29
                               checks                checks
setup slack at SS              +22.2 ps              +36.6 ps
hold slack (least corner)      +4.3 ps (shift, FF)   +8.7 ps (capture, SS)
static IR drop, functional     0.25% (limit 0.8%)    1.43% (limit 1.6%)
power, functional workload     18.3 mW               112.9 mW
cells, routed                  26,900                26,449
=============================  ====================  ====================

Its release runs (``signoff run --release``) gave:

::

    SIGNOFF PASS meq_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS meq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars judge the sign-off command's own checks, and the record
check then compares the figures with runs/signoff.csv. The chain balance is
one of the project's own checks, so these verdicts do not show its miss.

The design is not signed off as a whole, because the chain balance target
is missed (below), and the project's own chain balance check fails on it.
Every other own check in ``make signoff`` passes: flat timing across the
hierarchy, clocks at the flops, shift IR drop, shift supply current, cell
mix, scan shift and capture on the routed netlists, the chain definitions,
the four-state reset simulation and the bump feed points, each with its bad
case. The mutant proofs, which run on their own, end without an answer.

Open items
~~~~~~~~~~

- Scan chain balance: the 24 partition chains hold 538 or 539 flops and
  the four top chains 1,359 (60.4% apart against 10%). The top holds 1.68
  times a partition's registers, where equal chains need 0.60 to 0.73.
  Three attempts missed: ``TAPS`` 1 to 3, the 12-bit gradient, and fewer
  top registers (1.55, with setup at the top's placement 179.6 ps short).
  The least that the top's function needs is 5,244 registers (plan,
  Sizes).
- Mutant proofs: top mutant 14 and partition mutant 93 (13 and 94 in the
  draw of record 13) were not decided by the equivalence checker (runs/, record
  14), and no test can kill either.

Known weaknesses
~~~~~~~~~~~~~~~~

- Hold margins are thin: +4.3 ps in the partition (shift, FF) and +8.7 ps at
  the top (capture, SS) at sign-off.
- The top's setup at placement is fragile on the error flights to
  ``u_ant0``: three small netlist changes each missed it there by 128 to
  302 ps.
- The sign-off's DRC leaves markers that it does not judge, 170,977 at the
  top and 17,431 in the partition. Most come from the kit's via arrays in
  the supply grid and from the deck's orientation rules (runs/, record 15).
- The bench is at the sign-off's limit of twelve runs, so a new case must
  ride on an existing run.
- The memories have typical timing views only, so paths through them are
  estimates, and the top's IR drop rests on a 16 um pad over each bump and
  on the sign-off's count of each memory's power (integration notes,
  Supply).
- One set of extraction rules serves every corner.
- The hand-off constraints take their port budgets from the sign-off
  command's helper, which must be installed where they are read.
- The shift supply current comes from a simulation with static delays and
  Liberty energies, without the package and decoupling.
- The capture test checks hold and skew in capture, not setup at speed.
- The bench holds a shift with running clocks once, in ``isi32``. The same
  fault in the partition's ring mux would survive it, and the ring test
  muxes are not exercised with ``ring_clk`` running in capture.

RTL changes after freeze
~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==================================================  =====================================
commit     change                                              reason
=========  ==================================================  =====================================
b469d34    the partition ring node starts no transfer during   its transfer register took reset
           its own ring reset                                  values against the interface
                                                               specification (runs/, record 13)
60eb848    each clock mux is built from an inverter and        the review of the first full pass
           three NANDs that case analysis cuts                 (design review, F2): synthesis built
                                                               the mux with a consensus term
=========  ==================================================  =====================================
