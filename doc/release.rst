Release 1.0
===========

Devonport-MEQ 1.0 is the equalizer and carrier recovery as tagged v1.0. Its
RTL, bench, constraints and scripts are those of commit 204b8a5, which
``make signoff`` built from a checkout whose build folder began empty
(runs/, record 15). The commits after it up to the tag change documents,
records and the wording of the open items only. The hand-off views are
collected by ``make handoff`` (integration notes, Hand-off views).

Signed off
----------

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
----------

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
----------------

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
------------------------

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
