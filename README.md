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

Release 1.1 (tag v1.1) adds a ring write that clears the error bits of
`STATUS` with traffic running. It was made as an ECO on the routed 1.0 top,
which keeps every 1.0 cell, pin and clock branch in place (runs/, record 16).

The sign-off command gives SIGNOFF PASS at the partition and at the top of
1.1, but the design is not signed off: the scan chain balance target is
missed, and the project's own check of it fails (see Status below).

## Targets and results

The figures are from `make signoff` at commit 59e9536 in a clone whose build
folder began empty (runs/, record 16): the sign-off command's whole runs at
the partition and at the ECO's top, and the project's own checks on the same
layouts. Clock figures are given at SS and FF. Rows marked 15 come from release
1.0's `make signoff` at commit 204b8a5 (runs/, record 15), and the
partition is unchanged since.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | partition: setup +22.2 ps at SS; top: +29.6 ps at SS (capture); SIGNOFF PASS at both levels | 16 |
| throughput | one symbol per stream every two cycles | `FIGURE symbol_cycles 2.000` | bench workload |
| LMS update delay | at most 14 cycles, accumulate in one | 11 cycles, asserted in the RTL in every bench run | bench, all runs |
| acquisition on a 4x4 LoS channel | (specification) | acquires at block 25, SER 7.6e-4 from block 45 (40 dB, post-cursor 0.05) | model, workload case |
| STATUS clear | a read 12 ring cycles after the write shows the bits cleared | first read showing the clear at most 6 ring cycles after the write (`FIGURE status_clear_ring_cycles`); an event from 12 core cycles after the write's edge stands | bench, 4 runs |
| setup and hold, three modes, SS with OCV, hold at FF | slack >= 0 | partition: hold +4.3 ps (shift, FF); top: hold +10.4 ps (FF, every mode); flat across the hierarchy (own script): met in every mode at SS and FF, least setup +12.0 ps (capture, SS), least hold +9.4 ps (FF) | 16 |
| port budgets | 400 ps in, 450 ps out, ring 4.5 ns | in the SDC; both levels' sign-off passes them | 16 |
| static IR drop | 3% per rail at 1.25 x peak (1.6% top, 0.8% partition, at the measured power) | partition: functional 0.25% (18.3 mW), shift 0.20% of 1.0% at 1.25 x; top: functional 1.35% on VDD and 1.43% on VSS at 112.9 mW, with each memory's Liberty power plus the limits' memory power (doc/integration.rst, Supply); shift 0.35% of 2.0% at 1.25 x, and at most 0.54% of 3% with a partition's own drop added to the drop at its pins; 16 um bump pads assumed; maps of both workloads at both levels in doc/images | 16 |
| skew and phase offsets | 100 ps; 1 ns +- 100 ps | flat on the routed top (own script, early and late arrival at every flop): core 53.7 ps at SS and 31.1 ps at FF in functional mode, and 68.5 ps at SS and 33.2 ps at FF in capture mode, where `core_clk` clocks every flop (1.0: 53.7 and 30.6, 68.5 and 32.8); phases 43.3-49.0 ps at SS and 23.7-26.7 ps at FF; offsets 986.5-1,008.0 ps at SS and 990.4-1,009.8 ps at FF | 16 |
| hold buffers | under 8% of cell area | partition 0.9%; top 4.5%; whole design 1.7% | 16 |
| SLVT cells | at most 32% | partition 12.1%; top 13.4%; whole design 12.4% | 16 |
| scan chains | 28, lengths within 10% | 24 of 538-539 flops, 3 of 1,359 and 1 of 1,372 (60.8% apart): missed | 16 |
| shift supply current | (for the modem's supply budget) | peak 151.2 mA in a 10 ps bin at the top's falling shift clock edge (2.80 ns after phase 0 rises), 96.6 mA over 100 ps, mean 28.5 mA at TT (0.7 V); each phase draws 19.2-20.9% of the charge, and each partition's own burst peaks at 91-95 mA (routed netlists, own simulation, `make shift-current`) | 16 |
| ECO of 1.1 | the project's goals: at most 80 cells added, 20 removed, 0 moved, 150 nets rerouted | 42 added, 4 removed, 0 moved, 89 nets rerouted; ports, pins, pin order, outline, placement and clock tree as in 1.0 (frozen check) | 16 |
| partition utilization | 52% | 52.3% placed, 53.5% routed with the tree and hold buffers; outline 98.496 x 81.0 um (7,978 um2, goal at most 7,979) | 15 |
| channels between instances | at most 12 um | 6.912 um | 09 |
| size | about 124,000 cells, 12 SRAMs | 134,087: partition 26,900 routed cells x 4, top 26,487 routed; 12 SRAMs | 16 |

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
simulation, each with its bad case, and the hand-off SDC reader's bad case
(the shift current's bad case runs on
its own, `make shift-current-bad`, for its 19 minutes). It runs outside CI,
and `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv.

Other targets: `make handoff` (every level's hand-off views in build/handoff,
with plain SDC read back without the sign-off command's helper;
doc/integration.rst, Hand-off views), `make antenna-views`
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
  Verilator, Python 3 with NumPy, GNU make and patch.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the plan (specification with floorplan and clocking), the interface specification, integration notes, the design review |
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the bit-accurate reference model and the channel generator |
| tb/ | the self-checking testbench, the SRAM and clock-gate models for simulation, and the open items |
| tests/cases/ | the generated test cases and the bad inputs of the own checks |
| constraints/ | SDC by level and mode |
| flow/ | the layout scripts, one per stage, with the level settings |
| tools/ | everything that names the installed tools |
| checks/ | the project's own checks |
| signoff/ | sign-off configurations and locked limits |
| runs/ | the table of runs and a record of each run that decided something |

## Releases

| release | tag | what changed |
|---|---|---|
| 1.0 | v1.0 | the first full design, signed off by the sign-off command at both levels; chain balance missed (runs/, record 15) |
| 1.1 | v1.1 | `STATUS` bits 1 to 3 cleared by a ring write, made as an ECO on the routed 1.0 top; hand-off SDCs in plain SDC, read without the sign-off command's helper (runs/, record 16) |

The repository holds no tags: 1.0 is rebuilt from its release commit 74bdc36
and 1.1 from its release commit 4334e58.

The release notes are in doc/release.rst.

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

Release 1.1 left rtl/ and tb/ as frozen and made its change to the RTL and
bench as a pair of patches that its ECO applied to a copy. Both patches now
stand in rtl/ and tb/, and the top of 1.1 is built by the full flow.

The design is not signed off, because one target is missed. `make signoff`
at commit 59e9536, in a clone whose build folder began empty, rebuilt 1.0 to
GDS, took its top on to the top of 1.1 by the ECO, and the sign-off command
gave SIGNOFF PASS at the partition and at the ECO's top, its frozen check and
the ECO's goals included. Every own check and its bad case passed except the
chain balance check and the chain part of the top's floorplan check (runs/,
record 16). The release runs of the sign-off command gave SIGNOFF PASS at
the partition (29 checks) and at the top of 1.1 (31 checks). The release bars judge only the sign-off command's own
checks, and the chain balance is one of the project's own, so the release
verdict does not show the miss. The figures of both levels are in
runs/signoff.csv.

Open items stand in tb/pending with their figures:

* The top's chains are 2.5 times as long as the partitions' chains (1,359
  to 1,372 flops against 538 to 539). The top holds 1.69 times a
  partition's registers, where equal chains need 0.60 to 0.73. Three
  attempts missed, the last with fewer top registers (1.55, but setup at
  the top's placement fell by 243 ps), and the least that the top's
  function needs is 5,244 registers (doc/plan.rst, Sizes). It is not chased
  further.
* The proofs that the top's mutant 14 (15 in the draw of 1.1) and the
  partition's mutant 93 equal the RTL end without an answer (runs/, record
  14), and no test can kill either.

The design review and its coverage are in doc/design_review.rst. The tools
and the step that each runs are in tools/README.rst.
