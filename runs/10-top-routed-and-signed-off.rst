10: the top routed clean, its GDS and views, and its whole sign-off runs
========================================================================

Record 09 left the top at global route: run i routed in detail with 1,166
violations, and run j, the committed flow, stopped at its gate with one
overflow. Every run below is the make flow at 8 threads from the stage that
changed; the partition's layout, GDS and timing views came out byte-identical
in each (only its abstract changed), so its sign-off of record 08 stands.

Detailed route: causes
----------------------

Each violation of run i was placed against the cell or block beside it:

- Register files (about 850). Of the M4 violations within a register file's
  outline, 291 were spacing from a wire end at x = 0.073 um inside the
  macro to its obstruction at 0.100 um, 216 shorts and 141 end-of-line
  markers against its M4 supply bars, which start at 0.048 um. The pins are
  0.024 um squares on the west edge, under the M5 track at 0.012 um: the
  router came down from that track onto each pin and ran its M4 landing
  east, over the gap between the pins and the bars.
- Partitions (about 220). The M6 shorts lay 0.03 um inside the partitions'
  south and north edges, at their M5 pins. The abstract closed every layer
  over the whole block and 0.023 um past its south and north edges, where the
  partition's M5 supply straps end. A wire on M5 from outside crossed that
  blockage, and a via from M6 landed inside it.

Experiments on run j's global route (detailed route only, 4 threads, same
placement):

=============================================================  ==========
abstract and keepouts                                           violations
=============================================================  ==========
closed abstract, M4 and M5 kept out at the register files       243 (230 M6 at the partitions)
edge shapes within 1 um, merged (bloat factor 10), keepouts     6
edge shapes within 1 um, bloat factor 2, keepouts               4
edge shapes within 1 um, unmerged, keepouts                     0
=============================================================  ==========

The merged abstracts joined a pin with its neighbours' metal, and the
wires onto those pins broke spacing. The flow now writes the partition's
abstract unmerged with its true shapes within 1 um of the edge (the inside
closed), and keeps M4 out between the register files' pins and their bars
and M5 over their pin column, so that wires reach those pins on M4 from the
west.

Run k: the flow with both fixes
-------------------------------

Global route with no overflow, detailed route with none left after four
passes, and after the routed repair (stage 12_eco): setup +36.2 ps at SS,
hold +14.3 ps at FF, hold buffers 4.85% of cell area, SLVT 8.1% of cells,
26,078 cells. The flat spread of the core clock over the top's registers and
the partitions' flops, from the views' insertion, was 96.0 ps at SS: one
delay buffer at ``u_ant3``'s clock pin, put beside the pin where no rows lie,
was legalized 48 um away and added 52 ps.

First whole sign-off run of the top (run k)
-------------------------------------------

``signoff run signoff/meq_top.toml -j 4``, with the partition's run of
record 08 beside it::

    SIGNOFF FAIL meq_top (not signed off): 7 passed; failed: gatesim, equiv,
    rtl, structure, placement, macros, antenna, power, lvs, corners, parasitics,
    slack, sdc, constrained, exceptions, levels; open: crossings, grid, routing,
    ir, drc, clocks, electrical, record
    figures: ... power_mw=114.85 period_ns=1 setup_slack_ns=0.038057
    hold_slack_ns=0.013604 ...

The sixteen failed checks failed only because their rows in the pending list
were stale (each passed otherwise). The open ones, each with its cause:

