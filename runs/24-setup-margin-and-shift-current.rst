24: the top's setup margin and the shift current peak
=====================================================

The layout of record 23 gave up two figures that release 1.3 held: the
top's setup slack at SS in capture mode was +12.4 ps against the +15 ps
target, and the shift supply current's 10 ps peak was 164.57 mA against
158.69 mA (5% over release 1.2's 151.13 mA). This record gives the cause of
each, the trial layouts of the top that decided the mend, the new own checks,
and the build of commit 72d7f5c by ``make signoff`` in a clone whose build
folder began empty, with ``SIGNOFF_FLAGS=--record``. The RTL is that of
record 23.

Causes
------

Setup. The least path, ``fec_ready`` to the output buffer's
``occupancy[5]``, carried two hold buffers of 65 ps on the flop's data pin.
The flow's hold repairs after the tree and at global route ran without a
setup margin, so they could spend a path's setup slack down to zero in the
flow's own timing; the flow's last figure there was +17.3 ps, and sign-off,
with its own extraction, read +12.4 ps. Sign-off read the top's functional
setup 2.3 ps and its capture setup 4.9 ps worse than the flow.

Shift current. The bin at 2.80 to 2.81 ns is the top's falling phase-0
edge. A one-off script (not committed) sorted the toggles of the check's dump
between 2.70 and 2.90 ns: 3.73 pC of the 4.37 pC in that window, each shift
period, is the top's clock nets, and nearly all of it falls between 2.795
and 2.815 ns. The leaf edges are as slow as in 1.3 (a mean falling slew of
17.9 ps at TT over 313 leaf nets, against 17.6 ps in record 22's trial), so
the peak comes from the leaves falling together, which the tree builder's
grouping of leaves decides. (Record 22 measured its 17.6 ps from the dump's
edges over 324 leaf nets; the 17.9 ps here are the check's net table.)

Trial layouts
-------------

Each trial took the partition of record 23 as it was and built the top from
its tree stage (the last from its floorplan) to its views in a scratch copy,
then ran the sign-off command's slack check and ``make shift-current``.
Hold repair there kept the top's setup margin, and the top's setup margin
was 25 ps, in every trial:

==============================  ========  =========  ==============  ==========  ===========  ==========
top setting                     overflow  cells      setup SS        hold FF     hold buffer  peak,
                                (global)             func / capture  (least)     share        10 ps
==============================  ========  =========  ==============  ==========  ===========  ==========
leaf aim 1.0, reserve 5%        1         (stopped)  (stopped)       (stopped)   (stopped)    (not run)
leaf aim 0.95, reserve 5%       1         (stopped)  (stopped)       (stopped)   (stopped)    (not run)
leaf aim 1.0, no reserve        0         24,922     +44.2 / +44.1   +9.2 ps     3.5%         144.92 mA
leaf aim 1.0, reserve 5%, soft  0         26,431     +57.0 / +54.2   +1.4 ps     6.6%         145.96 mA
keepout 12 x 6.48 um at the
column's corridor corner
==============================  ========  =========  ==============  ==========  ===========  ==========

Both trials that stopped left one gcell over by one track at x 216.6 um,
y 11.4 um, the corridor's mouth under the centre column's west edge, as in
record 22's trials. The keepout moved logic out of that corner and gave the
top 1,509 more cells and twice the hold buffers, so the reserve was dropped
instead. The two layouts with the aim at 1.0 and no overflow gave 144.92
and 145.96 mA on different placements. The first trial ran on eight
threads, the second on six and the others on seven; the build below, on
eight, gave the third trial's top layout exactly (the same SHA-256 of the
detailed route's and the final DEF).

Mends
-----

- Hold repair after the tree and at global route keeps the level's
  ``hold_setup_margin``: the top's setup margin, and zero in the partition,
  whose layout stays as it was.
- The top's setup margin is 25 ps (was 10), since sign-off read the top up
  to 5 ps worse than the flow.
- The top's global route keeps no track reserve (was 5%).
- The top's tree leaves aim at 1.0 of the slew aim (was 0.9), 63.0 ps at SS.

No ECO or metal-only change was used.

New own checks
--------------

- ``make shift-current`` now fails above 158.69 mA in a 10 ps bin, 103.95 mA
  over 100 ps or a mean of 30.31 mA (1.2's figures plus 5%). On the dump of
  record 23 it failed on the 10 ps peak (164.57 mA).
- ``make check-setup-margin`` reads each level's setup at SS in every mode
  from its sign-off report and fails below +15 ps. On the reports of record
  23 it failed on the top's capture mode (+12.4 ps). Its bad case lowers the
  partition's functional figure to 12.4 ps in a copy of the report.
- ``make check-flat-timing`` now fails setup at SS below +15 ps across the
  hierarchy (record 23: +28.4 ps, so it passed there). A second bad case
  raises the functional setup uncertainty by the worst slack less 7 ps; on
  record 23's layouts the check then failed at +7.4 ps.

Build
-----

::

    SIGNOFF PASS meq_antenna: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS meq_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's final DEF equals that of record 23 (the same SHA-256), and
so do its figures.

===============================  ================  ================  ================
figure                           top 1.3           top, record 23    top now
===============================  ================  ================  ================
power, tracking window           88.37 mW          89.05 mW          89.10 mW
logic power, tracking window     7.18 mW           7.19 mW           7.25 mW
goals (power, logic)             90.82, 8.05 mW    90.82, 8.05 mW    90.82, 8.05 mW
IR, VDD / VSS (window)           0.93% / 0.96%     0.94% / 0.96%     0.94% / 0.96%
setup at SS, func                +34.2 ps          +19.4 ps          +44.2 ps
setup at SS, capture             +30.9 ps          +12.4 ps          +44.1 ps
setup at SS, shift               +121.5 ps         +114.1 ps         +104.9 ps
hold at FF, least mode           +10.0 ps          +10.5 ps          +9.2 ps
routed cells (spares apart)      25,986            25,210            24,922
===============================  ================  ================  ================

The top's window starts at 9,793.7 ns, as in record 23 (1.3's at
8,281.7 ns). The least setup is now ``fe_pilot`` to the input qualifier's
``sym_block_close`` (+44.1 ps in capture); ``fec_ready`` to ``occupancy[8]``
follows at +44.3 ps, still through hold buffers on the data pins. Hold at
SS is +23.4 ps or more in every mode.

Own checks on the same layouts; all pass but the chain balance and the
chain part of the top's floorplan check, the listed miss:

- Setup margin: partition +24.0 / +2,123.6 / +22.7 ps (func, shift,
  capture), top +44.2 / +104.9 / +44.1 ps, each against +15 ps.
- Flat timing across the hierarchy: least setup +28.4 ps (func and capture,
  SS) and +124.5 ps in shift; least hold +4.8 ps (func, FF, ``fec_ready`` to
  the read enable of output buffer memory 2; record 23: +1.9 ps) and
  +22.0 ps at SS.
- Clock figures: core skew 67.7 ps (func) and 67.8 ps (capture) at SS and
  45.4 ps at FF (record 23: 80.3, 83.1 and 62.1); phase skews 37.8 to 60.2 ps
  at SS and 25.8 to 37.5 ps at FF; phase offsets 984.2 to 1,026.3 ps at SS
  and 997.1 to 1,007.4 ps at FF.
- Cell mix, spares apart: SLVT 16.3% of 132,670 cells, hold buffers 1.8% of
  the cell area (top 3.5%).
- Spares: 24 and 31 groups, worst distance 13.0 and 13.2 um, none gone,
  new, moved or of another cell.
- Chains: 24 of 538 to 539 flops and 4 of 1,371 to 1,372 (60.8% apart), the
  listed miss; the same flops, ends and phases as record 23.
- Shift checks, random words in the memories, no net unknown:

  ==========================  ==================  ==================  ==================
  figure                      1.2 (record 19)     record 23           now
  ==========================  ==================  ==================  ==================
  peak, 10 ps bin             151.13 mA           164.57 mA           144.92 mA, 2.80 ns
  peak over 100 ps            99.00 mA            100.15 mA           99.87 mA
  mean                        28.87 mA            28.86 mA            28.71 mA
  shift IR, partition         0.147% / 0.155%     0.149% / 0.151%     0.149% / 0.151%
  shift IR, top               0.363% / 0.346%     0.356% / 0.347%     0.356% / 0.347%
  shift IR, stacked           0.501%              0.506%              0.506%
  ==========================  ==================  ==================  ==================

  The peak is 4.1% below 1.2's, the 100 ps peak 0.9% above and the mean
  0.6% below. In this layout the top's leaf burst splits in two, about
  20 ps apart (2.80 and 2.82 ns).

Not checked
-----------

- The release runs (``--release``) and the hand-off were not run; this
  build is not a release.
- Why the tree builder's leaves split into two arrival groups at the aim of
  1.0 was not traced.
- The partition's layout was not rebuilt with the new hold repair setting,
  which it does not use.
