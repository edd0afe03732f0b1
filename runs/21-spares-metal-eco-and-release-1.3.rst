21: spare cells, a metal-only change, and release 1.3
=====================================================

Release 1.3 puts spare groups into the base layers of both levels and adds
a stage that makes an RTL change in metal only from them (design plan,
Spare cells). Function, ports, pins, pin order, outline and the 28 chains
are those of 1.2. Power is now taken in the LMS tracking window (record
20), and the shift checks run with random words in the memories (record
19).

The figures below are from ``make signoff`` at commit 51ccb63 in a
clone whose build folder began empty, with ``SIGNOFF_FLAGS=--record`` (the
sign-off rows in runs/signoff.csv), unless a row names another run.

Spare groups
------------

flow/spares.tcl puts a group on each point of a level's grid at the start
of detailed placement, after global placement and the chains' stitch. The
detailed placement makes the groups legal with the rest, and they are then
held in place (``FIRM``, written as ``FIXED`` in the DEF). Three layouts
were built before the grid and the move rule held:

- The first top layout left one global-route overflow (capacity 8, usage 9)
  at x 247, y 84, beside the west pin column of a register file. The grid
  point on that file had moved to the file's west side, so the group stood
  against the pins. A point on a register file now moves to the middle of
  the gap beside it. Moving every such point east was tried first, and it
  left the strip west of the first file 21.7 um from a group.
- The top's tree stage reads its placement from the DEF, which carries no
  ``dont_touch``, and its repair gave 21 inputs of every group a tie cell of
  its own (567 cells). The spare gates and tie nets are marked again after
  the read.
- The move rule took each memory alone, so the partition's back-to-back
  pair and, at the top, the last register file and the partition beside it
  behaved as separate blocks. A point on the pair moved onto the other
  memory, and the column's east groups were pulled 5 um west. Only memories
  block the grid now, and touching memories block as one box.
- A 4 x 4 grid over the centre column left a routed cell below the last
  register file 15.3 um from a group. The column takes a 4 x 5 grid.

``make check-spares`` on the routed layouts::

    PASS  24 groups, 24 from the grid (6 x 4 over core)
    PASS  largest distance from a standard cell to the nearest group centre (bounding box) 13.0 um, at most 15 um, over 26868 cells in the logic areas: port_error_data_32_2920 at (98.25, 60.89) to spare_g23
    PASS  312 spares of 7_dplace.def in final.def: 0 gone, 0 new, 0 moved, 0 of another cell
    PASS  31 groups, 31 from the grid (4 x 5 over column, 11 x 1 over corridor)
    PASS  largest distance from a standard cell to the nearest group centre (bounding box) 13.0 um, at most 15 um, over 24984 cells in the logic areas: _30033_ at (251.45, 0.41) to spare_g26
    PASS  443 spares of 7_dplace.def in final.def: 0 gone, 0 new, 0 moved, 0 of another cell

On a copy of the partition's DEF without group ``spare_g05`` it fails::

    FAIL  23 groups, 24 from the grid (6 x 4 over core); absent: spare_g05
    FAIL  largest distance from a standard cell to the nearest group centre (bounding box) 16.7 um, at most 15 um ... to spare_g01
    FAIL  312 spares of 7_dplace.def in final.def: 13 gone, 0 new, 0 moved, 0 of another cell

==================  =========  =====
cell                partition  top
==================  =========  =====
``SDFHx1``          24         51
``NAND2xp5``        48         62
``NOR2xp33``        48         62
``INVx1``           48         62
``AOI22xp5``        24         31
``OAI22xp5``        24         31
``XOR2xp5``         24         51
``BUFx4f``          24         31
``TIEHIx1``         24         31
``TIELOx1``         24         31
all                 312        443
share of the level  1.2%       1.7%
==================  =========  =====

The scan and chain checks, the cell mix check, the clock figures and the
shift IR check count ``spare_*`` cells apart by name and print how many they
left out. Before that the chain definition check failed on the 24 spare
flops of the partition, which are on no chain.

A metal-only change, tried once
-------------------------------

``make eco`` carries out each patch in eco/ on the routed partition (plan,
Using a group). The stage was tried on the routed 1.3 partition in a
scratch copy of the repository. The patches, their configurations and
their layouts are held by no commit, since the repository holds one design.
Each configuration was the partition's, with ``files`` taken from the
change and a ``[frozen]`` table that starts at the partition's routed DEF
and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline``. Each was judged with ``signoff run --only
frozen,equiv,routing,drc,lvs,timing`` and its own ``--out``.

