11: the top's supply grid and feed points, and the IR drop closed
==================================================================

Record 10 left the top with one open sign-off item: a static IR drop of
3.76% on VDD and 3.48% on VSS at 114.85 mW (run q), against 1.6%. The worst
node was the register file ``u_output_buffer.gen_stream[1]`` at (234.4,
76.3), and the cells of the centre column's north end came next.

Where the drop sits
-------------------

The drop was solved again outside the sign-off on run q's routed database,
with the sign-off's solver (OpenROAD's), the kit's sheet and via
resistances, the per-instance power of run q's sign-off power report (each
partition at its own run's 18.82 mW, each register file with the limits'
2.5 mW added to its Liberty power, as the sign-off counts it) and the feed
points given below. The first line reproduces run q's figures exactly.

===============================================================  =======  =======
feed points (grid of run q)                                        VDD %    VSS %
===============================================================  =======  =======
one 2 um point on the nearest M9 strap at each bump (run q)        3.76     3.49
points 2 um apart on each M9 strap under a 16 um pad               2.71     2.48
the same under a 25 um pad                                         2.30     2.16
every M9 strap of the net fed along its length                     1.49     --
===============================================================  =======  =======

So about 8 mV came from feeding each bump's 16 mA into one 2 um strap, and
10 mV from M9 down to the cells and register files. The register files draw
8.03 mW each in the sign-off's count, and their M4 supply bars met only two
M5 straps of each net.

The grid was then drawn again on the same placement (the stage's own
commands, signal wires taken off) and solved with the 16 um pad:

=======================================================================  =======
lower grid (VDD, 16 um pads)                                               VDD %
=======================================================================  =======
M5 and M6 every 4.32 um, M7 every 10.8 um (as in run q)                     2.71
M7 every 5.4 um                                                             2.19
register files with M5 straps of their own every 1.08 um                    2.01
M7 every 5.4 um and register-file straps                                    1.71
M5 and M6 every 2.16 um                                                     1.66
M5 every 2.16 um, M7 every 5.4 um                                           1.70
M6 every 2.16 um, M7 every 5.4 um                                           1.70
M5 every 2.16 um, M7 every 5.4 um, register-file straps                     1.59
M5 and M6 every 2.16 um, M7 every 5.4 um                                    1.42
M5 and M6 every 2.16 um, M7 every 5.4 um, register-file straps              1.34
=======================================================================  =======

The flow takes the last line. The partition's grid is unchanged.

The same solve with the requirements' 2.5 mW for each register file in all
(signoff/pending, limits) read 1.86% and 1.70% with one point a bump, and
1.26% and 1.18% with the 16 um pads, on run q's grid.

The router's solver, given the same database, powers and feed points, put
91 to 108 mV at the partitions' nodes where the sign-off's solver put 8 to
10 mV, and 31.8 mV at the worst register file against 26.3. It hands all of
a block's current to one node of its pins. The project's shift IR check had
read 10 to 11% at the partitions of run q for this reason; it now solves the
top with the sign-off's solver.

Run r: the flow with the new grid
---------------------------------

Global route with no overflow, detailed route with no violations. The
setup repair at global route sped up more cells than in run q and left 211
hold endpoints, whose repair took the hold buffers to 7.2% of the cell area
(5.3% in run q). After detailed route every endpoint met hold by 9.6 ps,
against the ECO's margin of 5 ps, and yet the ECO's hold repair padded
2,132 endpoints "too narrowly" met, with 1,854 buffers: 9.7% of the cell
area against 8%.

Run s: the committed flow
-------------------------

The ECO now repairs hold only where an endpoint is under its margin. The
partition, at -2.9 ps before its ECO, came out byte-identical. The top:

==============================  ==========  ==========
figure (flow, after the ECO)      run q       run s
==============================  ==========  ==========
setup at SS, ps                   +32.2       +39.1
hold at FF, ps                    +15.2       +9.6
hold buffers, share of area       5.4%        7.2%
SLVT cells                        11.2%       11.5%
cells                             26,432      27,497
router violations                 0           0
==============================  ==========  ==========

Whole sign-off run of the top (run s)
-------------------------------------

The first whole run on run s (commit f685eb7, stopped at 1,296 s)
read 1.37% and 1.44% and failed only on the pending row of the IR drop,
which no longer had anything under it; it was stopped, the row removed, and
the run started again at commit 5a9c929:

::

    PASS  power        4 of 4 items passed, 746 s
    PASS  ir           2 of 2 items passed, 992 s
            note: static, with ideal supplies: VDD at the 176 points of power.sources; VSS at the 176 points of power.sources
    PASS  drc          3 of 3 items passed, 1959 s
            note: the deck ran on 96 of the die's 480 windows; --seed draws others
            note: 171148 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2037 s
    figures: ... cell_area_um2=3967.6 wire_length_um=2.8536e+05 power_mw=115.17 period_ns=1 setup_slack_ns=0.045432 hold_slack_ns=0.014359 ...
    SIGNOFF PASS meq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ================  ================
sign-off figure                     run q             run s
=================================  ================  ================
IR drop, VDD                        3.76% (26.3 mV)   1.37% (9.6 mV)
IR drop, VSS                        3.48% (24.4 mV)   1.44% (10.1 mV)
power                               114.85 mW         115.17 mW
setup slack at SS                   +40.5 ps          +45.4 ps
hold slack at FF                    +13.8 ps          +14.4 ps
verdict                             OPEN (ir)         PASS
=================================  ================  ================

The worst nodes are now the leaf clock buffers of the register files at the
north end of the centre column (VDD at (228.3, 91.5), VSS at (261.4, 90.7)).
The figures are recorded in runs/signoff.csv. The drop counts each register
file at 8.03 mW (signoff/pending, limits), so it is an estimate that rests
on the memory model's Liberty power.

Not judged, and larger than before: the deck's markers in the 13 rules that
stock blocks break too rose from 95,612 (run q) to 171,148. Counted by rule
in the sign-off's violations list, the rise lies in the via rules of the
grid's stacks: V7.M8.AUX.2 from 48,802 to 98,228 (M7 straps twice as many),
V4.M5.AUX.2 from 13,560 to 24,498, V5.M6.AUX.2 from 9,565 to 14,385,
V2.M3.AUX.2 from 6,331 to 10,734 and V6.M7.AUX.2 from 2,423 to 8,172. The
other rules stayed within a few per cent, M4.S.3 and M4.S.4 apart (45 to
121 and 21 to 71).

Project checks on run s
-----------------------

Run by make on the routed top of run s, with the partition of record 08
(its layout unchanged); the partition's own scan shift on its routed netlist
was not run again:

- Chain definitions (28 chains) and the scan shift through the top's routed
  netlist: pass.
- Flat timing, every mode at SS and FF: pass, least setup +23.5 ps (func at
  SS), least hold +8.9 ps (func at FF).
- Clocks: core skew 47.1 ps at SS and 19.5 ps at FF, shift phase offsets
  987 to 1,008 ps: pass.
- Cell mix over the whole design: SLVT 24.6%, hold buffers 3.25%: pass.
- Shift IR: the partition 0.20%; the top 0.40% (VDD) and 0.39% (VSS) at
  its worst node, 2.79 and 2.73 mV, all of it at the partitions' pins, and
  0.52% to 0.60% there with the partition's own drop, against 2.0% and
  3.0%: pass.
- Bump sources: the sign-off's 352 feed points equal the bump table: pass.
- Bad cases of the shift IR and bump source checks: each check fails on its
  case as expected.
- Chain balance and the top's floorplan check: fail, as in record 10 (the
  top's chains hold 1,359 flops against 538 to 539).
