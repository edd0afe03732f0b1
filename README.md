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

Figures are from the runs named in the last column (records in runs/). The
layout figures of both levels are from `make signoff` at commit e658cdf
(record 13): the sign-off command's whole runs and the project's own checks on
the same layouts.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | partition: setup +22.4 ps at SS; top: +29.7 ps at SS; SIGNOFF PASS at both levels | 13 |
| throughput | one symbol per stream every two cycles | `FIGURE symbol_cycles 2.000` | bench workload |
| LMS update delay | at most 14 cycles, accumulate in one | 11 cycles, asserted in the RTL in every bench run | bench, all runs |
| acquisition on a 4x4 LoS channel | (specification) | acquires at block 25, SER 7.6e-4 from block 45 (40 dB, post-cursor 0.05) | model, workload case |
| setup and hold, three modes, SS with OCV, hold at FF | slack >= 0 | partition: hold +6.2 ps; top: hold +5.8 ps; flat across the hierarchy (own script): met in every mode at SS and FF, least setup +19.4 ps, least hold +9.4 ps | 13 |
| port budgets | 400 ps in, 450 ps out, ring 4.5 ns | in the SDC; both levels' sign-off passes them | 13 |
| static IR drop | 3% per rail at 1.25 x peak (1.6% top, 0.8% partition, at the measured power) | partition: functional 0.35% (18.5 mW), shift 0.17% of 1.0% at 1.25 x; top: functional 1.36% on VDD and 1.43% on VSS at 113.8 mW, with each 128x64 at 8.03 mW as the sign-off counts it (signoff/pending); shift 0.37% of 2.0% at 1.25 x, and at most 0.54% of 3% with a partition's own drop added to the drop at its pins; 16 um bump pads assumed (doc/integration.rst); maps of both workloads at both levels in doc/images (`make ir-pictures`) | 13 |
| skew and phase offsets | 100 ps; 1 ns +- 100 ps | flat on the routed top (own script): core 49.7 ps at SS, phase 0 29.6 ps, phases 1-4 23.2 ps, offsets 992-1,009 ps | 13 |
| hold buffers | under 8% of cell area | partition 2.4%; top 6.4%; whole design 3.2% | 13 |
| SLVT cells | at most 32% | partition 20.5%; top 9.3%; whole design 18.3% | 13 |
| scan chains | 28, lengths within 10% | 24 of 538-539 and 4 of 1,359 flops (60% apart): missed | 13 |
| partition utilization | 52% | 52.3% placed, 54.4% routed with the tree and hold buffers | 13 |
| channels between instances | at most 12 um | 6.912 um | 09 |
| size | about 124,000 cells, 12 SRAMs | 137,245: partition 27,514 routed cells x 4, top 27,189 routed; 12 SRAMs | 13 |

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design
and bench checks with mutants and coverage at both levels, the flow through
global placement of the partition, the equivalence of that netlist with the
RTL, the sign-off command's early checks at both levels, the floorplan check
and the own scan and reset checks with their bad cases. `.ci/run` installs
what it needs and calls it.

`make signoff` builds both levels from the sources to GDS and views, runs the
sign-off command whole at each level and then the project's own checks on
the routed design: the chain definitions and the scan shift simulation on
the routed netlists, flat timing across the hierarchy, the clock figures at
the flops, the shift IR drop, the floorplan, cell mix and chain balance
checks, the check that the top's sign-off feed points equal its bump table,
and the four-state reset simulation, each with its bad case. It runs
outside CI, and `SIGNOFF_FLAGS=--record` writes the figures to
runs/signoff.csv.

Other targets: `make antenna-views` and `make top-views` (layout and hand-off
views of one level), `make chain-definitions`, `make check-flat-timing`,
`make check-clocks`, `make check-shift-ir`, `make ir-pictures`, `make pictures`.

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
report, a review or a failing test. The partition's outline follows from its
placed scan netlist with a growth allowance of 1% (doc/plan.rst, Floorplan).
One change came after the freeze: commit b469d34 holds the partition ring
node's transfer start off during a ring reset, because its transfer register
took the reset values against the interface specification (Transfers into
the core). An assertion in the handshake source failed on it in every bench
run (runs/, record 13).

The design is not signed off, because one target is missed. `make signoff`
at commit e658cdf, in a clone whose build folder began empty, rebuilt both
levels to GDS, and the sign-off command gave SIGNOFF PASS at the partition
and at the top. Every own check and its bad case passed except the chain
balance check and the chain part of the top's floorplan check (runs/, record
13). The figures of both levels are in runs/signoff.csv.

The top's IR drop rests on two stated assumptions: a 16 um pad over each bump
(doc/integration.rst, Supply), and the sign-off's count of each memory's power,
which adds the limits' figure to the memory model's Liberty power
(signoff/pending).

Open items stand in signoff/pending with their figures:

* The four top chains are 2.5 times as long as the partitions' chains. The
  top holds 1.67 times a partition's registers, where equal chains need
  0.60 to 0.73, and no legal `TAPS` closes the gap (doc/plan.rst, Sizes).
* The limits' memory power for IR is added to the Liberty power, so the
  sign-off takes 8.03 mW for each 128x64 where the requirements give 2.5 mW.

The design review and its coverage are in doc/design_review.rst.
