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

Release 1.2 cuts the functional power by 30% in the partition and 33% for
the whole block, with the same function, ports, pins, outline and scan
chains: the datapath stages
and the memory clocks are gated (doc/plan.rst, Clock gating and memory
clocks; runs/, record 18). It is built by the full flow from rtl/, which now
holds the change of 1.1.

The sign-off command gives SIGNOFF PASS at the partition and at the top of
1.2, with its power goals, but the design is not signed off: the scan chain
balance target is missed, and the project's own check of it fails (see
Status below).

## Targets and results

The figures are from `make signoff` at commit 5412138 in a clone whose build
folder began empty (runs/, record 18): the sign-off command's whole runs at
the partition and at the top, and the project's own checks on the same
layouts. Clock figures are given at SS and FF. The 1.1 figures in brackets
are from record 16.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | partition: setup +16.6 ps at SS (capture); top: +31.9 ps at SS (func); SIGNOFF PASS at both levels | 18 |
| functional power | (release 1.2 goals: partition at most 15.5 mW and 8.65 mW of logic, top at most 95.9 mW and 6.9 mW of its own logic) | partition 12.75 mW, logic 7.41 mW (1.1: 18.27 and 9.61); top with its partitions 75.27 mW, own logic 6.39 mW (1.1: 112.87 and 7.66); by class in the power table below | 18 |
| throughput | one symbol per stream every two cycles | `FIGURE symbol_cycles 2.000` | bench workload |
| LMS update delay | at most 14 cycles, accumulate in one | 11 cycles, asserted in the RTL in every bench run | bench, all runs |
| acquisition on a 4x4 LoS channel | (specification) | acquires at block 25, SER 7.6e-4 from block 45 (40 dB, post-cursor 0.05) | model, workload case |
| STATUS clear | a read 12 ring cycles after the write shows the bits cleared | first read showing the clear at most 6 ring cycles after the write (`FIGURE status_clear_ring_cycles`) | bench, 4 runs |
| setup and hold, three modes, SS with OCV, hold at FF | slack >= 0 (release 1.2 holds setup at +15 ps) | partition: setup +21.4 (func), +16.6 (capture), +2,122 (shift) ps at SS, hold +9.1 ps (FF); top: setup +31.9, +32.0, +106.7 ps at SS, hold +10.2 ps (FF); flat across the hierarchy (own script): least setup +28.4 ps (capture, SS), least hold +9.0 ps (FF) | 18 |
| port budgets | 400 ps in, 450 ps out, ring 4.5 ns | in the SDC; both levels' sign-off passes them | 18 |
| static IR drop | 3% per rail at 1.25 x peak (1.6% top, 0.8% partition, at the measured power) | partition: functional 0.19% VDD and 0.20% VSS (12.8 mW), shift 0.15% of 1.0% at 1.25 x; top: functional 0.82% VDD and 0.88% VSS at 75.3 mW (1.1: 1.35% and 1.43%), with each memory's Liberty power plus the limits' memory power (doc/integration.rst, Supply); shift 0.36% of 2.0% at 1.25 x, and at most 0.50% of 3% with a partition's own drop added to the drop at its pins (shift: record 19); 16 um bump pads assumed; maps of both workloads at both levels in doc/images | 18, 19 |
| skew and phase offsets | 100 ps; 1 ns +- 100 ps | flat on the routed top (own script, early and late arrival at every flop): core 64.5 ps at SS and 35.6 ps at FF in functional mode, and 76.7 ps at SS and 43.7 ps at FF in capture mode, where `core_clk` clocks every flop (1.1: 53.7, 31.1, 68.5, 33.2); phases 41.4-51.2 ps at SS and 22.3-30.1 ps at FF; offsets 984.7-1,004.1 ps at SS and 993.4-1,006.9 ps at FF | 18 |
| hold buffers | under 8% of cell area | partition 1.7%; top 5.5%; whole design 2.5% | 18 |
| SLVT cells | at most 32% | partition 13.2%; top 17.5%; whole design 14.0% | 18 |
| scan chains | 28, lengths within 10% | 24 of 538-539 flops and 4 of 1,363-1,364 (60.6% apart): missed | 18 |
| shift supply current | (for the modem's supply budget; release 1.2 holds it within 5% of 1.1) | peak 151.1 mA in a 10 ps bin at the top's falling shift clock edge (2.82 ns after phase 0 rises), 99.0 mA over 100 ps, mean 28.9 mA at TT (0.7 V) with random words in the memories (1.1: 151.2, 96.6 and 28.5 mA, memories unknown); routed netlists, own simulation, `make shift-current` | 19 |
| ports, pins, outline | equal to 1.1 (release 1.2) | ports, pins, pin order and outline equal to the 1.1 layouts at both levels (sign-off's frozen check) | 18 |
| partition utilization | 52% | 52.2% placed, 53.8% routed with the tree and hold buffers; outline 98.496 x 81.0 um (7,978 um2, goal at most 7,979) | 18 |
| channels between instances | at most 12 um | 6.912 um | 09 |
| size | about 124,000 cells, 12 SRAMs | 134,017: partition 26,843 routed cells x 4, top 26,645 routed; 12 SRAMs | 18 |

Functional power by class, on the sign-off's power check (workload run,
28.7 us, mode func, TT), in mW:

| class | partition 1.1 | partition 1.2 | top's own 1.1 | top's own 1.2 |
|---|---|---|---|---|
| memories (Liberty plus the limits' figure) | 8.67 | 5.34 | 32.11 | 17.86 |
| flops | 4.78 | 3.21 | 2.91 | 2.18 |
| clock tree and gates | 1.66 | 1.31 | 1.71 | 1.47 |
| repeaters, buffers, hold buffers | 0.73 | 0.72 | 2.51 | 2.24 |
| arithmetic and other logic | 2.43 | 2.17 | 0.53 | 0.51 |
| leakage (in the classes above) | 0.29 | 0.29 | 0.56 | 0.57 |
| total | 18.27 | 12.75 | 112.87 with partitions | 75.27 with partitions |

The memory savings are the kit model's clock charge on the cycles that the
enables now stop: 3.33 mW per partition and 14.25 mW for the four register
files. The rest is logic: 2.19 mW per partition and 1.27 mW at the top.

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
the floorplan, cell mix, chain balance and spare placement checks, the
check that the top's sign-off feed points equal its bump table, and the four-state reset
simulation, each with its bad case, and the hand-off SDC reader's bad case
(the shift current's bad case runs on
its own, `make shift-current-bad`, for its 19 minutes). It runs outside CI,
and `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv.

Other targets: `make handoff` (every level's hand-off views in build/handoff,
with plain SDC read back without the sign-off command's helper;
doc/integration.rst, Hand-off views), `make antenna-views`
and `make top-views`, `make chain-definitions`, `make check-flat-timing`,
`make check-clocks`, `make check-shift-ir`, `make check-capture`,
`make check-spares`, `make spare-tables` (each level's spare cells for the
hand-off),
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

| release | make signoff at | release commit | what changed |
|---|---|---|---|
| 1.0 | 204b8a5 | 74bdc36 | the first full design, signed off by the sign-off command at both levels; chain balance missed (runs/, record 15) |
| 1.1 | 59e9536 | 4334e58 | `STATUS` bits 1 to 3 cleared by a ring write, made as an ECO on the routed 1.0 top; hand-off SDCs in plain SDC, read without the sign-off command's helper (runs/, record 16) |
| 1.2 | 5412138 | the commit that tags v1.2 | functional power down by 30% in the partition and 33% at the top, from clock gates on the datapath stages and on every memory clock; ports, pins, outline and chains unchanged; built by the full flow with the 1.1 change in rtl/ (runs/, record 18) |

Between the commit that `make signoff` ran at and the release commit, only
documents and records change, so either builds the release. Release commits
are tagged v1.0, v1.1 and v1.2 where they were made, but the repository as
delivered holds no tags, so the table names the commits.

The release notes are in doc/release.rst.

## Status

The RTL was frozen at commit 220b97b, and later RTL changes need a reason
from a report, a review or a failing test. Two came after the freeze:

* commit b469d34 holds the partition ring node's transfer start off during a
  ring reset, because its transfer register took the reset values against
  the interface specification (runs/, record 13);
* commit 60eb848 builds each clock mux from kit cells that case analysis
  cuts, from the review of the first full pass (doc/design_review.rst, F2):
  synthesis had built the muxes with a consensus term, which three
  workarounds stood in for (runs/, record 15).

Release 1.1 made its change as patches that an ECO applied to a copy. Both
patches now stand in rtl/ and tb/, and the bench and test cases are locked.
Release 1.2 changes the RTL for power, from the record of where the power
went (runs/, record 17), after the design review of its plan
(doc/design_review.rst, Clock gating for functional power).

The design is not signed off, because one target is missed. `make signoff`
at commit 5412138, in a clone whose build folder began empty, built both
levels to GDS, and the sign-off command gave SIGNOFF PASS at the partition
and at the top, with the frozen check against 1.1 and the four power goals.
Every own check and its bad case passed except the chain balance check and
the chain part of the top's floorplan check (runs/, record 18). The release
runs of the sign-off command gave SIGNOFF PASS at the partition (30 checks)
and at the top (31 checks). The release
bars judge only the sign-off command's own checks, and the chain balance is
one of the project's own, so the release verdict does not show the miss.
The figures of both levels are in runs/signoff.csv.

Open items stand in tb/pending with their figures:

* The top's chains are 2.5 times as long as the partitions' chains (1,363
  to 1,364 flops against 538 to 539). The top holds 1.69 times a
  partition's registers, where equal chains need 0.60 to 0.73. Three
  attempts missed, the last with fewer top registers (1.55, but setup at
  the top's placement fell by 243 ps), and the least that the top's
  function needs is 5,244 registers (doc/plan.rst, Sizes). It is not chased
  further.
* The proofs that the top's mutant 14 (16 in the draw of 1.2) and the
  partition's mutant 93 equal the RTL end without an answer (runs/, record
  14), and no test can kill either.

Weaknesses found and not closed:

* The partition's mutant 26 (the column's stream 0 product gate with its
  enable stuck at 1) survives within the sign-off's bars. It shows only in
  `partial_data` with `partial_valid` low after a one-cycle core reset,
  which no bench run checks, and the bench is locked.
* The core clock's skew rose by about 10 ps at SS with the gated branches
  (64.5 ps in func and 76.7 ps in capture, against 100 ps).

The design review and its coverage are in doc/design_review.rst. The tools
and the step that each runs are in tools/README.rst.