- routing: 816 end-of-line markers on M4 and 290 on M5 between the top's
  wires and the partitions. The abstract listed the partition's own metal on
  each pin as an obstruction, so a wire ending on the pin faced foreign
  metal. The router's own check had passed it; sign-off's fresh check
  (OpenROAD's) did not. Each edge shape that touches a pin on its layer now
  joins the pin (flow/abstract_pins.py); OpenROAD's check of run k's routes
  against that abstract left no marker against a partition.
- grid: 54,582 supply pins of fill cells on no net. The top reads its
  database from DEF, which keeps no global connection rules, so the fill
  placed late was never tied. The rules are now set again before fill.
- ir: the bump centres lay 0.8 um beyond the ends of their M9 straps, which
  the grid had trimmed to their last crossing. The M8 and M9 straps now run
  to the die's edges.
- clocks: clock slew 104.8 ps at TT (limit 60) on 32 pins: the eight clock
  pins of the four register files hung on one leaf of the register tree.
  Each register file now takes a leaf buffer of its own.
- electrical: slew 0.89 ns at SS on 14 pins of the scan_en tree, where an
  inverter resized to INVxp33 drove 90 um. Every mode holds scan_en
  constant, so no closing stage timed it. The tree now keeps its placed
  sizes through the closing stages.
- drc: three V4 spacing markers where the router put a via on a partition's
  M4 pin beside one of the partition's own. No via of the top now goes
  inside a partition's outline.
- crossings: the top's scan inputs into the partitions' scan inputs, now
  listed with the reason that func and capture hold scan_en low.
- record: no row yet (run with --record below).

Passed in that run: lvs, slack (setup +38.1 ps, hold +13.6 ps), corners,
parasitics, power (114.85 mW), macros, equiv, rtl, gatesim, bench, coverage,
mutants and levels.

Runs l to p: the fixes, one layout each
---------------------------------------

========  ===============================================================  ========  =========  ======  ====
run       change                                                           overflow  setup, SS  hold    SLVT
========  ===============================================================  ========  =========  ======  ====
k         (above)                                                          0         +36.2 ps   +14.3   8.1%
l         partition clock-pin buffers beside their driver, undone on       3         (gate)
          overshoot
m         buffers beside the pin where rows lie; pins take their edge      2         (gate)
          metal; supplies tied after fill; straps to the die's edges;
          register files on leaf buffers of their own
n         global route reserve halved to 5%                                2         (gate)
o         the whole route again after the incremental one, with its        0         +34.2 ps   +11.8   21.0%
          old markers cleared; scan_en tree kept; no vias of the top
          inside the partitions
p         every port buffered, partition pins included, and kept           0         +42.4 ps   +12.8   11.3%
========  ===============================================================  ========  =========  ======  ====

Setup and hold are the flow's figures after the routed repair, on the
extracted routes (hold at FF, in ps); every run from k on routed in detail
with no violation.

- The overflow of runs l to n sat in one gcell column at x = 112.9 um,
  where the keepout of the channel mouth between ``u_ant0`` and ``u_ant1``
  ends: about 40 repair buffers of ``u_ant0``'s buses stand in a single
  column at the first legal site there, and the buses turn into the
  corridor through it. The incremental route after the repairs moved only
  the two nets of two tie cells that the repair had moved, and could not
  make room (usage 29 against 28). A second, whole route then left none; the
  router had written its earlier markers into the report of the later
  route, so the gate read them until they were cleared. The reserve of run n
  stays at 5%.
- Run o's flat spread of the core clock (flow figure) was 99.7 ps, run p's
  97.7 ps: the partitions' clock pins move in whole buffers of 16 to 31 ps.

Whole sign-off runs of runs o and p
-----------------------------------

Run o's whole run (``-j 4 --record``) was stopped after 25 of its checks, once
electrical had failed: ``port_buffers``, 82 ports meeting logic with no
buffer between, most of them the symbol inputs, which meet the partitions'
pins straight (the flow had left those unbuffered on purpose), and the
reset input, whose buffer a repair had taken out. Its routing, crossings,
clocks, grid, lvs and slack passed, and ir failed on VDD at 9.11% and VSS at
11.33% against 1.6%. Run p buffers every signal port and keeps the top's
port buffers through the repairs.

Run p, ``signoff run signoff/meq_top.toml -j 5 --record`` with the
partition's run of record 08 beside it, at commit d43a6b5::

    OPEN  ir           0 of 2 items passed, 1268 s
    PASS  drc          3 of 3 items passed, 2288 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=3779.2 wire_length_um=2.8189e+05
    power_mw=114.92 period_ns=1 setup_slack_ns=0.046861
    hold_slack_ns=0.011755 ...
    SIGNOFF OPEN meq_top (not signed off): 28 passed; open: ir; not
    applicable: frozen, antenna, rebuilt, faults, record

Every check but ir passes: setup +46.9 ps, hold +11.8 ps, drc, lvs, routing,
clocks, electrical, crossings and the levels check against the partition's
run. ir stays open in the pending list.

IR drop: the upper mesh
-----------------------

Sign-off takes 0.40 ohm a square on M7, M8 and M9 and feeds each net at one
point per bump. A 1.6 um strap is then 0.25 ohm/um, and with one VDD bump
every 100 um along a row, the current of a bump runs up to 50 um along M8
and 25 to 50 um along M9. M8 and M9 allow straps of 2 um at most (MAXWIDTH).
An experiment on run p's flow (a copy, the flow's own routes, one router
violation let through, ``--only power,ir`` with the partition's run beside
it) covered both layers with 2 um straps, VDD and VSS alternating every
3.2 um, each bump feeding the nearest strap of its net:

