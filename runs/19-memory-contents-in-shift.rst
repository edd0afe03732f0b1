19: memory contents in the shift current and shift IR checks
============================================================

The shift current run (``make shift-current``) shifts random data through
all 28 chains of the routed netlists and turns every toggle into charge.
Its memory models began each run with unknown arrays. A row held unknown
bits until the shift wrote it, and the register files write half a word at
a time, so reads returned unknown words, and the logic behind the read
data went unknown with them. An unknown net draws no charge, and the
analysis only noted how many there were. The shift IR check (``make
check-shift-ir``) counted the same nets another way: every memory output
was set to toggle in half of the shift cycles, as if a new random word were
read in every cycle, and the logic behind it followed by propagation.

Every run below is on the release 1.2 layouts, whose stage stamps stayed
unchanged throughout. The runs before the change are at commit e18a7be and
those after it at a0e0a2a.

Unknown nets
------------

The analysis now sorts the unknown nets into memory read data, the logic
that the read data reaches up to the next flop, and other nets, and fails on
any of them. On the dump taken before the change it fails::

    FAIL  3449 nets unknown (x) at some time in the dump: read data 352, read cone 3097, other 0 (of 512 read data nets and 4140 behind them), listed in .../unknown.txt

=========  =========  ============
instance   read data  logic behind
=========  =========  ============
top        256        96
u_ant0     32         1,008
u_ant1     0          0
u_ant2     32         1,006
u_ant3     32         987
=========  =========  ============

Every unknown net was memory read data or logic behind it: the read data
of all four register files and of one SRAM in three of the partitions.

The fix
-------

- The scan shift setup writes a task that fills the array of every memory
  model instance with random words, at the top and under each partition,
  as the capture test does. The testbench calls it at the start and again
  once every chain is full, since a write from a flop that the pattern has
  not yet reached stores unknown bits. The models in tb/macros are
  unchanged, and the chain pattern is the same as before.
- The analysis fails on any unknown net and lists them in
  ``unknown.txt``. It also reports how often the read data toggles.
- The shift IR check sets each memory's read data to half its chance of a
  read, with duty 0.5. The chance is the product of the propagated duties
  of the model's enables (``ce_in`` high and ``we_in`` low, or ``ren_in``
  high). It gives 0.082 to 0.105 toggles a cycle for the SRAMs and 0.325 for
  the register files, where 0.5 was set before.

After the change no net is unknown::

    PASS  0 nets unknown (x) at some time in the dump: read data 0, read cone 0, other 0 (of 512 read data nets and 4140 behind them)
    NOTE  peak 151.13 mA at 2820 to 2830 ps, mean 28.87 mA, worst single period 152.14 mA, at 0.70 V
    NOTE  memory read data toggles 0.248 times a net and shift period

Results
-------

Shift supply current, eight shift periods at TT (0.7 V), 10 ps bins:

===================================  ==================  ==================
figure                               before              after
===================================  ==================  ==================
unknown nets                         3,449               0
peak, 10 ps bin                      151.16 mA, 2.82 ns  151.13 mA, 2.82 ns
peak over 100 ps                     99.00 mA            99.00 mA
mean                                 28.63 mA            28.87 mA
charge a period                      126.02 pC           127.19 pC
charge share, phases 0 to 4 (%)      21.3, 19.5, 19.7,   21.1, 19.7, 19.5,
                                     19.3, 20.2          19.5, 20.1
own peak, phases 1 to 4 (mA)         95.17, 97.66,       95.16, 97.69,
                                     97.01, 99.74        97.03, 99.73
worst single period                  152.14 mA           152.14 mA
===================================  ==================  ==================

The read data and the logic behind it are 4,652 of the 151,759 nets, so
the mean rises by 0.8% and the peaks do not move. The 10 ps peak is still
the top's falling clock edge. A second run at a0e0a2a, ahead of the bad
case, gave the same figures. Simulation and analysis took 556 s before the
change and 587 s and 573 s after it.

Shift IR drop at 1.25 times the shift power:

===================================  ==================  ==================
figure                               before              after
===================================  ==================  ==================
partition shift power                10.47 mW            10.39 mW
partition drop, VDD and VSS          0.156%, 0.159%      0.147%, 0.155%
top shift power                      48.90 mW            48.57 mW
top drop, VDD and VSS                0.364%, 0.348%      0.363%, 0.346%
top pins and partition, worst        0.513% (VDD,        0.501% (VDD,
                                     ``u_ant2``)         ``u_ant2``)
===================================  ==================  ==================

The limits are 1.0% for the partition, 2.0% for the top and 3% for the sum.

Bad cases
---------

``make check-shift-ir-bad`` still fails on its case, before and after::

    FAIL  meq_antenna VDD drop 394.55 mV (56.365% of 0.70 V) at 1.25 x shift power against 7.00 mV (1.00%), worst at _33161_ (24.0, 4.6 um), fed at 1 point of its M6 pins
    FAIL  meq_antenna VSS drop 394.88 mV (56.411% of 0.70 V) at 1.25 x shift power against 7.00 mV (1.00%), worst at _33191_ (24.6, 2.2 um), fed at 1 point of its M6 pins
    0 passed, 2 failed
    the check fails on tests/cases/ir_one_pin as expected

Before the change it read 397.25 and 397.57 mV.

``make shift-current-bad`` moves all five shift clocks onto phase 0's
rising edge. After the change it fails on the phase checks and its peak
lies above the staggered one, with no net unknown::

    PASS  0 nets unknown (x) at some time in the dump: read data 0, read cone 0, other 0 (of 512 read data nets and 4140 behind them)
    FAIL  phase 1 current peaks 10 ps after phase 0's, 1000 +/- 250 ps expected
    FAIL  phase 2 current peaks 20 ps after phase 0's, 2000 +/- 250 ps expected
    FAIL  phase 3 current peaks 20 ps after phase 0's, 3000 +/- 250 ps expected
    FAIL  phase 4 current peaks 10 ps after phase 0's, 4000 +/- 250 ps expected
    PASS  peak 525.40 mA lies above the reference peak of 151.13 mA (build/shift_current/summary.txt)
    NOTE  peak 525.40 mA at 380 to 390 ps, mean 28.91 mA, worst single period 533.87 mA, at 0.70 V
    5 passed, 4 failed
    the check fails on tests/cases/shift_one_edge as expected

The target took 21.6 minutes, the staggered run included. The bad case was
not run before the change on these layouts (579.0 mA on the layouts before
record 15).

What was not run or stays open
------------------------------

- The chance of a read in the IR check treats the enables as independent.
  For the SRAMs it gives 0.16 to 0.21, where the symbol buffer's logic
  reads a bank in exactly one cycle in eight. For the register files it
  gives 0.65, where the simulation read in about 80% of cycles (0.40 to
  0.42 toggles a net and cycle over the eleven dumped periods). The
  testbench holds ``fec_ready`` low, and the timer takes held inputs at
  duty 0.5. The top's cell power reads 6.21 mW either way.
- The memories' words are random in every bit, where the functional data
  leaves 11 bits of each SRAM word at zero.
- The capture test was not run again. Its setup, which now takes the memory
  lookup from the shared procedures, wrote the same files as before.
- The plain scan shift checks (``check-scan-shift``, ``-top``,
  ``-routed``, ``-routed-top`` and ``-routed-bad``) ran with the fill and
  gave the same verdicts.
- The shift IR maps in doc/images were not drawn again.
