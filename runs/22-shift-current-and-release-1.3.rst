22: the shift current peak, and release 1.3
==========================================

Record 21 left one figure of release 1.3 missed: the shift supply current
peaked at 192.19 mA in a 10 ps bin, 27% above the 151.13 mA of release 1.2
measured the same way, against the 5% (158.69 mA) that the release holds.
This record traces the cause, gives the trial layouts that decided the fix,
and then the release build.

Cause
-----

The bin lies at the top's falling phase-0 clock edge, and nearly all of its
charge is that of the top's clock leaf nets. A one-off script (not
committed) sorted the toggles of both dumps between 2.76 and 2.86 ns by
net:

==============================  ================  ================
figure, one shift period        1.2 (record 19)   1.3 (record 21)
==============================  ================  ================
charge in the window            4.18 pC           4.22 pC
leaf nets that fall             219               363
their charge                    3.55 pC           3.94 pC
charge per leaf net             16.2 fC           10.9 fC
mean edge (10-90%, TT)          19.2 ps           15.7 ps
==============================  ================  ================

The burst holds the same charge in both releases, but in 1.3 it comes from
more leaves with faster edges, and the check spreads each toggle's charge
over its edge. The routed leaf buffers tell the same: 1.2 drove 4,832 flop
clock pins from 223 leaves (88 ``BUFx12f``, 86 ``BUFx6f``, a mean fanout of
21.7 over 9.9 um), 1.3 drove 5,327 from 365 (58 ``BUFx12f``, 211
``BUFx6f``, a mean fanout of 14.6 over 7.9 um). The tree settings are those
of 1.2, and the layout differs only by the spare groups, which go in at
detailed placement after the chains' stitch.

Two trial tree stages, each on a copy of the 1.3 top's placement, settled
the cause:

- Without the spare groups (the group step skipped at the top): 249 leaf
  buffers, 110 of them ``BUFx12f``, a mean fanout of 20.1 over 10.3 um, as
  in 1.2.
- With the groups, but taken out of their fixed status and ``dont_touch``
  before the tree: 364 leaf buffers, as in 1.3.

The groups hold 47 um2 of the top's 3,680 um2 of cells, and the small leaves
do not gather round them: counted in tiles of 17 by 16 um over the centre
column, most tiles have more and smaller leaves than without the groups. The tree builder's clustering, which fills each leaf up to
its slew aim (37.8 ps at SS), came out with smaller clusters once the
groups were in the rows; its own choice was not traced further.

Trial layouts
-------------

Each trial took the 1.3 partition and the 1.3 top up to detailed placement
as they were, built the top from its tree stage to its views in a scratch
copy, and ran ``make shift-current`` on it (the flow's own figures at its
last stage, ``12_eco``, in ps):

==============================  =======  ========  ==========  ==========  ==========
tree setting at the top         leaves   overflow  setup SS    hold FF     peak, 10 ps
                                         (global)  (func)      (least)
==============================  =======  ========  ==========  ==========  ==========
1.3 as built (record 21)        370      0         +35.9       +10.8       192.19 mA
leaves driven by ``BUFx12f``    301      2         (stopped)   (stopped)   (not run)
slew aim 0.8 (50.4 ps at SS)    317      0         +28.2       +7.2        163.65 mA
slew aim 1.0 (63.0 ps at SS)    (lost)   1         (stopped)   (stopped)   (not run)
slew aim 0.9 (56.7 ps at SS)    333      0         +32.0       +10.0       150.22 mA
==============================  =======  ========  ==========  ==========  ==========

Each slew aim is a share of the libraries' aim of 0.6 (37.8 ps at SS), set
by the tree stage's hook in tools/. The 0.8 trial ran on five threads and
the others on eight, the flow's count; the leaf count of the 1.0 trial was
not kept, since the 0.9 trial's tree stage wrote over it in the same
scratch copy. Both trials that stopped left one or two global-route cells
over by one track at x 216.6 um, y 9.7 to 11.4 um, the corridor's mouth
under the centre column, which has stood at capacity since record 09. At
0.9 the falling edge's bin fell to 149.98 mA, the peak moved to the rising
edge's 150.22 mA (0.32 ns after phase 0 rises), and the leaf edges widened
to a mean of 17.6 ps over 324 leaf nets. The top's flow now sets the 0.9
aim.

Release build
-------------

The figures below are from ``make signoff`` at commit 68cef85 in a clone
whose build folder began empty, with ``SIGNOFF_FLAGS=--record`` (the
sign-off rows in runs/signoff.csv), unless a row names another run. The
partition's final DEF equals that of record 21 (the same SHA-256), and the
top's equals that of the 0.9 trial above::

    SIGNOFF PASS meq_antenna: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS meq_top: 30 passed; not applicable: antenna, rebuilt, faults, record

