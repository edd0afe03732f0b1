Design review
=============

The plan was read before design work with only the requirements and the
plan at hand, to break it: concrete cases were worked through it step by
step and its budgets recomputed. Findings R1 to R9 came from that reading
and are fixed in the plan. A second reading of the plan gave cases N1 to
N4, which changed the specification before the RTL was written. A reading
of the specification itself, with only the requirements and the two
specification notes, gave the S findings.

The last column names the bench run or sign-off step that covers each case.
Every bench run named there passes on the RTL (sign-off bench check, 12 of
12 runs). R6 is covered by the clock figures on the routed top, and R9 and
the chain balance are missed (design plan, Sizes).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Only data symbols were buffered, so the regressor line jumped four
       symbol periods at each pilot block, and with two taps the first data
       symbol after a block was equalized with a symbol five periods old.
     - high
     - Every slot is buffered with a pilot flag, gets a phase, and passes the
       equalizer; pilots are not written to the output buffer.
     - bench run ``isi32`` (spacing 32, strong post-cursor ISI; decisions
       next to pilot blocks against the rest)
   * - R2
     - A core reset alone cleared the core's copies of the ring registers
       while the ring kept the programmed values; with a toggle handshake a
       ring reset after an odd number of writes loaded reset values.
     - high
     - Four-phase transfer; the core loads on a rising synchronized request;
       the nodes resend while the core's ``config_valid`` is low; a ring
       reset never starts a transfer.
     - bench run ``ring`` (each reset case with read-back and ``LIVE``);
       bench run ``ring_capture`` (a ring reset at each of 24 offsets into
       a core reset and the resend after it, with the ring domain on
       ``core_clk``)
   * - R3
     - Identical partitions without an index reset every branch alike, so
       equal branches stay equal and the identity cannot be set.
     - high
     - ``antenna_index`` input, tied in the top, selects the unity tap.
     - bench run ``core_reset`` (lanes separate again after a reset in
       mid-traffic)
   * - R4
     - Registers behind a clock gate whose enable is low through a
       synchronous reset keep their start value.
     - medium
     - Every clock gate ORs its domain's reset into its enable.
     - sign-off gate simulation from random starts; the four-state run
   * - R5
     - A spacing change applied at a time set by the ring gave wrong phases
       to several hundred symbols.
     - medium
     - Pilot settings are double-buffered with a commit, switched only at a
       block start, and each interval's length is counted and checked.
     - bench run ``spacing``
   * - R6
     - The phase 0 trunk plus the core balancing delay put phase 0 about
       200 ps late against phase 1.
     - high
     - One insertion target at the flops for all five phases, at SS and FF;
       the shorter trunks are padded; the top's shift mux sits below the
       core balancing delay.
     - the project's clock figures on the flat routed top
       (``make check-clocks``): offsets of 987 to 1,008 ps between
       neighbouring phases at SS and FF (runs/, record 11)
   * - R7
     - The outline was sized before the scan swap, which adds about
       330 um2 of flops to a partition.
     - medium
     - The outline is sized from the placed scan netlist with a stated
       growth allowance.
     - the floorplan check in CI (placed utilization)
   * - R8
     - In capture the ring ports kept their 4.5 ns budget against a 1 ns
       clock.
     - medium
     - In capture the ring ports are timed against ``core_clk`` with 400 ps
       in and 450 ps out.
     - sign-off timing in the capture mode
   * - R9
     - At the planned cell counts the top's four chains come out 11%
       shorter than the partitions' six.
     - medium
     - The register ratio of top to partition is counted at the first
       synthesis and weighs on ``TAPS``.
     - first synthesis report (runs/); the chain-length check
   * - N1
     - After a core reset the taps are the identity, but on a line-of-sight
       channel every antenna hears all four streams at similar power. The
       decisions are then mostly wrong and decision-directed LMS does not
       find the channel, while pilot slots carried a zero error.
     - high
     - Pilot slots carry the error against the known pilot of their stream
       (orthogonal Walsh-Hadamard rows), and data errors stay zero until four
       consecutive pilot blocks have every pilot error within one half of
       the decision margin.
     - bench run ``workload`` on the full line-of-sight channel; the model
       fails the case if the link does not acquire
   * - N2
     - With ``fec_ready`` held low the output buffer fills and the outcome
       was not defined; stalling the symbol reads only moves the backlog.
     - medium
     - Reads never wait for the link; a data slot that finds 256 held is
       dropped on all four streams, the offered beat stays, and a stall of
       512 cycles from empty loses nothing.
     - bench run ``backpressure``
   * - N3
     - A core reset while set B was half written and set A live lost A, and
       the resend could make a mixed set live.
     - medium
     - The top's node keeps staged and committed sets; a commit copies the
       staged set; a core reset resends only the committed set.
     - bench run ``half_set``
   * - N4
     - A set switched when a pilot block arrives was applied to older
       symbols still in the buffer, which needed the old weights.
     - medium
     - Each interval is tagged at its block start with the live bank and is
       read out with that bank; the other bank is loaded only once no
       interval tagged with it is left.
     - bench run ``spacing``
   * - S1
     - Acquisition asked all 128 pilot errors of four blocks to lie within
       half a level. At 33 dB each is inside with probability 0.80, so all
       128 almost never are, and data decisions never train the taps.
     - high
     - Count pilot errors outside -15 .. 15; acquire when four consecutive
       blocks count 8 or fewer together, and every stream's last window of
       64 data slots counted 8 or fewer data errors outside -14 .. 14
       (plan, Sum, slicer and error).
     - bench run ``workload`` (acquisition at the model's noise level)
   * - S2
     - If a ring reset cleared the synchronizer of ``config_valid``, every
       node would resend reset values and unfreeze the taps.
     - high
     - Synchronizing flops have no reset, so the node sees the true
       ``config_valid``; stated in the interface specification.
     - bench run ``ring`` (ring reset alone, ``LIVE`` unchanged)
   * - S3
     - The plan had no floorplan, sizes, pin orders or IR shares, so the
       one-cycle flights of the LMS loop could not be checked.
     - high
     - Floorplan, sizes and budgets derived in this plan from the first
       placed scan netlist.
     - placed runs (runs/)
   * - S4
     - At full input rate the read-out only keeps pace, so a backlog of 280
       slots stays; after a change to spacing 32 that is nine intervals, and
       continuous pilots give seventy. The interval store and estimator rate
       were unstated.
     - medium
     - Pipelined estimator for a block every fourth cycle; 16 intervals
       held; a block start that finds 16 held is dropped with what follows
       until one finds room.
     - bench run ``cadence`` (short blocks); the overflow of the interval
       store is not yet in a run
   * - S5
     - The bank rule waited for a pending switch, so a commit made before
       traffic blocked the next commit until traffic started; the interval
       at the switching block was ambiguous.
     - medium
     - A load replaces a set not yet live; the interval that starts at the
       switching block uses the new set.
     - bench run ``spacing``
   * - S6
     - A commit held behind a transfer copied the staged set at an open time.
     - medium
     - A commit copies at once; the held transfer carries the committed set
       as it is when it starts.
     - bench run ``ring``
   * - S7
     - A ring reset while the core holds a transfer back had no defined
       outcome.
     - medium
     - A request that drops before the core loads it loads nothing.
     - bench run ``held_transfer`` (a commit held back by intervals of the
       other bank is cut by a ring reset; ``COMMIT``, ``LIVE_SPACING`` and
       the beats show that nothing loads)
   * - S8
     - A beat move and a slice in one cycle with 256 held had no order.
     - medium
     - The moving beat frees its place first.
     - bench run ``backpressure``
   * - S9
     - A core reset that ends inside a pilot block took its last pilots for
       positions 0 and 1, a wrong-signed target and one large update.
     - low
     - Position counting starts after the first data symbol after reset.
     - bench run ``core_reset``
   * - S10
     - A commit written during a core reset is loaded after the resend of
       the old set, and the sticky status bits clear only with a core reset.
     - low
     - None; the order is stated in the interface specification. Release
       1.1 clears the status bits by a ring write (E1 to E9 below).
     - none
   * - S11
     - Multi-bit live read-backs pass per-bit synchronizers and can mix old
       and new bits while a transfer lands.
     - low
     - None in the logic; software reads until two reads agree.
     - none
   * - S12
     - Header bits 5:3 had no stated outcome.
     - low
     - They are ignored and passed on.
     - bench run ``ring``

Top floorplan and clock balancing
---------------------------------

The top level's floorplan and tree balancing changed once the top was taken
through its tree and global route (runs/, record 09). The changed plan was
read again with only the requirements and the plan, and cases were worked
through it. The findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The partitions' ``core_clk`` pins can only be delayed. Were the tree
       builder to balance each pin as a plain sink, the partitions' flops
       would arrive later than the top's by their own insertion (about
       200 ps at SS), and padding would make it worse.
     - high
     - The step prints each partition's arrival against the target and pads
       only an early one. In the runs of record 09 all four partitions
       arrived 4 to 76 ps early at global route, because the tree to the
       top's own flops passes a mux and about nine levels. A first buffer
       can overshoot: one partition landed 46 ps late in the last run. A late partition would be
       seen in the stage's log and in the flat clock figures.
     - flow log of 9_groute; own clock figures on the flat routed design
   * - T2
     - The corridor under the inner partitions (472 tracks on M4 and M6)
       cannot carry the end partitions' 265 ports, the west-edge signals
       bound east and the nets of the top's cells placed there, while the
       centre column alone would run at 93%.
     - high
     - The channels are narrowed from 12 um to 6.912 um (444 vertical
       tracks, 60% used by the ports) and the inner partitions move out,
       which widens the centre column from 58.56 to 68.736 um. The room
       table in Sizes gives the area left to the top's cells.
     - global route overflow in runs/, record 09
   * - T3
     - The register files' outline was not stated, and a larger macro would
       not fit two back-to-back pairs across the column.
     - medium
     - The plan states the outline (8.36 x 33.6 um each, pins on the long
       side) and derives the column's free area from it. The four stand in
       one unmirrored row along the north edge, each pin column facing a gap
       of its own, after back-to-back pairs left the detailed router over a
       thousand violations at their pins.
     - floorplan check (macros inside the core, clear of each other)
   * - T4
     - Aligning means does not bound skew or offsets at the flops.
     - medium
     - None in the flow. The targets are measured at every flop by the own
       clock figures script at SS and FF, which fails on any miss.
     - own clock figures (``make check-clocks``)
   * - T5
     - The plan named no supply for the top's cells outside the centre
       column.
     - medium
     - The top's grid runs its rails on every row of the core and its
       straps over the whole strip. The own shift IR check and the sign-off
       IR check solve the drop at every cell.
     - sign-off ir; own shift IR check
   * - T6
     - The partition outline keeps 0.6% of spare area, not 2%.
     - low
     - Figure corrected. The partition routed at 55.5% with its tree and hold
       buffers, and passed sign-off.
     - runs/, record 08
   * - T7
     - The longest LMS flight is about 230 to 270 um of route, not 140 um.
     - low
     - Figure corrected; the flight still takes about 560 ps of its cycle.
     - sign-off slack of the top
   * - T8
     - The inner partitions' place misses some layers' track grid.
     - low
     - None. The partitions' east ports are on M4 and north ports on M5, and
       the router reaches them.
     - sign-off routing
   * - T9
     - Three scan ratios were rounded the wrong way.
     - low
     - Corrected (1.67, 1.17 and 0.60 to 0.73).
     - none
   * - T10
     - "Keeps its two ends" was ambiguous; a regrouped chain could end on a
       synchronizer's first stage.
     - low
     - The first and last flops keep their places, so the chain's last flop
       is the stitched one, which the stitch already keeps off a first stage.
     - chain definition check (no chain ends on a first stage)