====================================  ==========  ==========
upper mesh                            VDD drop    VSS drop
====================================  ==========  ==========
1.6 um pairs every 25 um (run o)      9.11%       11.33%
2 um straps every 3.2 um              3.76%       3.48%
====================================  ==========  ==========

at 114.85 mW, against 1.6%. The worst point moved to the register files
(26.3 mV at ``gen_stream[1]``) and the centre column, 19 to 22 mV, against
8 to 10 mV elsewhere: the top's own cells draw about 30 mW (114.9 mW
less 4 x 18.8 for the partitions and 4 x 2.5 for the register files),
most of it in the centre column of some 68 x 83 um, about twice the
partition's density, through the same M5 and M6 straps at 4.32 um as the
partition, whose own drop is 0.58%. The flow now builds the dense upper mesh (run q).

Run q: the committed flow
-------------------------

The dense upper mesh, and the register files' M4 keepout starting at their
supply bars (a run of the experiment had left one wire touching the keepout
at the pins' edge). Global route with no overflow, detailed route with no
violation, after the routed repair setup +32.2 ps at SS and hold +15.2 ps at
FF, hold buffers 5.4% of cell area, SLVT 11.2%, 26,432 cells.

``signoff run signoff/meq_top.toml -j 6 --record``, with the partition's run
of record 08 beside it, at commit 8fdd832::

    OPEN  ir           0 of 2 items passed, 1911 s
            fail drop/VDD: 3.7597 % (at most 1.6), 26.3 mV at
            u_output_buffer.gen_stream[1].u_sram.u_macro (234.436, 76.32)
            fail drop/VSS: 3.482 % (at most 1.6), 24.4 mV at
            u_output_buffer.gen_stream[1].u_sram.u_macro (234.436, 75.936)
    PASS  drc          3 of 3 items passed, 2656 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=3819.6 wire_length_um=2.8441e+05
    power_mw=114.85 period_ns=1 setup_slack_ns=0.040532
    hold_slack_ns=0.01378 ...
    SIGNOFF OPEN meq_top (not signed off): 28 passed; open: ir; not
    applicable: frozen, antenna, rebuilt, faults, record

Its figures are recorded in runs/signoff.csv. A rebuild of both levels from
the sources at commit 92f0b52, with the default of eight threads, gave the
same partition DEF, top DEF, top GDS and top netlist, byte for byte. The project's own checks on
this layout: chain definitions (28 chains) and the scan shift simulation on
the routed netlists pass; flat timing across the hierarchy passes in every
mode at SS and FF (least setup +32.1 ps, least hold +11.4 ps, in shift and
capture at FF); the flat clock figures pass (core skew 42.5 ps at SS, phase
skews 26.6 ps and less, offsets 985.0 to 1,005.2 ps); the shift IR check
fails at the top (signoff/pending).

A denser lower grid for the top (M5 and M6 straps every 2.16 um instead of
4.32, M7 every 5.4 um instead of 10.8) was tried on a copy of run q's flow:
global route left one overflow, which the gate stops at; taken on past the
gate, detailed route left no violation, and ``--only power,ir`` read 2.31% on
VDD and 2.27% on VSS at 115.0 mW, worst again at the register files (16.1 mV
at ``gen_stream[1]``). It is not in the flow: it still misses 1.6%, and its
overflow needs room found for it first.
