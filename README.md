# Devonport-MEQ

Devonport-MEQ is the 4x4 line-of-sight MIMO equalizer and carrier recovery of
an E-band backhaul modem, in ASAP7 at 1.0 GHz. It takes four timing-recovered
receive streams of 1024-QAM at 500 MBd, removes each antenna's phase noise
from Walsh-Hadamard pilot blocks by a Wiener interpolation, equalizes the
four streams with symbol-spaced taps trained by LMS, and drains the soft
symbols to the LDPC decoder. One hardened partition, `meq_antenna`, is
placed four times under the top level `meq_top`, in a 480 x 96 um strip
between the front end and the decoder.

![Routed top: the four partitions drawn as their abstracts, the centre column and the corridor](doc/images/meq_top_routed.png)

The sign-off command gives SIGNOFF PASS at both levels, but the design is not
signed off: the scan chain balance target is missed, and the project's own
check of it fails (see Status below).

## Targets and results

The layout figures are from `make signoff` at commit 204b8a5 in a clone whose
build folder began empty (runs/, record 15): the sign-off command's whole
runs at both levels and the project's own checks on the same layouts. Clock
figures are given at SS and FF.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | partition: setup +22.2 ps at SS; top: +36.6 ps at SS; SIGNOFF PASS at both levels | 15 |
| throughput | one symbol per stream every two cycles | `FIGURE symbol_cycles 2.000` | bench workload |
| LMS update delay | at most 14 cycles, accumulate in one | 11 cycles, asserted in the RTL in every bench run | bench, all runs |
| acquisition on a 4x4 LoS channel | (specification) | acquires at block 25, SER 7.6e-4 from block 45 (40 dB, post-cursor 0.05) | model, workload case |
| setup and hold, three modes, SS with OCV, hold at FF | slack >= 0 | partition: hold +4.3 ps (shift, FF); top: hold +8.7 ps (capture, SS); flat across the hierarchy (own script): met in every mode at SS and FF, least setup +27.3 ps (func and capture, SS), least hold +9.4 ps (FF) | 15 |
| port budgets | 400 ps in, 450 ps out, ring 4.5 ns | in the SDC; both levels' sign-off passes them | 15 |
| static IR drop | 3% per rail at 1.25 x peak (1.6% top, 0.8% partition, at the measured power) | partition: functional 0.25% (18.3 mW), shift 0.20% of 1.0% at 1.25 x; top: functional 1.35% on VDD and 1.43% on VSS at 112.9 mW, with each memory's Liberty power plus the limits' memory power (doc/integration.rst, Supply); shift 0.35% of 2.0% at 1.25 x, and at most 0.54% of 3% with a partition's own drop added to the drop at its pins; 16 um bump pads assumed; maps of both workloads at both levels in doc/images | 15 |
| skew and phase offsets | 100 ps; 1 ns +- 100 ps | flat on the routed top (own script, early and late arrival at every flop): core 53.7 ps at SS and 30.6 ps at FF; phases 43.3-45.7 ps at SS and 23.7-26.0 ps at FF; offsets 986.5-1,008.0 ps at SS and 990.6-1,009.8 ps at FF | 15 |
| hold buffers | under 8% of cell area | partition 0.9%; top 4.5%; whole design 1.7% | 15 |
| SLVT cells | at most 32% | partition 12.1%; top 13.4%; whole design 12.4% | 15 |
| scan chains | 28, lengths within 10% | 24 of 538-539 and 4 of 1,359 flops (60% apart): missed | 15 |
| shift supply current | (for the modem's supply budget) | peak 152.6 mA in a 10 ps bin at the top's falling shift clock edge (2.80 ns after phase 0 rises), 96.9 mA over 100 ps, mean 28.5 mA at TT (0.7 V); each phase draws 19.5-20.7% of the charge, and each partition's own burst peaks at 92-95 mA (routed netlists, own simulation, `make shift-current`) | 15 |
| partition utilization | 52% | 52.3% placed, 53.5% routed with the tree and hold buffers; outline 98.496 x 81.0 um (7,978 um2, goal at most 7,979) | 15 |
| channels between instances | at most 12 um | 6.912 um | 09 |
| size | about 124,000 cells, 12 SRAMs | 134,049: partition 26,900 routed cells x 4, top 26,449 routed; 12 SRAMs | 15 |

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design
and bench checks with mutants and coverage at both levels, the flow through
global placement of the partition, the equivalence of that netlist with the
RTL, the sign-off command's early checks at both levels, the floorplan check
and the own scan and reset checks with their bad cases. `.ci/run` installs
what it needs and calls it.

`make signoff` builds both levels from the sources to GDS and views, runs the
sign-off command whole at each level and then the project's own checks on
the routed design: the chain definitions, the scan shift and capture
simulations on the routed netlists, flat timing across the hierarchy, the
clock figures at the flops, the shift IR drop, the shift supply current,
the floorplan, cell mix and chain balance checks, the check that the top's
sign-off feed points equal its bump table, and the four-state reset
simulation, each with its bad case (the shift current's bad case runs on
its own, `make shift-current-bad`, for its 19 minutes). It runs outside CI,
and `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv.

Other targets: `make handoff` (every level's hand-off views in
build/handoff, doc/integration.rst, Hand-off views), `make antenna-views`
and `make top-views`, `make chain-definitions`, `make check-flat-timing`,
`make check-clocks`, `make check-shift-ir`, `make check-capture`,
`make shift-current`, `make check-mutant-proofs` (the proofs of the two
surviving mutants, which end without an answer), `make ir-pictures`,
`make pictures`.

Tools that the project needs:

* the installed sign-off command `signoff`, configured in signoff/ for each
  level (only SIGNOFF PASS is signed off);
* the synthesis, layout, simulation and equivalence tools named in
  tools/README.rst, which also says which tool runs each step;
* OpenROAD (pictures, the top's shift IR solve), KLayout with its Python
  module (GDS merge, IR maps),
  Verilator, Python 3 with NumPy, GNU make.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the plan (specification with floorplan and clocking), the interface specification, integration notes, the design review |
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the bit-accurate reference model and the channel generator |
| tb/ | the self-checking testbench and the SRAM and clock-gate models for simulation |
| tests/cases/ | the generated test cases and the bad inputs of the own checks |
| constraints/ | SDC by level and mode |
| flow/ | the layout scripts, one per stage, with the level settings |
| tools/ | everything that names the installed tools |
| checks/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | the table of runs and a record of each run that decided something |

## Status

The RTL is frozen at commit 220b97b. Later RTL changes need a reason from a
report, a review or a failing test. Two came after the freeze:

* commit b469d34 holds the partition ring node's transfer start off during a
  ring reset, because its transfer register took the reset values against
  the interface specification (runs/, record 13);
* commit 60eb848 builds each clock mux from kit cells that case analysis
  cuts, from the review of the first full pass (doc/design_review.rst, F2):
  synthesis had built the muxes with a consensus term, which three
  workarounds stood in for (runs/, record 15).

The design is not signed off, because one target is missed. `make signoff`
at commit 204b8a5, in a clone whose build folder began empty, rebuilt both
levels to GDS, and the sign-off command gave SIGNOFF PASS at the partition
and at the top. Every own check and its bad case passed except the chain
balance check and the chain part of the top's floorplan check (runs/, record
15). The release runs of the sign-off command gave SIGNOFF PASS at both levels (29 checks at the partition, 30 at the top). The release bars judge only the sign-off command's own checks, and the chain balance is one of the project's own, so the release verdict does not show the miss. The figures of
both levels are in runs/signoff.csv, and the release notes are in
doc/release.rst.

Closed since the first full pass: the clock muxes, the flat spread of the
core clock (the own clock figures give the skew at the flops; the flow's
figure counts every clock sink), the outline goals, the DRC markers that
the sign-off does not judge (tabled by rule in record 15, the supply grid's
left as stated), the capture test and the shift supply current on the
routed netlists, and the hand-off views.

Open items stand in signoff/pending with their figures:

* The four top chains are 2.5 times as long as the partitions' chains. The
  top holds 1.68 times a partition's registers, where equal chains need
  0.60 to 0.73. Three attempts missed, the last with fewer top registers
  (1.55, but setup at the top's placement fell by 243 ps), and the least
  that the top's function needs is 5,244 registers (doc/plan.rst, Sizes).
* The proofs that the top's mutant 14 and the partition's mutant 93 equal
  the RTL end without an answer (runs/, record 14), and no test can kill
  either.

The design review and its coverage are in doc/design_review.rst. The tools
and the step that each runs are in tools/README.rst.
