23: power-up with the core reset first, acquisition after a post-cursor
=======================================================================

Two faults of the RTL of release 1.3, both found by tests against the
documents, and one layout of the mended RTL, built by ``make signoff`` at
commit a469875 in a clone whose build folder began empty, with
``SIGNOFF_FLAGS=--record``.

Power-up with the core reset released first
-------------------------------------------

From power-up the ring domain shows its power-up state until its own reset
arrives, two ring edges after ``ring_rst_n`` falls, while a core reset ends
two core edges after ``core_rst_n`` rises. A transfer request that powered
up high, or a node that started a transfer of its power-up registers before
its reset acted, was taken by a sink armed by the core reset, and
``config_valid`` was set with settings that nobody wrote. The nodes then
read ``config_valid`` high and never resent their reset values.

The new bench runs (``+test=power_up`` at both levels) start every register
at random or at all ones, hold both resets from time zero for four cycles
of their own clocks, and read ``LIVE`` and ``LIVE_SPACING`` until two reads
agree. On the RTL of 1.3 (commit 9410bb5), with the core reset released
first:

=========  ======================  ============  =================
start      top: LIVE, hops 1 to 4  LIVE_SPACING  partition alone
=========  ======================  ============  =================
all ones   3f 3f 3f 3f             3             3f
seed 1     25 2b 35 26             2             (passes)
seed 3     26 25 3b 26             3             24
seed 6     21 26 3b 2e             1             (passes)
seed 8     24 26 3e 37             2             33
=========  ======================  ============  =================

Every top run with the core released first failed (195 of seeds 1 to 200),
and the partition alone failed on 104 of 200 seeds; the runs with the ring
reset released first or both together passed. The mend:

- At the top a core reset that overlaps a ring reset is held until
  ``ring_rst_n``, synchronized into the core domain, has risen, so the core
  and the partitions leave reset only after the ring domain has been reset
  (three flops).
- A partition's sink also takes its ``ring_rst_n`` through a synchronizer
  of the core domain, and loads nothing while that copy is low (two flops
  in each partition). With the 5.5 ns budget of the ring bytes that path
  could not meet the one-cycle crossing bound (-4.55 ns at the stitched
  placement), so the partition's ``ring_rst_n`` takes the core reset's
  600 ps on ``ring_clk``.

All 15 top runs and 16 partition runs pass on the mend, and so did seeds
1 to 200 in every order at both levels. The top's runs stand in an extra
bench of its sign-off, because the design's bench already holds the twelve
runs that the sign-off command allows.

Acquisition after a post-cursor
-------------------------------

The four-block pilot count let the link acquire while the data decisions
were still often wrong. Within a block each stream's pilots repeat or
alternate, so tap 0 absorbs the post-cursor at pilot positions 1 to 3 as a
gain and crosstalk error that the pilots do not show, and the data carry
it. Acquisition now also needs every stream's last window of 64 data slots
to hold 8 or fewer data errors outside -14 .. 14 (plan, Sum, slicer and
error); 31 flops at the top.

In the model, 32 channels at each of the spacings 32, 64 and 128, 40 dB,
post-cursor 0.05, phase noise 0.002 rad per symbol, ``MU_SHIFT`` 6, worst
stream over the 20 blocks after acquisition:

===============================  ==============  ==============  ==============  ==============
figure                           line of sight,  line of sight,  near diagonal,  near diagonal,
                                 pilot count     with windows    pilot count     with windows
===============================  ==============  ==============  ==============  ==============
acquisition block                88-114          116-203         20-41           79-140
worst stream, wrong data axes    48%             7.3%            45%             2.7%
channels above 12.5% (of 96)     54              0               89              0
===============================  ==============  ==============  ==============  ==============

A study rule that counted only the pilot at position 0 was dropped: that
pilot is the all-plus vector of every stream, so it cannot see the
crosstalk part, and 1 to 4 of 32 channels per spacing stayed above 12.5%.
The model's selftest runs eight of these links and fails where a stream is
wrong on more than 16 of 128 data axes over the 20 blocks; with the pilot
count alone five of the eight failed (up to 494 of 1,280 axes), and with
the windows the worst is 3.9 of 128. The selftest now runs in CI. Counted
over any 128 consecutive axes instead of the 20 blocks, bursts reach 40
wrong axes with the windows, as 33 did with the pilot count on a channel
without post-cursor.

The workload acquires at block 46 in place of 25 (SER 7.3e-4 from block
66), and the LMS tracking window of the power figures starts at 9,793.7 ns
in place of 8,281.7 ns. Four cases were lengthened so that they still
acquire where their checks need it (tests/cases/README.rst). The bench
passes all its runs with no mismatch, and the RTL before the change
mismatches 8,890 beats of the new workload.

Layout and sign-off
-------------------

The flow and its settings are those of 1.3. A trial ``make signoff`` of the
reset mend alone failed the partition's crossing check, since a crossing
row that names ``ring_rst_n`` reaches the ring domain's own flops and
capture mode; the row now names only the synchronizer's first stage in
func. The build of a469875::

    SIGNOFF PASS meq_antenna: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS meq_top: 30 passed; not applicable: antenna, rebuilt, faults, record