This clone stood beside the locked limits, so the lock check ran and
passed at both levels (record 21's clone had none to compare). The top
counted each partition at the 15.25 mW of the partition's whole run.

===============================  ================  ================  ================  ================
figure                           partition 1.2     partition 1.3     top 1.2           top 1.3
===============================  ================  ================  ================  ================
power, tracking window           15.28 mW          15.25 mW          89.04 mW          88.37 mW
logic power, tracking window     9.29 mW           9.27 mW           7.75 mW           7.18 mW
goals (power, logic)             15.58, 9.66 mW    15.58, 9.66 mW    90.82, 8.05 mW    90.82, 8.05 mW
IR, VDD / VSS (window)           0.20% / 0.21%     0.22% / 0.22%     0.93% / 1.02%     0.93% / 0.96%
setup at SS, func                +21.4 ps          +29.2 ps          +31.9 ps          +34.2 ps
setup at SS, capture             +16.6 ps          +28.0 ps          +32.0 ps          +30.9 ps
setup at SS, shift               +2,122 ps         +2,135 ps         +106.7 ps         +121.5 ps
hold at FF, least mode           +9.1 ps           +9.1 ps           +10.2 ps          +10.0 ps
routed cells (spares apart)      26,843            26,868            26,645            25,986
spare cells                      0                 312               0                 443
SLVT share                       13.2%             15.2%             17.5%             14.4%
hold buffer share (area)         1.7%              1.6%              5.5%              5.0%
===============================  ================  ================  ================  ================

The 1.2 figures in the window are from record 20 and the others from
record 18. Hold at SS is met in every mode at both levels (least +19.0 ps
at the partition, +20.6 ps at the top). The whole-run power of 1.3 was not
measured, since the goals and the IR limit are judged in the window.

Own checks on the same layouts; all pass but the chain balance and the
chain part of the top's floorplan check, the listed miss:

- Flat timing across the hierarchy: least setup +34.1 ps (capture, SS) and
  +35.1 ps (func, SS), +117.2 ps in shift; least hold +9.5 ps (FF) and
  +20.3 ps (SS), in every mode.
- Clock figures on the flat routed top: core skew 67.5 ps at SS and 44.8 ps
  at FF (func and capture); phase skews 39.3 to 51.2 ps at SS and 25.8 to
  31.4 ps at FF; phase offsets 986.4 to 993.0 ps at SS and 990.5 to
  999.9 ps at FF.
- Cell mix over the whole design, spares apart: SLVT 15.1% of 133,458 cells,
  hold buffers 2.3% of the cell area.
- Floorplan check of the partition: utilization 52.2%.
- Spares: 24 and 31 groups from the grid, each with the full mix, worst
  distance 13.0 um at both levels, none gone, new, moved or of another cell,
  all fixed; the bad case (one group removed) fails.
- Chain balance: 538 to 1,364 flops, 60.6% apart, the listed miss. The 28
  chains hold the same flops, with the same ends and phases, as record 21's
  (and so as 1.2's); the top's four chains run through them in another
  order, since they are ordered by leaf after the tree.
- Shift checks with random words in the memories, no net unknown:

  ==========================  ==================  ==================  ==================
  figure                      1.2 (record 19)     1.3, record 21      1.3, this build
  ==========================  ==================  ==================  ==================
  peak, 10 ps bin             151.13 mA, 2.82 ns  192.19 mA, 2.80 ns  150.22 mA, 0.32 ns
  peak over 100 ps            99.00 mA            98.21 mA            97.84 mA
  mean                        28.87 mA            28.55 mA            28.64 mA
  shift IR, partition         0.147% / 0.155%     0.155% / 0.154%     0.155% / 0.154%
  shift IR, top               0.363% / 0.346%     0.353% / 0.344%     0.353% / 0.344%
  shift IR, stacked           0.501%              0.508%              0.508%
  ==========================  ==================  ==================  ==================

  The peak is 0.6% below 1.2's, within the 5% that the release holds, and
  lies now at the rising phase-0 edge; the falling edge's bin is 149.98 mA
  at 2.84 ns. The shift IR figures are those of record 21, since the check
  takes the shift cycle's average power, which the tree's edges barely move;
  the stacked figure is 1.4% above 1.2's.

Release runs
------------

``signoff run --release`` at both levels, on the build of that run, one
after the other, as they came out::

    SIGNOFF PASS meq_antenna: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS meq_top: 31 passed; not applicable: antenna, rebuilt, faults

The top's release run counted each partition at 15.25 mW. The partition's
extra bench does not count at a release, so its mutant 26 survives there
within the bars, beside mutant 93; the top's survivor is mutant 16::

    note: survivor 26 (all): rtl/meq_equalizer_column.sv:76: u_column.g_stream[0].u_product_gate.enable stuck at 1

``make handoff`` on the same layouts wrote 16 files for the partition and
18 for the top, as its log counts them, each level's spare table among
them. The top's IR maps of both workloads and its layout picture were drawn
again; the partition's layout and maps are those of record 21, since its
layout is the same.

Every README figure of release 1.3 is taken from this build. Between
commit 68cef85 and the release commit, a957478, only documents, records and
pictures change.

Release check
-------------

``make signoff`` ran again at the release commit a957478, in a fresh clone
whose build folder began empty, with ``SIGNOFF_FLAGS=--record``. It gave
the same verdicts, SIGNOFF PASS meq_antenna (29 passed) and SIGNOFF PASS
meq_top (30 passed), and the same figures: its runs/signoff.csv equals that
of the 68cef85 build line for line, both final DEFs have the same SHA-256
(partition ``eb4eafaa...``, top ``3fbef23e...``), and the PASS and FAIL
lines of the flat timing, clock, shift IR, cell mix and spare checks and
the shift current summary are the same. Every own check and bad case
passed but the listed chain balance and the chain part of the top's
floorplan check, as before. So every README figure stands for the release
commit. Tag v1.3 is set on a957478.

Not checked
-----------

- The whole-run power of 1.3.
- The release runs (``--release``) and the hand-off ran on the 68cef85
  build only, not again on the release commit's build, whose layouts are
  the same.
- Why the spare groups changed the tree builder's leaves was not traced
  inside the tool; the cause is shown only by the two tree stages above.
- The trial layouts' sign-off was not run: each was judged by the flow's
  own figures and the shift current check, and only the 0.9 layout went
  on, unchanged, into the release build.
