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

Either reset may be released first at power-up: a core reset that overlaps a
ring reset ends only after the ring reset has ended, and a partition's core
loads no settings while it sees its ring reset low (doc/interface.rst,
Resets). The link acquires when four consecutive pilot blocks hold 8 or
fewer pilot errors (outside -15 to 15) together and no stream counted more
than 8 data errors (outside -14 to 14) in the last window of 64 data slots
(doc/plan.rst, Sum, slicer and error). Both levels carry spare cell groups
in their base layers, and a stage makes a change in metal only from an RTL
patch in eco/ (doc/plan.rst, Spare cells). The 28 scan chains shift on five
staggered phases: the top's own flops on phase 0 and each partition's on a
phase of its own. Ports, pins, pin order and outline are those of release
1.1.

The sign-off command gives SIGNOFF PASS at the partition and at the top of
this build, and every own check passes but one: the scan chain balance
target is missed, so the design is not signed off (see Status below).

## Targets and results

The figures are from `make signoff` at commit 72d7f5c in a clone whose build
folder began empty (runs/, record 24): the sign-off command's whole runs at
the partition and at the top, and the project's own checks on the same
layouts. The partition's layout is that of record 23 (the same final DEF).
Later commits change only documents, records and pictures. A figure that
release 1.3 held is given beside the figure now (runs/, record 22).
Clock figures are given at SS and FF. Functional power is taken in the LMS
tracking window of the workload run, from `tracking_from_ns` (9,793.7 ns,
the first block after acquisition) to `sustained_to_ns` (28,349.5 ns); the
figures of 1.2 in its own window (from 8,281.7 ns) are from record 20.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | partition: setup +22.7 ps at SS (capture); top: +44.1 ps at SS (capture); SIGNOFF PASS at both levels | 24 |
| functional power, LMS tracking window | (release 1.3 goals: at most 2% above 1.2 in the window, and the logic at most 4% above) | partition 15.42 mW, logic 9.43 mW (1.2 in its window: 15.28 and 9.29; goals 15.58 and 9.66); top with its partitions 89.10 mW, own logic 7.25 mW (1.2: 89.04 and 7.75; goals 90.82 and 8.05) | 24, 20 |
| functional power, whole workload run (1.1 to 1.2) | (release 1.2 goals) | 1.2: partition 12.75 mW, logic 7.41 mW (1.1: 18.27 and 9.61); top 75.27 mW, own logic 6.39 mW (1.1: 112.87 and 7.66); by class in the power table below | 18 |
| throughput | one symbol per stream every two cycles | `FIGURE symbol_cycles 2.000` | bench workload |
| LMS update delay | at most 14 cycles, accumulate in one | 11 cycles, asserted in the RTL in every bench run | bench, all runs |
| acquisition on a 4x4 LoS channel | (specification) | acquires at block 46, SER 7.3e-4 from block 66 (40 dB, post-cursor 0.05) | model, workload case |
| STATUS clear | a read 12 ring cycles after the write shows the bits cleared | first read showing the clear at most 6 ring cycles after the write (`FIGURE status_clear_ring_cycles`) | bench, 4 runs |
| setup and hold, three modes, SS with OCV, hold at FF | slack >= 0; setup at SS at least +15 ps at each level in every mode and across the hierarchy (own checks) | partition: setup +24.0 (func), +22.7 (capture), +2,124 (shift) ps at SS (1.3: +29.2, +28.0, +2,135), hold +5.4 ps (FF); top: setup +44.2, +44.1, +104.9 ps at SS (1.3: +34.2, +30.9, +121.5), hold +9.2 ps (FF); flat across the hierarchy (own script): least setup +28.4 ps (func and capture, SS), least hold +4.8 ps (FF) | 24 |
| port budgets | 400 ps in, 450 ps out, ring 4.5 ns | in the SDC; both levels' sign-off passes them | 24 |
| static IR drop | 3% per rail at 1.25 x peak (1.6% top, 0.8% partition, at the measured power) | functional, in the tracking window: partition 0.20% VDD and 0.24% VSS (15.42 mW); top 0.94% VDD and 0.96% VSS at 89.1 mW, with each memory's Liberty power plus the limits' memory power (doc/integration.rst, Supply); shift, with random words in the memories: partition 0.15% of 1.0% at 1.25 x; top 0.36% VDD and 0.35% VSS of 2.0% at 1.25 x, and at most 0.51% of 3% with a partition's own drop added to the drop at its pins (1.2 re-measured the same way: 0.36%, 0.35% and 0.50%, record 19); 16 um bump pads assumed; maps of both workloads at both levels in doc/images | 24 |
| skew and phase offsets | 100 ps; 1 ns +- 100 ps | flat on the routed top (own script, early and late arrival at every flop): core 67.7 ps (functional) and 67.8 ps (capture) at SS and 45.4 ps at FF; phases 37.8-60.2 ps at SS and 25.8-37.5 ps at FF; offsets 984.2-1,026.3 ps at SS and 997.1-1,007.4 ps at FF | 24 |
| hold buffers | under 8% of cell area | partition 1.3%; top 3.5%; whole design 1.8% (spares counted apart) | 24 |
| SLVT cells | at most 32% | partition 17.1%; top 12.8%; whole design 16.3% (spares counted apart) | 24 |
| scan chains | 28, lengths within 10% | 24 of 538-539 flops and 4 of 1,371-1,372 (60.8% apart): missed; the spare flops stay off the chains | 24 |
| shift supply current | (for the modem's supply budget) within 5% of release 1.2 re-measured the same way (151.13, 99.00 and 28.87 mA), so at most 158.69 mA in a 10 ps bin, 103.95 mA over 100 ps and 30.31 mA mean (own check) | peak 144.9 mA in a 10 ps bin at the top's falling shift clock edge (2.80 ns after phase 0 rises), 99.9 mA over 100 ps, mean 28.7 mA at TT (0.7 V), with random words in the memories and no unknown net: 4.1% below, 0.9% above and 0.6% below 1.2's (1.3: 150.2, 97.8 and 28.6 mA); routed netlists, own simulation, `make shift-current` | 24, 22, 19 |
| ports, pins, outline | equal to 1.1 | ports, pins, pin order and outline equal to the 1.1 layouts at both levels (sign-off's frozen check) | 24 |
| partition utilization | 52% | 52.3% at the floorplan check (stitched placement, before the spares); outline 98.496 x 81.0 um (7,978 um2, goal at most 7,979) | 24 |
| channels between instances | at most 12 um | 6.912 um | 09 |
| spare cells | groups within 15 um of every standard cell of the logic areas, about 1% of each level | partition 24 groups, 312 cells (1.2%), worst distance 13.0 um; top 31 groups, 443 cells (1.8%), worst distance 13.2 um; none moved, resized or removed after detailed placement (own placement check) | 24 |
| size | about 124,000 cells, 12 SRAMs | 132,670: partition 26,937 routed cells x 4, top 24,922 routed, with 1,691 spare cells apart; 12 SRAMs | 24 |

Functional power of release 1.2 by class, on the sign-off's power check
over the whole workload run (28.7 us, mode func, TT), in mW. The classes in
the tracking window are in runs/, record 20.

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
and bench checks with mutants and coverage at both levels, the reference
model's selftest (its arithmetic and rules, and the data decisions after
acquisition on channels with a post-cursor), the flow through
global placement of the partition, the equivalence of that netlist with the
RTL, the sign-off command's early checks at both levels, the floorplan check
and the own scan and reset checks with their bad cases, and the bench kill
check: the design's bench is built on each one-line RTL fault in
tests/cases/bench_kills and must fail the run named there with the lines
listed there. `.ci/run` installs what it needs and calls it.

`make signoff` builds both levels from the sources to GDS and views, with
any metal-only change in eco/, runs the sign-off command whole at each level
and then the project's own checks on the routed design: the chain
definitions, the scan shift and capture simulations on the routed netlists,
flat timing across the hierarchy (setup at SS against +15 ps), the clock
figures at the flops, the shift IR drop, the shift supply current against 5%
over release 1.2's figures, the setup margin of each level against +15 ps
(read from its sign-off run's slack figures), the floorplan, cell mix, chain
balance and spare placement checks, the check that the top's sign-off feed
points equal its bump table, and the four-state reset simulation, each with
its bad case, the hand-off SDC reader's bad case and the bench kill check (the shift current's
bad case runs on its own, `make shift-current-bad`, for its 20 minutes). It
runs outside CI, and `SIGNOFF_FLAGS=--record` writes the figures to
runs/signoff.csv.

Other targets: `make handoff` (every level's hand-off views in
build/handoff, with plain SDC read back without the sign-off command's
helper; doc/integration.rst, Hand-off views), `make antenna-views` and
`make top-views`, `make chain-definitions`, `make check-flat-timing`,
`make check-clocks`, `make check-shift-ir`, `make check-capture`,
`make check-spares`, `make check-setup-margin` (after the sign-off runs),
`make spare-tables` (each level's spare cells for the hand-off), `make eco`
(each patch in eco/ made in metal only on the routed partition;
eco/README.rst), `make shift-current`, `make check-mutant-proofs` (the
proofs of the two surviving mutants, which end without an answer),
`make ir-pictures`, `make pictures`.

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
| 1.2 | 5412138 | 7635a43 | functional power down by 30% in the partition and 33% at the top, from clock gates on the datapath stages and on every memory clock; ports, pins, outline and chains unchanged; built by the full flow with the 1.1 change in rtl/ (runs/, record 18) |
| 1.3 | 68cef85 and a957478 | a957478 | spare cell groups in both levels and a metal-only change stage from them; power and IR in the LMS tracking window; shift checks with random words in the memories; a partition testbench of `partial_data`; the top's clock leaves aimed at a slower edge for the shift current (runs/, records 19 to 22) |

Between the commit that `make signoff` ran at and the release commit, only
documents, records and the layout pictures change, so either builds the
release; for 1.3 `make signoff` ran at both and gave the same layouts and
figures (runs/, record 22). Release commits are tagged v1.0 to v1.3 where they were made, but
a repository may be delivered without its tags, so the table names the
commits.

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
patches now stand in rtl/ and tb/. Release 1.2 changes the RTL for power,
after the design review of its plan (doc/design_review.rst, Clock gating for
functional power). Release 1.3 leaves the RTL as it is. It adds the spare
groups to the layouts after the review of their plan (doc/design_review.rst,
Spare cells), and a partition testbench that checks `partial_data` in every
cycle, which now kills the partition's mutant 26.

Two RTL changes came after release 1.3, each with a bench or model test
that failed before it (runs/, record 23):

* commit aed10e1 holds a core reset that overlaps a ring reset until the
  ring reset has risen, and keeps a partition's core from loading while its
  ring reset is seen low, because from power-up with the core reset
  released first the core took the ring side's power-up state for a
  transfer (bench runs `+test=power_up` at both levels);
* commit 56a8287 adds per-stream data windows to the acquisition rule,
  because on a channel with a post-cursor the pilot count let the link
  acquire while data decisions were still often wrong (the model's
  selftest).

The design is not signed off, because one target is missed. `make signoff`
at commit 72d7f5c, in a clone whose build folder began empty, built both
levels to GDS, and the sign-off command gave SIGNOFF PASS at the partition
(29 checks) and at the top (30 checks), with the lock check, the frozen
check against 1.1 and the four power goals. Every own check and its bad case
passed, among them the setup margin of +15 ps at both levels and across the
hierarchy and the shift supply current within 5% of 1.2's, except the chain
balance check and the chain part of the top's floorplan check (runs/, record
24). The release runs of the sign-off command were not run on this build,
which is not a release; on the 1.3 build they gave SIGNOFF PASS at both
levels (record 22). The release bars judge only the sign-off command's own
checks, and the chain balance is one of the project's own, so a release
verdict does not show the miss. The figures of both levels are in
runs/signoff.csv.

Open items stand in tb/pending with their figures:

* The top's chains are 2.5 times as long as the partitions' chains (1,371
  to 1,372 flops against 538 to 539). The top holds 1.70 times a
  partition's registers, where equal chains need 0.60 to 0.73. Three
  attempts missed, the last with fewer top registers (1.55, but setup at
  the top's placement fell by 243 ps), and the least that the top's
  function needs is 5,244 registers (doc/plan.rst, Sizes). It is not chased
  further.
* The proofs that the top's mutant 14 (16 in the draws of 1.2, 1.3 and
  now) and the partition's mutant 93 (94 in the draw now) equal the RTL end
  without an answer (runs/, record 14), and no test can kill either.

Weaknesses found and not closed:

* The top's power-up runs stand in an extra bench of the top's sign-off,
  because the design's bench holds the twelve runs that the sign-off
  command allows. An extra bench does not count at a release and is not
  run on the netlists.
* The flat hold slack at FF is +4.8 ps on `fec_ready` to the read enable
  of output buffer memory 2 (1.3: +9.5 ps); it is met, and the top alone
  reads +9.2 ps there.
* The shift supply current's 10 ps peak rests on how the tree builder
  groups the top's clock leaves, which fall within about 30 ps of each
  other on phase 0's falling edge. With leaf aims of 0.9 and 1.0 it came
  out at 150.2, 164.6 and 144.9 mA on three layouts (runs/, records 22 to
  24), so a later placement can move it again; the own check fails a
  layout above 158.69 mA.
* The model's post-cursor check counts wrong data axes per stream over the
  20 blocks after acquisition. Over any 128 consecutive axes, bursts reach
  40 wrong with the data windows, as 33 did with the pilot count alone on a
  channel without post-cursor.
* The partition testbench is an extra bench of the partition's sign-off,
  which the sign-off does not count at a release. At `--release` the
  partition's mutant 26 (the column's stream 0 product gate with its enable
  stuck at 1) therefore still survives, within the bars, since the top's
  bench reads `partial_data` only with `partial_valid`, and so would its
  mutants 11 and 90 of the handshake sink, which only the partition
  bench's capture run catches (runs/, record 23).
* The metal-only stage maps a changed cone without regard to timing. A
  trial change fed from the ring inputs missed setup in capture mode at SS
  by 129 ps (runs/, record 21), and the stage neither checks that a spare
  flop's leaf is free of clock gates nor adds hold buffers.
* The spare groups changed the tree builder's leaves at the top (370
  against 226 before them) by a choice of its own that was not traced; the
  flow sets the top's leaf slew aim instead, now 1.0 (runs/, records 22 and
  24). The corridor's mouth under the centre column stays at capacity in
  global route: with a 5% track reserve it overflowed by one track at two
  tree settings, and the top now routes with no reserve.
* The shift IR check takes a memory's chance of a read from its enables'
  propagated duties as if they were independent, an estimate that is
  neither exact nor a bound (runs/, record 19).

The design review and its coverage are in doc/design_review.rst. The tools
and the step that each runs are in tools/README.rst.
