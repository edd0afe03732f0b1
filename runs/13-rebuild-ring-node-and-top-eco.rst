13: a rebuild on a new machine, the partition ring node, and the top's hold ECO
===============================================================================

The build machine was replaced, so every result had to come again from the
committed files. We ran ``make signoff`` on a fresh clone, changed the
partition's ring node where the RTL broke the interface specification, and
rebuilt and signed off both levels again.

Rebuild at the last commit of record 12
---------------------------------------

``make signoff`` on a fresh clone at commit 98f215e took 91 minutes, with
other jobs on the machine. Both layouts came out as in records 08 and 11:
the partition's final DEF has the same SHA-256 as before (0c29d8f6...), and
the top's figures are equal to those of run s.

::

    SIGNOFF PASS meq_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS meq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  check-floorplan-top, see build/signoff-runs/check-floorplan-top.log
    FAIL  check-chain-balance, see build/signoff-runs/check-chain-balance.log
    make signoff: 2 steps failed

Every other own check and bad case passed. The two failures are the chain
balance item of signoff/pending. One step was done by hand: ``make signoff``
wrote each level's run to build/signoff-runs, and the top's levels check
looks for the partition's report under build/signoff, so a link was made
there before the top's run started. The target now writes its runs to
build/signoff.

Partition ring node
-------------------

Record 12 found that a ring reset could rewrite the partition node's
transfer register, which the interface specification (Transfers into the
core) says keeps its data. An assertion in the handshake source now checks
that rule in every bench run. On the RTL of record 12 it failed in all
twelve partition bench runs, at the first reset::

    FAIL  bench        0 of 12 items passed, 38 s
            fail run/test=ring: %Error: meq_handshake_source.sv:58: Assertion failed in meq_tb.dut.u_ant0.u_ring_node.u_source: 'assert' failed.

The node started a transfer while its ring reset was held whenever the core
had no settings (after every core reset, and at power-up), so the register
took the reset values. This happens in functional mode too, not only in
capture mode as record 12 said. The top's node already held its start off
during the ring reset. The partition node now does the same (commit
b469d34), and all twelve runs pass with the assertion.

The top's hold ECO
------------------

With the new partition views the top's detailed route left eight endpoints
up to 6.6 ps short of hold (seven bits of the ring node's staged set and the
ring link's ``taken_read``). The ECO's hold repair then inserted 2,548
buffers and took the hold buffers to 9.9% of the cell area, against 8%.
The top's ECO now runs the repair only where more than 100 endpoints are
short of its 5 ps margin, and otherwise puts a delay cell before each short
endpoint's pin. In the partition the same delay cells took setup to
-11.3 ps on the ring link, so the partition keeps the repair.

=============================  ==================  ==================
top, after the ECO             repair (2,548)      delay cells (8)
=============================  ==================  ==================
cells                          29,729              27,189
hold buffers, share of area    9.9%                6.4%
SLVT share                     8.5%                9.3%
worst setup (flow)             +37.1 ps            +33.7 ps
worst hold (flow)              +14.4 ps            +9.2 ps
routing violations             0                   0
=============================  ==================  ==================

A mutant that came back
-----------------------

With the ring node fixed, the partition's mutant 11 survived again (record
12 had caught it with ``ring_capture``)::

    note: survivor 11 (all): rtl/meq_handshake_sink.sv:30: u_ring_node.u_sink.armed inverted in 'end else if (!request_sync) begin', in the logic of u_ring_node.u_sink.armed

The mutant inverts only the hold term of ``armed``, so while the
synchronized request stays high the sink re-arms and loads again on every
other cycle, with ``acknowledge`` held high. Record 12 caught it because the
transfer register changed under the old RTL. Now every reload carries the
same data. On a scratch copy of the RTL with the mutant, the ``ring``,
``core_reset``, ``ring_reset`` and ``freeze`` runs passed at ring periods
from 7.77 to 12.35 ns. It shows in capture mode. There a ring reset of one
cycle on the edge where the core takes its resend after a core reset lets
the node raise a new request at once, and the mutant loads it two cycles
before the core can have seen the request low.

``ring_capture`` now reads LIVE at six delays after such a cut. The first
three must show the written step size and the later ones the reset value.
The RTL reads ``3 3 3 6 6 6`` and the mutant ``3 6 6 6 6 6``::

    fail run/test=ring_capture: BENCH FAIL, after: ERROR at 5367.7 ns: capture mode, cut resend at delay 1: LIVE shows the reset step size before the core sees the request low

