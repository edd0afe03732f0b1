14: proofs of the two surviving mutants
=======================================

Records 12 and 13 left one mutant surviving at each level, both argued
equivalent by reading the RTL:

- top 13: ``|estimate_step[12:10]`` stuck at 1 in the pilot estimator, so
  ``earlier_angles`` shifts on every cycle;
- partition 94: the core reset of ``delayed_pilot`` in the LMS update stuck
  off, so the pilot flags of the regressor delay keep shifting through a
  core reset.

We looked again for a test that kills either one and found none, then tried
to prove both equal to the RTL with the equivalence checker. Neither proof
was decided, so both mutants stay open.

Why no test can kill them
-------------------------

- 13: the history entries take ``pilot_phase`` only in the cycle of
  ``estimate_done``, and ``estimate_done`` is the next bit of the same close
  delay line as ``estimate_step``. Steps 10 to 12 always come in the three
  cycles before it, and any three shifts replace the whole 36-bit register,
  so both designs hand the same value to the entry. Entries and the window
  that are loaded during a core reset are written again before they are
  read, because the read pointer and the count start from zero and the
  window is filled whole by its first shift after the reset.
- 94: the pilot flags (``regressor_pilot``, seven stages of
  ``delayed_pilot``, ``product_pilot``, ``gradient_pilot``, ``update_pilot``)
  and the strobes (``regressor_valid`` of ``u_ant0``, through its column and
  the top's ``meq_acquisition``, back to ``update_valid``) both take ten
  cycles from the regressor register to the tap bank, and every strobe
  register is reset. A flag left over
  from before a reset reaches ``update_pilot`` at most nine cycles after it,
  while ``update_valid`` stays low for ten. The tap bank reads the flag only
  with ``update_valid``. Note that this holds at the top alone: at the
  partition's own ports ``error_valid`` is free, and an error in the first
  cycles after a reset would show the mutant.

Proof set-up
------------

``make check-mutant-proofs`` (mk/mutants.mk) copies rtl/, applies the patch
from tests/cases/mutants with no fuzz, and proves the copy against the RTL
in the checker's reset mode: from a reset of four cycles, for every input
sequence after it, later resets included. Registers without a reset power
up alike in both designs. Modules that the mutant leaves alone are black
boxes, with free outputs that are alike in both designs and inputs that are
compared.

=========  ======================  ==========================================
mutant     unit                    black boxes
=========  ======================  ==========================================
13         ``meq_phase_control``   input qualifier, pilot banks, correlators,
                                   CORDIC
94         ``meq_top``             phase control, slicers, output buffer,
                                   status, both ring nodes, handshake sinks,
                                   symbol buffers, derotators
=========  ======================  ==========================================

``scan_en`` is held at 0 in both, and ``test_mode`` at 0 for 94. The first
run below had two threads and every later one a single thread.

Runs
----

===  ====================================  =======  ===========  =========================
\    unit and options                      budget   flops        verdict
===  ====================================  =======  ===========  =========================
13   whole ``meq_phase_control``           900 s    3,300        no answer (exit 2)
13   same, registers coupled at power-up   1500 s   3,300        no answer (exit 2)
13   boxed, registers coupled              1500 s   1,974        stopped for the next run
13   boxed, clock gates as enables         1500 s   1,974        no answer (exit 2)
13   boxed, by ``make`` (the target)       900 s    1,974        no answer (exit 2)
94   whole ``meq_top``, coupled            3000 s   18,319       stopped after 1,600 s
94   boxed, clock gates as enables         2400 s   11,937       no answer (exit 2)
===  ====================================  =======  ===========  =========================

Every run of 13 that ended named the inputs of ``earlier_angles`` as the
points in doubt, found no run of the designs that parts them, and gave up
because no relation between the registers of the two designs was found in
the search's share of the budget (1,404 s of 1,500 s). The boxed run of 94
gave up the same way after 2,140 s. tools/logs/mutants.txt has the lines.

The relation that the proof of 13 needs ties parts of ``earlier_angles`` to
bits of the close delay line, the history entries to the read pointer and
the count, and the window to ``window_needed``. A small design of ours with
the same three relations (a four-entry history loaded during reset) was
proved in 5 s, so the checker finds such relations but not at this size.
The relation for 94 ties the pilot flags of every partition to the strobe
chain of ``u_ant0``.

The bad case
------------

``make check-mutant-proofs-bad`` applies
``earlier_angles_two_shifts.patch``, which shifts the angles in on steps 11
and 12 only, so antenna 0 keeps the angle of the block before. The proof
found the difference in about a minute, first on ``phase_data[0]``, and the
target failed as its expected line requires::

    meq_phase_control mutant proof: FAILED (exit 1)
    the check fails on tests/cases/mutants as expected

What stays open
---------------

- Both mutants are undecided. ``check-mutant-proofs`` fails, and
  signoff/pending lists it.
- The sign-off's mutant check was not run again, since no test was added.
- ``test_mode`` high (capture) was not given to the proof of 94.
- The checker ran on more than one core with one thread asked for, so
  every run here was held to one core by its process affinity.