First full pass
---------------

The first full pass (runs/, record 13) was read against the requirements
and the plan, with the layouts and reports of that record at hand. The
cases below were worked through it, and each was either fixed or measured
again in record 15.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - 28 chains within 10% need the top's registers at 0.60 to 0.73 of a
       partition's, and the top holds 1.68 times a partition's (5,436
       against 3,230).
     - high
     - A third attempt, a held commit in the ring node and the
       interpolator's head driving the partitions, took the top to 5,005
       registers (1.55), but setup at placement fell from +63.1 to
       -179.6 ps, so it was not kept (findings P1 to P7). The least that
       each unit needs is tabled in the plan (Sizes). The target stays
       open.
     - own chain balance check, which fails; plan, Sizes
   * - F2
     - Synthesis built each clock mux with a consensus term, so with its
       select held a clock still reached the mux on two pins. The ring
       registers saw ``core_clk`` 175.6 ps early and 343.4 ps late, and
       three workarounds stood in for a clean mux.
     - high
     - The mux is built from an inverter and three NANDs, which case
       analysis cuts, and every layout stage checks that they are kept.
       The workarounds are removed. This is an RTL change after freeze.
     - sign-off clocks, crossings and slack at both levels; own clock
       figures with early and late arrival at every flop
   * - F3
     - The flow's flat spread of ``core_clk`` read 104.3 ps at SS and the
       own clock figures 49.7 ps, and neither was shown to be the skew at
       the flops.
     - medium
     - The flow's figure counts every clock sink, the memories' clock pins
       and the partition views' clock-tree arcs included, so it is renamed
       a sink spread. The own figures now take early and late arrival at
       every flop, and are the skew at the flops.
     - own clock figures (``make check-clocks``) at SS and FF
   * - F4
     - Top mutant 13 and partition mutant 94 were argued equivalent
       without a proof.
     - medium
     - Proofs with the equivalence checker, which ended without an answer,
       so both stay open (runs/, record 14). No test can kill either. The
       clock mux of F2 brought a new survivor at the partition, its select
       inverter stuck at 1, which shows only while a functional clock runs
       during a shift; the ``isi32`` run now holds a shift with both
       functional clocks running, and kills it.
     - ``make check-mutant-proofs``, which fails; bench run ``isi32`` with
       ``+shift_hold``
   * - F5
     - The sign-off's DRC leaves 171,574 markers at the top and 17,124 in
       the partition, which it does not judge, and the top's count doubled
       with the dense supply grid.
     - low
     - Tabled by rule and layer. The markers of the project's own supply
       grid follow from the kit's via arrays and the deck's orientation
       rules. The one drawing that removed them left the partition's rails
       with 120 router errors outside the die, so it was not kept.
     - run record 15
   * - F6
     - A chain can end on a ring-domain flop, while the scan outputs are
       timed against ``core_clk``.
     - medium
     - A chain ends only on a flop of the core clock mux's domain.
     - sign-off crossings
   * - F7
     - Signals that every mode holds constant (``test_mode``, ``scan_en``)
       are repaired by no stage, and one was left at 0.84 ns of slew.
     - medium
     - Their trees are kept from placement on, with every buffer and
       inverter at drive 4 or more.
     - sign-off electrical

