25: bench tests for two one-line RTL faults
===========================================

Two one-line faults of the RTL passed every step of ``make ci`` at commit
b5d5ded, and both show at the ports of ``meq_top``:

* in the acquisition unit, the condition ``history_count != HISTORY``
  inverted, so the verdict no longer waits for three earlier blocks;
* in the input qualifier, the reset of ``sym_valid`` removed, so a symbol's
  valid holds through a core reset.

The RTL is unchanged. This record gives why the bench missed each, the tests
added, and the runs that show them catching the faults.

Why the bench missed them
-------------------------

Acquisition. Every case starts on the line-of-sight channel from the reset
weights, whose first blocks are far outside the pilot error limit (peak
errors above 1,100), so no case reaches a verdict with low counts before
three blocks are behind it: the cases acquire at block 46 or later, where
the two rules agree.

Core reset. In the cases, the edge before each core reset's first reset edge
took no symbol, so ``sym_valid`` was low as the reset began and holding it
changed nothing. The STATUS clear steps reset the core for 300 cycles, an
even number, so a symbol on the last edge before a reset is never followed
by one on the first edge after it, which a cadence error needs; the beats of
those steps are not compared.

Tests added
-----------

* Case ``clean_start`` (commit b3631dd): a link with no coupling and no
  post-cursor at spacing 128, clean from its first block, with a data window
  that closes clear at cycle 700, before the second block's verdict (cycle
  836). The verdicts fall at cycles 572, 836, 1,100 and 1,364; the model
  acquires at the fourth. Checked reads of STATUS at lines 1,120 and 1,420
  must return ``10`` and ``11``. The case joins the spacing run.
* Core reset trial (commit 5f94c0f), in the core reset step of the STATUS
  clears: the core resets from the edge after a symbol for 301 cycles, so
  the first edge after the reset takes a symbol too, and no error bit may
  read set once the core has its settings again.
* ``make check-bench-kills`` (commit 2707a55) builds the design's bench on a
  copy of the RTL with each fault and passes only when the named run fails
  with the listed lines. It runs in ``make ci`` and ``make signoff``.

Runs
----

All bench runs below are ``tb/run_bench.sh`` (the design's bench built as
the sign-off command builds it, four threads).

========================================  ==========================================
run                                       result
========================================  ==========================================
bench at 2707a55, RTL as committed        12 of 12 runs pass, 2.3 s of runs
bench with the acquisition fault          1 of 12 fails: the spacing run, "read
                                          check at line 1120: hop 0 address 02
                                          reads 11, not 10", and clean_start's
                                          beats differ from beat 134 on
bench with the ``sym_valid`` fault        1 of 12 fails: the core_reset run,
                                          "core reset of 301 cycles from the edge
                                          after a symbol, after it: STATUS reads
                                          12, error bits 00 expected with
                                          config_valid"
``make -j2 check-bench-kills``            both folders fail as expected, 4 min
                                          26 s
the same with the bench of b3631dd        fails on ``sym_valid_reset``: "the
(case files and check of 2707a55)         check passed on
                                          tests/cases/bench_kills/sym_valid_reset"
``.ci/run`` at 2707a55 (clean clone,      13 of 13 steps pass; bench-kills 393 s;
empty HOME)                               the top's mutants 29 of 30 caught (1
                                          set aside) and 20 of 20 in control
                                          logic; lines 99.3%, branches 99.3%
========================================  ==========================================

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran at
commit 2707a55 in a clone whose build folder began empty. The RTL and the
layout settings are those of record 24, and the figures read here equal
record 24's: SIGNOFF PASS at the partition (29 checks) and at the top (30
checks), whose bench, gate-level simulation (every run, on the synthesized
and the final netlists, from three random starts and from all ones) and
mutant checks ran with the new tests; the top's mutants 29 of 30 caught (1
set aside) and 20 of 20 in control logic; setup at SS +24.0 / +22.7 /
+2,123.6 ps at the partition and +44.2 / +44.1 / +104.9 ps at the top
(func / capture / shift); hold +5.4 and +9.2 ps at FF; power 15.42 mW and
89.10 mW, own logic 9.43 and 7.25 mW; top IR 0.96%; shift current 10 ps peak
144.92 mA. Every own check and bad case passed, ``check-bench-kills``
among them (both faults caught), except the listed chain balance and the
chain part of the top's floorplan check. The whole run took 4,262 s, with
CI running beside it for its first minutes; it ended "make signoff: 2 steps
failed", the two listed chain checks.
