Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Findings R1 to R9 came from
that review and are fixed in the plan. A second reading of the plan gave
cases N1 to N4, which changed the specification before the RTL was written.
A review of the specification itself, by a reviewer with only the
requirements and the two specification notes, gave the S findings.

The last column names the bench run or sign-off step that covers each case,
and its state at the last recorded run (runs/).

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
     - bench run ``ring`` (each reset case with read-back and ``LIVE``)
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
     - the project's phase-offset script on the routed design (not built
       yet)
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