Held commit in the top ring node
--------------------------------

The third attempt of F1 changed the architecture, so its plan was read
first in the same way. Ring writes meeting a core reset, a ring reset, a
transfer open during a commit, a half-written set and freeze were worked
through it. The change was built, passed the bench, placed worse and was
not kept, so these findings stand for a later attempt.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The committed set is the transfer register, so a copy during a
       transfer could load a mix of two sets.
     - high
     - The register changes only at a transfer start, and a commit waits
       for it.
     - bench runs ``ring`` and ``held_transfer`` on the attempt
   * - P2
     - During a core reset the resend stays open, so coefficients written
       after a commit go out with it.
     - medium
     - None without a third copy. Software waits for ``COMMIT`` to read 0.
     - bench run ``ring``, in part
   * - P3
     - A held commit followed at once by writes of the next set loads a mix.
     - medium
     - The same software rule.
     - bench run ``half_set``, unheld case only
   * - P4
     - A ring reset while the core may be loading.
     - high
     - No reset on the register. A flag loads the reset set at the next
       transfer start.
     - bench runs ``ring``, ``ring_capture`` and ``held_transfer``
   * - P5
     - A commit in the same cycle as a held commit's transfer start.
     - low
     - None. The next transfer ends on the last commit.
     - none
   * - P6
     - Freeze.
     - none
     - The partitions' nodes are unchanged.
     - bench run ``freeze``
   * - P7
     - The phase leaves the head register, not a copy.
     - none
     - The phase is the same in every read cycle.
     - every bench run