The bench also models the ring clock as asynchronous: ``+ring_period_ns``
(10 ns by default) sets its period, and the ``ring`` run, now at 10.01 ns,
adds 40 transfers of MU_SHIFT and FREEZE, each checked through LIVE while
the ring clock drifts 10 ps a period, which met all ten core clock phase
bins. Once ring and core edges can meet, the ring-side event player read
the stimulus position at the instants that the core side wrote it. It now
reads a copy registered on the core clock.

Sign-off of the new layouts
---------------------------

The partition and the top were rebuilt from the ring node change on, in a
clone whose build folder began empty at commit b469d34. It was brought to
commit e658cdf (the ECO change and the bench change above), and ``make
signoff SIGNOFF_FLAGS=--record`` then found every stage's inputs unchanged,
ran both levels whole and then the own checks::

    meq_antenna
    PASS  bench        17 of 17 items passed, 889 s
    PASS  mutants      2 of 2 items passed, 1636 s
            note: survivor 94 (control): rtl/meq_lms_update.sv:47: u_ring_node.u_sink.rst_n stuck at 1 in 'delayed_pilot[d] <= '0', in the logic of u_lms.delayed_pilot
    SIGNOFF PASS meq_antenna: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    meq_top
    PASS  bench        21 of 21 items passed, 1626 s
    PASS  ir           2 of 2 items passed, 1613 s
    PASS  mutants      2 of 2 items passed, 2320 s
            note: survivor 13 (all): rtl/meq_pilot_estimator.sv:111: '|estimate_step[12:10]' stuck at 1 as the condition of 'earlier_angles <= {angle, earlier_angles[35:12]};', in the logic of u_phase_control.u_pilot_estimator.earlier_angles
    SIGNOFF PASS meq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The two survivors are the equivalent ones of record 12. The whole target
took 70 minutes.

=============================  ===============  ===============  ===============  ===============
figure                         partition,       partition,       top,             top,
                               record 08        this record      run s            this record
=============================  ===============  ===============  ===============  ===============
setup at SS                    +16.5 ps         +22.4 ps         +45.4 ps         +29.7 ps
hold at FF                     +8.4 ps          +6.2 ps          +14.4 ps         +5.8 ps
IR drop, functional            0.58%            0.35%            1.37% / 1.44%    1.36% / 1.43%
power                          18.82 mW         18.49 mW         115.17 mW        113.79 mW
cells                          27,709           27,514           27,497           27,189
hold buffers, share of area    2.2%             2.4%             7.2%             6.4%
SLVT share                     27.8%            20.5%            11.5%            9.3%
=============================  ===============  ===============  ===============  ===============

The top's IR drop is given for VDD and VSS. Its least hold slack, +5.8 ps in
capture mode at FF, is a scan link from the core's pilot bank into the ring
node's committed set. Its least setup slack, +29.7 ps in capture mode at SS,
runs from ``fec_ready`` into a register file's read enable.

Own checks on the same layouts:

- flat timing across the hierarchy, every mode at SS and FF: least setup
  +19.4 ps (func and capture, SS), least hold +9.4 ps (capture, FF);
- clocks at the flops: core skew 49.7 ps at SS and 34.6 ps at FF, phase 0
  29.6 ps, phases 1 to 4 23.2 ps, phase offsets 991.6 to 1,008.7 ps;
- shift IR drop at 1.25 times the shift power: partition 0.17%, top 0.37%,
  and at most 0.54% at a partition with its own drop added;
- cell mix of the whole design: 18.3% SLVT, hold buffers 3.2% of cell area;
- scan shift through every chain on both routed netlists, the chain
  definitions, the four-state reset simulation and the bump feed points.

Each of these passed, and so did every bad case. The chain balance check
and the top's floorplan check failed on the chain lengths alone (24 chains
of 538 to 539 flops and 4 of 1,359, 60.4% apart against 10%), as listed in
signoff/pending.

The layout picture and the IR maps in doc/images were drawn again from these
layouts (``make doc/images/meq_top_routed.png`` and ``make ir-pictures``).

What was not run or stays open
------------------------------

- The chain balance target stays missed (signoff/pending).
- Hold at sign-off fell at both levels, to +6.2 ps in the partition and
  +5.8 ps at the top. Both pass, and flat timing reads +9.4 ps at least.
- The flow's own figure of the core clock's flat spread, taken from the
  timer's latency report over the partitions' timing views, reads 104.3 ps
  at SS on the final top. The own clock check on the flat routed netlist
  reads 49.7 ps. We did not trace the difference.
- The new bench case was run on the RTL only, outside the sign-off. The
  sign-off's gatesim check passed on both levels' netlists, and we did not
  look at which bench runs it takes.