===============================  ================  ================  ================  ================
figure                           partition 1.3     partition now     top 1.3           top now
===============================  ================  ================  ================  ================
power, tracking window           15.25 mW          15.42 mW          88.37 mW          89.05 mW
logic power, tracking window     9.27 mW           9.43 mW           7.18 mW           7.19 mW
goals (power, logic)             15.58, 9.66 mW    15.58, 9.66 mW    90.82, 8.05 mW    90.82, 8.05 mW
IR, VDD / VSS (window)           0.22% / 0.22%     0.20% / 0.24%     0.93% / 0.96%     0.94% / 0.96%
setup at SS, func                +29.2 ps          +24.0 ps          +34.2 ps          +19.4 ps
setup at SS, capture             +28.0 ps          +22.7 ps          +30.9 ps          +12.4 ps
setup at SS, shift               +2,135 ps         +2,124 ps         +121.5 ps         +114.1 ps
hold at FF, least mode           +9.1 ps           +5.4 ps           +10.0 ps          +10.5 ps
routed cells (spares apart)      26,868            26,937            25,986            25,210
registers                        3,230             3,232             5,453             5,487
===============================  ================  ================  ================  ================

The window differs between the columns (it starts at the first block after
acquisition). The top's least setup, +12.4 ps in capture at SS, is on
``fec_ready`` to the output buffer's ``occupancy[5]``, whose data pin
carries two hold buffers of 65 ps; the change does not touch that path. It
is below the +15 ps that release 1.3 held, and still met.

Own checks on the same layouts; all pass but the chain balance and the
chain part of the top's floorplan check, the listed miss:

- Flat timing across the hierarchy: least setup +28.4 ps (func and
  capture, SS), +125.0 ps in shift; least hold +1.9 ps (func, FF, on
  ``fec_ready`` to the write enable of the output buffer's memory 2) and
  +6.7 ps at SS.
- Clock figures: core skew 80.3 ps (func) and 83.1 ps (capture) at SS,
  62.1 ps at FF, against 100 ps (1.3: 67.5 and 44.8); phase skews 37.8 to
  56.1 ps at SS and 25.7 to 34.3 ps at FF; phase offsets 984.1 to
  1,032.9 ps at SS and 996.8 to 1,011.4 ps at FF.
- Cell mix, spares apart: SLVT 16.3% of 132,958 cells, hold buffers 1.9% of
  the cell area.
- Spares: 24 and 31 groups, worst distance 13.0 and 13.3 um, none gone,
  new, moved or of another cell.
- Chains: 24 of 538 to 539 flops and 4 of 1,371 to 1,372 (60.8% apart),
  the listed miss.
- Shift checks, random words in the memories, no net unknown:

  ==========================  ==================  ==================  ==================
  figure                      1.2 (record 19)     1.3 (record 22)     now
  ==========================  ==================  ==================  ==================
  peak, 10 ps bin             151.13 mA           150.22 mA           164.57 mA, 2.80 ns
  peak over 100 ps            99.00 mA            97.84 mA            100.15 mA
  mean                        28.87 mA            28.64 mA            28.86 mA
  shift IR, partition         0.147% / 0.155%     0.155% / 0.154%     0.149% / 0.151%
  shift IR, top               0.363% / 0.346%     0.353% / 0.344%     0.356% / 0.347%
  shift IR, stacked           0.501%              0.508%              0.506%
  ==========================  ==================  ==================  ==================

  The 10 ps peak is 8.9% above 1.2's, outside the 5% that release 1.3
  held, at the falling phase-0 edge as in record 21. A trial build of the
  reset mend alone gave 155.70 mA. It is listed in tb/pending; no tree
  trial was run on this layout.

CI (``.ci/run`` in a clean clone, empty HOME) passed 11 of 11 at a469875.

Mutants
-------

The changed sink gave the partition's draw two new survivors in this
build's mutant check, 11 (``armed`` inverted in the branch that holds it)
and 90 (``armed`` stuck at 1 in the load term), beside the old 94. Both
load again on a request that is still seen high. In func, with
``ring_rst_n`` synchronous to a ring clock of two core cycles or more,
neither changes a port: a formal comparison of the ring node with each
mutant, on a scratch copy outside the repository, proved them equal under
those assumptions, and a mutant that never loads failed it at step 109.
With ``test_mode`` high the transfer is exact to the cycle, and a new run
of the partition bench (``+test=capture``) cuts a transfer with a
two-cycle core reset just after its acknowledge and then writes
``FREEZE``. The RTL shows ``FREEZE`` from the eighth read delay, both
mutants two delays earlier. With it ``signoff run --only mutants`` at the
partition caught 11 and 90 and left 94. The run stands in the partition's
extra bench, which does not count at a release, so there 11 and 90 still
survive within the bars.

Not checked
-----------

- The release runs (``--release``) and the hand-off were not run; this
  build is not a release.
- Why the tree's leaves again give a higher 10 ps peak on this placement
  was not traced.
- The flat hold slack at FF fell from +9.5 to +1.9 ps on the
  ``fec_ready`` paths; it was not traced beyond the report.