A later attempt needs a bench case that the reference model cannot express
yet: a commit during a held transfer or a core reset, then a write of a
coefficient, then the end of the transfer.

Clearing the STATUS error bits
------------------------------

Release 1.1 lets a ring write clear ``STATUS`` bits 1 to 3 (interface
specification, Clearing the error bits). The change adds an interface
behaviour and a crossing, so before it was built it was read with only the
requirements, the interface specification and a description of the change.
The cases worked through it were a clear meeting an event, a clear behind a
running one, each reset at each phase of the handshake, a packet in the first
ring cycle after each reset, the read bound, and the held data's crossing.
The cases that held are listed in the last row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A clear waits behind one that a core reset holds. Both the held clear
       and the pilot set load as the reset ends, traffic resumes, an error
       sets bit 1, and the waiting clear then lands about 50 ns after the
       reset and erases it.
     - medium
     - While the node's synchronized ``config_valid`` is low, a write
       clears nothing and the pending clear is emptied. In that time the
       core is in a core reset or has just left it, so its bits hold only
       events from after the reset.
     - bench run ``core_reset`` (``+status_clear=core_reset``)
   * - E2
     - The response to a write to ``STATUS`` was not defined, since the
       register was listed as read-only and read-only registers return
       their value.
     - medium
     - The register is listed as read-only with bits 3:1 write 1 to clear.
       The response keeps the written byte, as for every write and as in
       1.0, and ``COMMIT`` bit 0 does not show a clear transfer.
     - bench runs ``backpressure`` and ``cadence``, which check every
       response
   * - E3
     - The three bits of the transfer register reach the core's status
       flops with no stated bound, so a long route could apply a stale mask.
     - medium
     - The top's constraints already bound every transfer register
       (``*held_data*``) to one core cycle into the core, and the new one
       matches. The specification now says so.
     - sign-off slack and exceptions on the top of release 1.1
   * - E4
     - A clear in flight across a short core reset can be applied before
       the reset, after it, or both.
     - low
     - Stated. Every bit reads 0 after the reset until an event sets it.
     - bench run ``core_reset``
   * - E5
     - The claim that a clear in the first ring cycle after a core reset
       finds its bits already cleared fails when the pilot set loads first
       and traffic sets a bit.
     - low
     - Removed. Such a clear is applied normally once the node sees
       ``config_valid`` high.
     - bench run ``core_reset``
   * - E6
     - "Taken", "sees the request" and "since" were not visible at the
       ports.
     - low
     - Times count from the write's data byte on ``ring_in_data``. A bit set
       before the write reads 0 from 12 ring cycles on, an event 10 or more
       cycles after it is never cleared, and one in between may go either
       way.
     - bench runs ``backpressure``, ``cadence`` and ``ring_reset``, which
       measure the bound
   * - E7
     - Branches that cannot occur at 1 GHz and 100 MHz (a ring reset before
       the core sees the request) could not be tested.
     - low
     - Removed. The specification states that the scheme needs a ring
       cycle longer than about five core cycles.
     - none needed
   * - E8
     - Held: a clear and an event in the same core cycle leave the bit set,
       writes during a running clear give one transfer with the union,
       a write with bits 3:1 at 0 starts nothing, the held data is stable
       whenever the core samples it, and X at power-up reaches no bit.
     - none
     - None. The ports cannot show the core cycle in which a clear lands, so
       a clear that won over a same-cycle event would only move the sweep's
       change-over by one cycle. Assertions in ``meq_status`` hold that
       every event sets its bit.
     - assertions in ``meq_status`` in every bench run; bench runs
       ``backpressure`` (union) and ``cadence`` (an event at every core
       cycle around the clear); sign-off crossings
   * - E9
     - Found while the tests were written: the read bound did not say that
       it holds only for a write taken while the node sees ``config_valid``
       high, although such a write is dropped by E1's fix.
     - low
     - The bound names that condition.
     - bench run ``core_reset``