The first trial change makes a freeze sticky: a core flop set while the
live freeze is on and cleared by a core reset, read back in place of the
live freeze bit of ``LIVE``::

    +  logic freeze_seen;  // the core has run frozen since its reset
    +    if (!core_rst_n) freeze_seen <= 1'b0;
    +    else if (live_freeze) freeze_seen <= 1'b1;
    -    .d  ({config_valid, live_freeze, live_step_shift}),
    +    .d  ({config_valid, freeze_seen, live_step_shift}),

The second adds a ring flop set by a write of the step size or freeze and
cleared by a ring reset, read back as bit 6 of ``LIVE``.

Figures of the stage (``eco.figures``, extracted parasitics, worst slack in
ps) and of the sign-off's frozen check:

==========================  =======================  ==========================
figure                      sticky freeze (core)     settings read-back (ring)
==========================  =======================  ==========================
spare cells used            5: ``spare_g09_flop``,   9: ``spare_g08_flop``,
                            two NOR2 and an          two NAND2, a NOR2, two
                            inverter of g09, an      inverters and the OAI22
                            inverter of g08          of g08, a NAND2 and the
                                                     OAI22 of g12
nets rerouted (stage,       12, 13                   23, 24
frozen check)
cells added, removed,       0, 0, 0, 0               0, 0, 0, 0
resized, moved
func SS setup / hold        33.4 / 28.4              33.5 / 28.4
func FF setup / hold        148.6 / 9.5              148.6 / 9.5
shift SS setup / hold       2,136.7 / 23.7           2,048.1 / 22.4
shift FF setup / hold       2,286.9 / 9.5            2,259.6 / 9.5
capture SS setup / hold     26.1 / 18.4              -150.2 / 17.1
capture FF setup / hold     134.6 / 9.5              57.6 / 9.5
sign-off                    SIGNOFF PARTIAL, 13      SIGNOFF FAIL, 12 passed,
                            passed (frozen, equiv,   failed: slack
                            routing, drc, lvs and
                            the timing checks)
sign-off setup at SS        +29.2 (func), +2,133     +28.6 (func), +2,069
                            (shift), +26.8           (shift), -128.8 (capture)
                            (capture)
sign-off hold at FF         +9.5 (func), +9.1        +9.5 (func), +8.2
                            (shift), +9.5 (capture)  (shift), +9.5 (capture)
==========================  =======================  ==========================

The frozen check failed on a copy of the first trial's DEF with one buffer
added outside the spares::

    FAIL  frozen       4 of 5 items passed, 105 s
            fail base_layers: 1 changes: eco_extra_buffer (BUFx2_ASAP7_75t_R new at 20.0 20.0 R0)

