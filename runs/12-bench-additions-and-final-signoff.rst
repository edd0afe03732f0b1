12: bench runs for S7 and two mutant survivors, and the final sign-off runs
============================================================================

Record 11 signed the top off at commit 5a9c929, with design review case S7
in no bench run and four mutants surviving the sign-off's mutant check (two
at each level). The bench gained two runs and one case, and both levels were
then signed off again whole, on unchanged layouts, at the commit below.

Bench
-----

The sign-off bench takes twelve runs at most, and had twelve. The three
spacing cases now play one after another in one run, ``spacing``, each still
checked and reported on its own, which left room for two runs.

=====================  ==============================================================
run or case             what it checks
=====================  ==============================================================
``held_transfer``       S7: a commit that intervals of the other bank hold back is
                        cut by a ring reset. ``COMMIT`` reads busy before the reset,
                        the node's registers read their reset values after it,
                        ``LIVE_SPACING`` keeps the live set, and every beat matches
                        the model, which records the dropped transfer. A scratch
                        copy of the RTL whose sink loads the dropped request fails
                        on ``LIVE_SPACING`` and on 162 of 640 beats.
``input_gaps``          (in the ``cadence`` run) reads that slip against the input
                        inside intervals, at spacing 32 with a linear interpolation
                        set and 0.01 rad of phase noise per symbol, so that
                        neighbouring bins differ; the generator requires 40 such
                        reads per antenna and finds 55 to 65.
``ring_capture``        with ``test_mode`` high and the ring clock stopped, a ring
                        reset at each of 24 offsets into a core reset's resend:
                        ``LIVE`` shows the reset step size up to one offset and the
                        written one from the next on, with ``config_valid`` set.
=====================  ==============================================================

Each survivor was applied by hand to a scratch copy of the RTL (never
committed) and the bench run on it:

===========  ============================================================  ==========================================
survivor      mutant                                                         outcome
===========  ============================================================  ==========================================
partition 11  ``u_ring_node.u_sink.armed`` inverted (handshake sink)         caught: ``ring_capture`` fails at offset 10
top 99        ``head_phase`` loads on the inverse of its enable (Wiener      caught: ``input_gaps``, 461 of 1,088 beats
              interpolator, antenna 2)                                       differ from the model
top 13        ``|estimate_step[12:10]`` stuck at 1 (pilot estimator)          survives, equivalent (below)
partition 94  ``delayed_pilot`` loses its reset (LMS update)                  survives, equivalent (below)
===========  ============================================================  ==========================================

Why 13 and 94 cannot change what the specification defines:

- 13: ``pilot_phase`` is read only by the history entries, in the cycle of
  ``estimate_done``. ``estimate_done`` and the estimate steps come from one
  delay line, so steps 10 to 12 always fall in the three cycles before it,
  and the three shifts made in those cycles decide the value read with or
  without the mutant. Entries loaded during a core reset are written again
  before they are read.
- 94: ``delayed_pilot`` is a seven-stage delay of ``regressor_pilot``, which
  is reset, so a stale flag lasts at most about eight cycles after a reset.
  A flag matters only with ``update_valid`` high, which needs the top's
  ``error_valid``, and the first error comes 11 cycles after the first read
  after the reset, which itself waits for a transfer and three block closes.

Both arguments rest on reading the RTL and on every bench run passing on the
mutated copies; neither is a formal proof.

A weakness found on the way: in capture mode (``test_mode`` high, the ring
domain on the core clock) a ring reset rewrites the partition node's
transfer register with reset values, and at one offset the core loads those
values while its synchronized request is still high. The interface
specification (Transfers into the core) says the transfer register has no reset
and a ring reset leaves its data unchanged. At the ports the outcome equals
a dropped request followed by the resend, so no bench run can fail on it,
and functional mode is not affected. The RTL is frozen and was not changed.

Final sign-off runs
-------------------

Both levels were run whole at commit 1173e07, the partition first and the
top after it with the partition's new report, on the layouts of records 08
and 11 (rebuilt by make with every stage reading "inputs unchanged"):

::

    meq_antenna
    PASS  bench        17 of 17 items passed, 667 s
    PASS  gatesim      24 of 24 items passed, 1177 s
    PASS  mutants      2 of 2 items passed, 1254 s
            note: survivor 94 (control): rtl/meq_lms_update.sv:47: u_ring_node.u_sink.rst_n stuck at 1 in 'delayed_pilot[d] <= '0', in the logic of u_lms.delayed_pilot
    SIGNOFF PASS meq_antenna: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    meq_top
    PASS  bench        21 of 21 items passed, 628 s
    PASS  ir           2 of 2 items passed, 1231 s
    PASS  mutants      2 of 2 items passed, 1987 s
            note: survivor 13 (all): rtl/meq_pilot_estimator.sv:111: '|estimate_step[12:10]' stuck at 1 as the condition of 'earlier_angles <= {angle, earlier_angles[35:12]};', in the logic of u_phase_control.u_pilot_estimator.earlier_angles
    SIGNOFF PASS meq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure recorded in runs/signoff.csv came out as in records 08 and 11
(partition setup +16.5 ps and hold +8.4 ps; top setup +45.4 ps, hold
+14.4 ps, IR drop 1.37% and 1.44%). The two survivors left are the
equivalent ones above. CI passed on the same commit.