Clock gating for functional power
---------------------------------

Release 1.2 gates the datapath stages and the memory clocks (design plan,
Clock gating and memory clocks). The plan was read before it was built with
only the requirements, the plan, the interface specification and the power
record of 1.1 (runs/, record 17). The cases worked were a slot right after
reset, slots two cycles apart, a core reset in the middle of the pipeline, a
tap update between a regressor load and its product, the step size or
``FREEZE`` changing between slots, a full output buffer with reads and
writes of a register file in one cycle, shift and capture, each gate's
enable timing, the memory clock timing and hold, the LMS delay, the values
at the ports between slots, the mutant draw and the area window. The cases
that held are in the last row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The slicer input gates take ``partial_valid`` of partition 0 across
       the strip to a gate's enable, which is due a gate delay and a leaf
       buffer earlier than a flop's data pin, on the top's least-slack
       flights.
     - high
     - Kept, since a local copy of the valid would add a register chain
       whose agreement with the partition needs its own proof. The setup of
       every gate enable at SS in every mode is read from the sign-off's
       timing and the flat timing, against the 15 ps that the release holds.
     - sign-off slack and the own flat timing check (runs/, record 18)
   * - P2
     - The plan's saving figures counted registers that it leaves ungated
       (the delay line, the LMS error input, the port register, the
       derotator and the slicer error register).
     - medium
     - Recomputed in the plan: about 1.6 mW of flop clock power in a
       partition and 0.9 mW at the top, with the leaf buffers on top. The
       top's logic goal rests on those, so it is judged on the sign-off's
       power run.
     - sign-off power and goals at both levels (runs/, record 18)
   * - P3
     - The gated stages have no reset and no longer ran through one, so
       after a core reset ``partial_data`` showed the last slot before the
       reset until the first slot after it, where 1.1 read zero, against
       "a core reset alone clears the whole core domain".
     - medium
     - The core reset is ORed into every gated stage's enable (column, LMS,
       slicer), as into the tap gates, so a reset flushes them as before.
       The interface specification now states ``partial_data`` between slots
       and after a reset.
     - bench run ``core_reset`` for the values with valid; the values
       between slots are not checked by any run
   * - P4
     - Nothing rebalances the tree after a memory's gate is fed at a leaf
       buffer's input, so the memory's clock arrival and the hold at its
       inputs are assumed, not shown, and a register file's two clocks no
       longer share a leaf.
     - medium
     - The plan no longer claims the arrival. It is read from the clock
       figures at the memory pins, and hold at the memory inputs at FF from
       the sign-off's timing in the functional and shift modes.
     - own clock check (memory pin arrivals) and sign-off slack (runs/,
       record 18)
   * - P5
     - The plan named both the column's and the LMS's stage valid
       ``product_valid``; taking the column's for the gradient gate would
       load the gradient a cycle late.
     - low
     - The plan names each by its unit. In the RTL each is local to its
       module.
     - bench run ``workload`` (taps against the reference model)
   * - P6
     - A gate whose enable never falls passes every function check, and
       the sign-off proves such a mutant equivalent, so a lost saving shows
       only in the power figures.
     - low
     - None beyond the power goals, which ``make signoff`` judges at both
       levels. CI does not measure power.
     - sign-off power and goals
   * - P0
     - Held: slots two cycles apart, a slot right after reset, a tap update
       between the regressor load and its product, ``step_shift`` and
       ``FREEZE`` changes between slots, the LMS delay of 11 cycles with a
       one-cycle accumulate, a full output buffer and a read and write in one
       cycle, shift and capture with ``scan_en`` on every gate's test
       enable, the local gates' enable timing, the area window, shift power,
       and the memory clock charge saved (3.33 mW per partition, 14.25 mW at
       the top).
     - none
     - None.
     - bench runs at both levels; sign-off mutants and coverage