The ring trial misses setup in capture mode at SS by 128.8 ps at sign-off
(150.2 ps in the stage's own timing): the ring
inputs arrive 0.7 ns into the 1 ns capture cycle, and three levels of weak
spare gates a group apart cannot follow. A read-back bit fed from the ring
inputs in this partition is therefore not a change for metal alone under
the capture mode's budgets. Routing took both trials' nets on M2 to M6 with
no marker.

Sign-off of release 1.3
-----------------------

Both levels were built from a clone whose build folder began empty, and the
final DEFs equal those of the layouts on which the spare check and the
trial ran (partition ``1e4687ec...``, top ``27b405a2...``)::

    SIGNOFF PASS meq_antenna: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS meq_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check had nothing to compare in that clone, and the release runs
below judged it. The top counted each partition at the 15.25 mW of the
partition's whole run.

===============================  ================  ================  ================  ================
figure                           partition 1.2     partition 1.3     top 1.2           top 1.3
===============================  ================  ================  ================  ================
power, tracking window           15.28 mW          15.25 mW          89.04 mW          88.50 mW
logic power, tracking window     9.29 mW           9.27 mW           7.75 mW           7.30 mW
power, whole run                 12.75 mW          (not run)         75.27 mW          (not run)
IR, VDD / VSS (window)           0.20% / 0.21%     0.22% / 0.22%     0.93% / 1.02%     0.92% / 1.01%
setup at SS, func                +21.4 ps          +29.2 ps          +31.9 ps          +38.1 ps
setup at SS, capture             +16.6 ps          +28.0 ps          +32.0 ps          +38.7 ps
setup at SS, shift               +2,122 ps         +2,135 ps         +106.7 ps         +158.5 ps
hold at FF, least mode           +9.1 ps           +9.1 ps           +10.2 ps          +10.9 ps
routed cells (spares apart)      26,843            26,868            26,645            25,531
spare cells                      0                 312               0                 443
SLVT share                       13.2%             15.2%             17.5%             11.6%
hold buffer share (area)         1.7%              1.6%              5.5%              4.2%
===============================  ================  ================  ================  ================

The 1.2 figures in the window are from record 20 and the others from
record 18. The whole-run power of 1.3 was not measured, since the goals and
the IR limit are judged in the window.

Own checks on the same layouts:

- Flat timing across the hierarchy: least setup +35.5 ps (func and capture
  at SS), least hold +9.5 ps (FF), in every mode.
- Clock figures on the flat routed top: core skew 65.4 ps at SS and 50.7 ps
  at FF (func and capture); phase skews 40.0 to 55.0 ps at SS and 26.0 to
  34.4 ps at FF; phase offsets 986.8 to 1,002.4 ps at SS and 994.1 to
  1,006.3 ps at FF.
- Cell mix over the whole design, spares apart: SLVT 14.5% of 133,003 cells,
  hold buffers 2.1% of the cell area.
- Floorplan check of the partition (stitched placement, before the spares):
  utilization 52.2%. With the spares after detailed placement 52.5%, and
  54.2% routed.
- Chain balance: 538 to 1,364 flops, 60.6% apart, the listed miss. The 28
  chains hold the same flops as in 1.2, and the spare flops (24 in each
  partition, 51 at the top) stay off them.
- Shift checks with random words in the memories (record 19's method), no
  net unknown in the shift current run:

  ==========================  ==================  ==================
  figure                      1.2 (record 19)     1.3
  ==========================  ==================  ==================
  peak, 10 ps bin             151.13 mA, 2.82 ns  192.19 mA, 2.80 ns
  peak over 100 ps            99.00 mA            98.21 mA
  mean                        28.87 mA            28.55 mA
  shift IR, partition         0.147% / 0.155%     0.155% / 0.154%
  shift IR, top               0.363% / 0.346%     0.353% / 0.344%
  shift IR, stacked           0.501%              0.508%
  ==========================  ==================  ==================

  The shift IR drop holds within 5% of 1.2, but the 10 ps peak is 27%
  above it, against the 5% that the release holds. The bin lies at the
  top's falling phase-0 clock edge, 98% of it phase 0's charge, and the
  burst lasts about 30 ps (2.79 to 2.82 ns)::

      2790,108.6296,105.1188,...
      2800,192.1888,188.7017,...
      2810,96.7772,93.3212,...

  The 100 ps figure and the charge a period (125.6 pC against 127.2 pC)
  are those of 1.2, so the same charge arrives in fewer bins. Sorting the
  burst's toggles by net (a one-off script on both runs' dumps, not
  committed) shows the top's clock leaf nets falling: 340 leaf nets within
  30 ps carry 94% of its 4.13 pC in 1.3, where 215 leaf nets within 40 ps
  carried 86% of 4.11 pC in 1.2. The re-placed top's tree has more, smaller
  leaves with a tighter falling edge. No attempt to spread them was made in
  this run. It stands in tb/pending as ``shift-current-peak``.

Release runs
------------

``signoff run --release`` at both levels, on the build of that run, with
the lock compared against the locked limits::

    SIGNOFF PASS meq_antenna: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS meq_top: 31 passed; not applicable: antenna, rebuilt, faults

The partition's extra bench does not count at a release, so its mutant 26
survives there within the bars::

    note: survivor 26 (all): rtl/meq_equalizer_column.sv:76: u_column.g_stream[0].u_product_gate.enable stuck at 1

The release bars judge only the sign-off command's checks, so neither the
chain balance nor the shift current peak shows in these verdicts. Release
1.3 is not made, and no tag is set, until the shift current peak is met or
has three well-founded attempts behind it.

``make handoff`` on the same layouts wrote 15 files for the partition and
18 for the top, each level's spare table among them, and the IR maps of
both workloads were drawn again.

Not checked
-----------

- The whole-run power of 1.3, and the trial changes' power, IR, bench,
  crossings and equivalence with the RTL (the trials ran only the frozen,
  equivalence, routing, DRC, LVS and timing checks).
- A change at the top: the stage serves the partition only, and the top
  does not read a changed partition's views.
- Shift through a spare flop that a change stitches into a chain was not
  simulated.

