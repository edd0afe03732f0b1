# Devonport-MEQ

Devonport-MEQ is the 4x4 line-of-sight MIMO equalizer and carrier recovery of
an E-band backhaul modem, in ASAP7 at 1.0 GHz. It takes four timing-recovered
receive streams of 1024-QAM at 500 MBd, removes each antenna's phase noise
from Walsh-Hadamard pilot blocks by a Wiener interpolation, equalizes the
four streams with symbol-spaced taps trained by LMS, and drains the soft
symbols to the LDPC decoder. One hardened partition, `meq_antenna`, is
placed four times under the top level `meq_top`, in a 480 x 96 um strip
between the front end and the decoder.

![Routed partition](doc/images/meq_antenna_routed.png)

The design is not signed off. See "Status" below.

## Targets and results

Figures are from the runs named in the last column (records in runs/). Clocks
are ideal until the trees are built, so placed slack is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | placed WNS 0 ps at both levels (worst +22 ps partition, +61 ps top), ideal clocks | 03, 04 |
| throughput | one symbol per stream every two cycles | `FIGURE symbol_cycles 2.000` | bench workload |
| LMS update delay | at most 14 cycles, accumulate in one | 11 cycles, asserted in the RTL in every bench run | bench, all runs |
| acquisition on a 4x4 LoS channel | (specification) | acquires at block 25, SER 7.6e-4 from block 45 (40 dB, post-cursor 0.05) | model, workload case |
| setup and hold, three modes, SS with OCV, hold at FF | slack >= 0 | partition sign-off run: setup +17 ps (SS), hold -1.6 ps in shift at FF (missed); top not routed | 07 |
| port budgets | 400 ps in, 450 ps out, ring 4.5 ns | in the SDC; sign-off early checks pass at both levels | CI |
| static IR drop | 3% per rail at 1.25 x peak (1.6% top, 0.8% partition) | partition 0.58% on the workload (18.8 mW); top not measured | 07 |
| skew and phase offsets | 100 ps; 1 ns +- 100 ps | partition core skew 22 ps; top and phase offsets not measured | 07 |
| hold buffers | under 8% of cell area | partition 1.5%; top 14% at global route (missed, not converged) | 06, 07 |
| SLVT cells | at most 32% | 12.2% partition, 6.8% top, 11% overall (placed) | 03, 04 |
| scan chains | 28, lengths within 10% | 28 chains: 24 of 538-539, 4 of 1,359 (60% apart): missed | 03, 04 |
| partition utilization | 52% | 52.3% placed | 03 |
| channels between instances | at most 12 um | 12.0 um | 03 |
| size | about 124,000 cells, 12 SRAMs | 128,500 placed cells (4 x 25,812 + 25,235), 12 SRAMs | 03, 04 |


## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design
and bench checks with mutants and coverage at both levels, the flow through global
placement of the partition, the equivalence of that netlist with the RTL,
the sign-off command's early checks at both levels and the floorplan
check. `.ci/run` installs what it needs and calls it.

Other targets: `make antenna-place` and `make top-place` (the flow to
detailed placement), `make pictures`, `make check-floorplan`.

Tools that the project needs:

* the installed sign-off command `signoff`, configured in signoff/ for each
  level (only SIGNOFF PASS is signed off);
* the synthesis, layout, simulation and equivalence tools named in
  tools/README.rst, which also says which tool runs each step;
* OpenROAD (pictures), Verilator, Python 3 with NumPy, GNU make.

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

The RTL, the reference model, the testbench and the flow to detailed
placement are complete at full size, and CI passes (`make ci`, about 11
minutes). Nothing is signed off. Every open item stands in signoff/pending with its
figure. The main ones:

* The four top chains are 2.5 times as long as the partitions' chains. The
  top holds 1.68 times a partition's registers, where equal chains need
  0.60 to 0.74, and no legal `TAPS` closes the gap (doc/plan.rst, Sizes).
* The partition is routed and its whole sign-off run passes every check
  but one: hold misses by 1.6 ps in shift mode at FF on a ring input
  (runs/, record 07).
* The top's clock tree and routing do not converge yet: global routing
  leaves 788 overflows, -223 ps of setup and 14% hold buffers. Its 25,000
  cells need more room than the 58 um centre column gives (doc/plan.rst,
  Sizes), so they spill into the corridor and the channels.

The design review and its coverage are in doc/design_review.rst.