Spare cells
-----------

Release 1.3 adds spare groups to both levels (design plan, Spare cells). The
section was read before the groups were built with only the requirements and
the plan. The cases worked were the grid distances with the points moved off
the memories, cell counts and area against the utilization window, the
example fixes built from one group with a QN-only flop, the spare flop's
clock and scan stitching against the scan plan, ties and held placement
against the tree builder and repair, the routing layers of a metal-only
change, and the areas left out at the top. Where a finding rests on an
outline that the plan does not give, the routed layouts of 1.3 decide it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - SP1
     - Three quarters of a partition's flops sit behind clock gates, so the
       leaf nearest a group is usually gated: a sticky bit on a gated leaf
       loses a one-cycle set, and a delayed enable is delayed by a slot. A
       fix in the ring domain had no clock at all.
     - high
     - A spare flop takes the nearest leaf whose buffer is not behind a
       gate, and a ring leaf for a ring-domain fix.
     - the trial metal-only change (runs/, record 19)
   * - SP2
     - A change of the size of the 1.1 ``STATUS`` clear (13 flops at the
       top) would use most of the top's spare flops, with one flop and one
       XOR in each group.
     - high
     - The top's centre column groups hold two flops and two XORs (51 spare
       flops at the top). A change larger than that is a base-layer change,
       as in 1.1.
     - placement check (spare count by cell)
   * - SP3
     - With the points moved off the memories, the worst distance was
       estimated at 15.4 to 17.6 um in the centre column and 15.35 um below
       the partition's memory pair, on assumed outlines.
     - medium
     - Not met in the partition (13.0 um on the routed layout). At the top
       the 4 x 4 grid read 15.3 um at a routed cell below the last register
       file, so the column takes a fifth grid row. The placement check
       measures every routed layout (runs/, record 21).
     - placement check (``make check-spares``)
   * - SP4
     - The move rule took a point off one memory of the back-to-back pair
       onto the other: a point at x 41.0 moved west to x 35.8, inside the
       first memory, where only the legalizer put the group beside the pair.
     - medium
     - Memories that touch, halo included, now block as one.
     - placement check; detailed placement of 1.3
   * - SP5
     - Eight of the eleven corridor groups stand under the inner partitions,
       in rows that the plan gives to repair buffers, where wires run only
       along the corridor.
     - medium
     - None. Those rows hold 6,135 cells of the 1.2 top, 2,239 of them
       synthesized logic, so they are a logic area, and a fix there is wired
       in the corridor's own rows.
     - placement check (corridor area)
   * - SP6
     - The rows left out at the top (west port strip, edge margins, the
       rows above the partitions) are where a port timing fix would go, and
       the nearest group is 90 to 112 um away.
     - medium
     - None. Those rows hold only the buffers that repair puts on port
       wires, whose hold and slew are met with margin at every corner. A fix
       there is a base-layer change.
     - sign-off timing at SS and FF
   * - SP7
     - Spare cells serve no function, against the rule that every cell
       does.
     - medium
     - Stated in the plan as the one exception, with its reason. The size,
       SLVT and hold-buffer figures count spares apart.
     - cell mix check; stage figures
   * - SP8
     - A spare flop stitched between flops of two other leaves makes two
       links between leaves, which needed hold padding in shift at FF.
     - medium
     - The flop goes between two consecutive flops of its own leaf where the
       chain has them, and a used spare counts in the hold-buffer figure.
     - the trial metal-only change (sign-off hold in shift at FF)
   * - SP9
     - The counter and sticky-bit recipes ignored QN and the missing reset:
       D = XOR(QN, carry) toggles with no carry.
     - low
     - The recipes now work on QN with the reset in the data.
     - none (plan text)
   * - SP10
     - A tied flop stays off every tree, so holding it without
       ``dont_touch`` was argued on a wrong reason, and the chain checks
       would report it as a flop outside the 28 chains.
     - low
     - The flops stay without ``dont_touch``, held by their fixed placement,
       which the placement check confirms. The scan and chain checks count
       ``spare_*`` flops apart by name.
     - placement check; chain definition and floorplan checks
   * - SP0
     - Held: 312 and 443 cells (1.2% and 1.7% of each level), 0.4 points of
       utilization, static outputs of every tied gate, one added flop
       lengthening a chain by 0.2%, the chain's level and phase, and the
       routing layers of a change.
     - none
     - None.
     - placement check; floorplan check
