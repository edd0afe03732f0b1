Devonport-MEQ interface specification
=====================================

This note gives what is seen at the ports of ``meq_top`` and ``meq_antenna``
and in the registers of the ring, with the outcome wherever requests meet on
one resource. The arithmetic is in the design plan (doc/plan.rst).

Top ports
---------

All core ports are sampled and driven on the rising edge of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``fe_data``
     - in
     - 80
     - core_clk
     - antenna k in bits 20k+19 .. 20k, I[9:0] above Q[9:0]
   * - ``fe_valid``
     - in
     - 1
     - core_clk
     - a symbol on all four antennas in this cycle
   * - ``fe_pilot``
     - in
     - 1
     - core_clk
     - the symbol is a pilot
   * - ``fec_data``
     - out
     - 96
     - core_clk
     - stream k in bits 24k+23 .. 24k, soft I[11:0] above soft Q[11:0]
   * - ``fec_valid``
     - out
     - 1
     - core_clk
     - a beat is offered
   * - ``fec_ready``
     - in
     - 1
     - core_clk
     - the decoder takes the beat
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - 
     - core clock; core reset, asynchronous, active low
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - 
     - ring clock (100 MHz); ring reset, asynchronous, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - ring bytes into the top's node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - ring bytes out of ``u_ant3``'s node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - scan shift enable; test mode (capture on ``core_clk``)
   * - ``shift_clk_ph0`` .. ``shift_clk_ph4``
     - in
     - 1 each
     - 
     - shift clocks; phase 0 for the top, phase k+1 for ``u_antk``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28 each
     - shift phase
     - chains 0-3 in the top (phase 0); chains 4+6k .. 9+6k in ``u_antk``

Partition ports
---------------

The partition sees only its own antenna's lane and the top's strobes. All
core ports are registered at the partition's edge unless noted.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``sym_data``
     - in
     - 20
     - the antenna's lane of ``fe_data``, straight from the top's port
   * - ``sym_valid``, ``sym_pilot``
     - in
     - 1, 1
     - the top's registered and qualified ``fe_valid`` and ``fe_pilot``; the
       partition delays ``sym_data`` by one cycle to meet them
   * - ``antenna_index``
     - in
     - 2
     - tied to k on ``u_antk``; selects the unity tap at reset
   * - ``pilot_data``, ``pilot_valid``
     - out
     - 20, 1
     - each written pilot symbol, to the top's estimator
   * - ``phase_data``, ``phase_valid``
     - in
     - 12, 1
     - read strobe of the symbol buffer, one per slot, with the slot's phase
   * - ``partial_data``, ``partial_valid``, ``partial_pilot``
     - out
     - 128, 1, 1
     - stream s in bits 32s+31 .. 32s, I[15:0] above Q[15:0]; the slot's pilot
       flag
   * - ``error_data``, ``error_valid``
     - in
     - 96, 1
     - stream s in bits 24s+23 .. 24s, e_I above e_Q
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock; core reset from the top's synchronizer (synchronous)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - ring clock; ring reset from the top's synchronizer (synchronous)
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``
     - in, out
     - 8, 1
     - ring bytes; every byte is registered once in each node
   * - ``shift_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 1, 6, 6
     - the partition's shift phase and its six chains

A read with ``phase_valid`` high in cycle c gives its slot on ``partial_data``
with ``partial_valid`` high in cycle c + 7. The top returns the slot's error
on ``error_data`` with ``error_valid`` high in cycle c + 10, and the
partition's taps take the update in cycle c + 15 (design plan, LMS loop
budget).

Between slots ``partial_data`` holds the last slot's partial sums, also while
the taps change under an update. A core reset is judged when no read is on
its way through the partition (no ``phase_valid`` in the 16 cycles before
it):

* after a reset of one cycle, ``partial_data`` keeps the last slot's partial
  sums until the first slot after the reset, whatever updates reached the
  taps since that slot;
* after a reset of four cycles or more it reads zero from the first cycle
  after the reset until the first slot after it;
* after a reset of two or three cycles its value is not specified until the
  first slot after the reset.

A reset of one cycle that follows a longer reset with no slot between them
leaves ``partial_data`` to the rule of the longer one.

Only the cycles with ``partial_valid`` high carry a slot.

Timing seen at the ports
------------------------

With ``fe_valid`` high in cycle t at the top's ports, the symbol is in the
top's input register in cycle t + 1. The read schedule of the design plan
counts cycles there. The first soft symbol of a read slot can be offered on
``fec_data`` no earlier than 12 cycles after its read; the FEC link has no
other fixed latency.

Symbol input
------------

The front end sends one symbol per antenna every two cycles. The top accepts
the symbol in cycle t when all of these hold, and drops it otherwise:

* ``fe_valid`` is high and ``fe_valid`` was not accepted in cycle t - 1;
* the core is out of reset and holds a pilot set (``STATUS.config_valid``);
* a block start has been seen since the core reset (symbols before the first
  pilot symbol at position 0 are dropped);
* the current interval has fewer than 132 slots, or the symbol is a pilot.

A symbol dropped for its cadence sets ``STATUS.cadence_error``. A data symbol
dropped because the interval reached 132 slots sets ``STATUS.spacing_error``.
An interval whose counted length differs from its set's spacing plus 4, and a
block of fewer than 4 pilot symbols, also set ``STATUS.spacing_error``; such
an interval is still read out in full with the counted length.

FEC link
--------

A beat carries one soft symbol of each stream, for one data slot. It moves
when ``fec_valid`` and ``fec_ready`` are both high. Once offered, a beat stays
on ``fec_data`` with ``fec_valid`` high until it moves, and beats leave in slot
order. Pilot slots are not sent.

The output buffer holds 256 data slots, counting every slot that has been
sliced and has not yet moved on the link, the offered beat included. A beat
that moves in the cycle a slot is sliced frees its place first. The
symbol reads never wait for the link. When a data slot is sliced while 256
are held, it is dropped on all four streams and ``STATUS.overflow`` is set.
The beat on offer is never replaced. At the full rate a stall of ``fec_ready``
of up to 512 cycles from an empty buffer loses nothing.

``fec_valid`` is low during a core reset and in the first cycle after it.

Register ring
-------------

The ring carries 3-byte packets on ``ring_clk``. The bytes of a packet have
``ring_in_valid`` high in three consecutive cycles. A cycle with the valid low
ends a packet. A shorter burst makes no register access, and its bytes go on
as the rules below say. A burst of six is two packets.

=====  ======================================================
byte   contents
=====  ======================================================
0      header: cmd in bits 7:6, hop in bits 2:0, bits 5:3 zero
1      register address
2      data
=====  ======================================================

cmd 0 is a write, 1 a read, 2 a response and 3 is reserved. Header bits 5:3
are ignored, and passed on except in a response that a node makes, whose
header is exactly 0x87. The top's node is
hop 0 and ``u_antk``'s node is hop k + 1. Every node delays every byte by one
``ring_clk`` cycle, and the top registers ``ring_out`` once more near its
west-edge port, so a packet leaves ``ring_out`` six cycles after it enters. A node changes packets as follows:

* a write or read with hop 0 is taken and sent on as a response with header
  0x87. A write keeps its data byte, and a read's data byte is replaced by the
  register's value;
* a write or read with another hop goes on with the hop reduced by one;
* a response or a reserved packet goes on unchanged.

An unused address reads 0 and ignores writes. Bits that a table does not
name are not stored and read 0. A read-only register ignores
writes and returns its value.

Top node registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``SPACING``
     - RW, staged
     - 2
     - 1:0 spacing code: 0 for 32, 1 for 64, 2 and 3 for 128
   * - 0x01
     - ``COMMIT``
     - W, read status
     - 0
     - write with bit 0 set commits the staged set; reads bit 0 as transfer busy
   * - 0x02
     - ``STATUS``
     - RO, bits 3:1 write 1 to clear
     - 0
     - 0 acquired, 1 cadence_error, 2 spacing_error, 3 overflow, 4 config_valid
   * - 0x03
     - ``LIVE_SPACING``
     - RO
     - 0
     - 1:0 spacing code of the set last loaded into the core
   * - 0x04
     - ``COMMITTED_SPACING``
     - RO
     - 2
     - 1:0 spacing code of the committed set
   * - 0x10 + b
     - ``C0[b]``
     - RW, staged
     - 0
     - coefficient on d_m1 for bin b, signed
   * - 0x20 + b
     - ``C1[b]``
     - RW, staged
     - 0
     - coefficient on d_p1 for bin b, signed
   * - 0x30 + b
     - ``C2[b]``
     - RW, staged
     - 0
     - coefficient on d_p2 for bin b, signed

``STATUS`` bit 0 follows the core's acquisition. Bits 1 to 3 are sticky in
the core domain until a core reset or a ring write that clears them (Clearing
the error bits, below). Bit 4 and the other bits ignore writes. ``STATUS``,
``LIVE_SPACING`` and ``LIVE`` pass two synchronizing flops bit by bit, so a
read shows the core's state of a few ring cycles before, and a read in the
cycles where a transfer lands can mix old and new bits. Software reads a live
register until two reads agree.

Partition node registers (hop k + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ======  =====  =================================================
address  name          access  reset  bits
=======  ============  ======  =====  =================================================
0x00     ``MU_SHIFT``  RW      6      3:0 step size 2^-mu
0x01     ``FREEZE``    RW      0      0 holds every tap
0x02     ``LIVE``      RO      0      3:0 live mu, 4 live freeze, 5 config_valid
=======  ============  ======  =====  =================================================

Transfers into the core
-----------------------

Ring registers reach the core domain by a four-phase handshake. The node
holds the data in a transfer register, raises its request, and waits for the
acknowledge. The core loads the data when it sees the synchronized request
high after having seen it low (or for the first time since a core reset),
raises the acknowledge, and drops it when the request has dropped. Each side
passes the other's signal through two synchronizing flops. A transfer takes
about four ring cycles. A partition's core also passes its ``ring_rst_n``
through two flops of ``core_clk``, and while that copy is low it loads
nothing and waits for the request to be low again.

* A partition node starts a transfer of ``MU_SHIFT`` and ``FREEZE`` after each
  write to either. A write during a transfer starts one more transfer when the
  first ends, with the values at that time.
* The top's node holds a staged set (``SPACING`` and the 48 coefficients,
  written by the ring) and a committed set. A commit copies the staged set to
  the committed set at once, and starts a transfer of the committed set.
  Later writes change only the staged set. A commit during a transfer copies
  at once too, and its transfer starts when the running one ends, carrying
  the committed set as it is then. Several such commits give one transfer.
* The core domain's ``config_valid`` is cleared by a core reset and set by the
  first transfer after it. While the synchronized ``config_valid`` is low and
  no transfer is running, a node starts a transfer of its committed (top) or
  current (partition) values. So after a core reset alone, the core gets back
  exactly the committed set and the written step size and freeze, and a
  staged set that was not committed stays staged.
* A ring reset sets the node's registers to their reset values and never
  starts a transfer. The synchronizing flops have no reset, so the node sees
  the core's true ``config_valid`` through the ring reset. The core keeps running on the values it holds, so after
  a ring reset alone a read-back of a node shows reset values while
  ``LIVE`` and ``LIVE_SPACING`` show what the core still uses. The transfer
  register has no reset, so a ring reset in mid-transfer leaves the data that
  the core may be loading unchanged.
* During a core reset the core never acknowledges, so a transfer started then
  completes after the reset ends.

Clearing the error bits
~~~~~~~~~~~~~~~~~~~~~~~

A ring write to ``STATUS`` (hop 0, address 0x02) clears each of bits 1 to 3
whose data bit is 1. Its response keeps the written data byte, as for every
write. Release 1.0 has no such write; there the bits stay set until a core
reset, and a write to ``STATUS`` changes nothing but is answered the same way.
Times below count ring cycles from the write's data byte, the cycle in which it
is on ``ring_in_data`` with ``ring_in_valid`` high.

The clear reaches the core domain by a four-phase transfer of its three bits,
as above, separate from the transfer of the pilot set, so ``COMMIT`` bit 0 does
not show it. The node ORs the data bits of each such write into a pending
clear, starts a transfer of the pending clear when no clear transfer is
running, and empties it as the transfer starts. A write whose bits 3:1 are all
0 starts nothing. The core applies a clear in the cycle after it sees the
synchronized request. The transfer register is timed to the core within one
core cycle (``meq_top`` constraints, ring and core crossings). The scheme
needs a ring cycle longer than about five core cycles, which holds with
``core_clk`` at 1 GHz and ``ring_clk`` at 100 MHz or slower.

* A clear and a new event of the same bit in the same core cycle leave the bit
  set. An event in any later core cycle sets the bit again, so no event after
  the clear has taken effect is lost.
* Without a reset in between, and for a write taken while the node sees
  ``config_valid`` high, a bit that was set before the write's data byte reads
  0 in every read whose data byte comes 12 or more ring cycles after the
  write's, unless an event has set it again. An event 10 or more ring cycles
  after the write's data byte is never cleared by it. An event between the
  write and that time can be cleared or kept, and a read before that time can
  show the bit still set.
* A write while a clear transfer is running adds its bits to the pending
  clear, which is transferred when the running one ends. Several such writes
  give one more transfer with the union of their bits. A write in the cycle
  where a transfer starts goes to the next transfer.
* A write while the node's synchronized ``config_valid`` is low clears
  nothing, and the pending clear is emptied in those cycles. The core is then in
  a core reset or has just left it, so its error bits hold only events from
  after the reset, and a clear sent late would erase them.
* A ring reset empties the pending clear and drops the request. A raised
  request stays high for at least one ring cycle, so the core has seen it, and
  the transfer register has no reset, so a clear in flight is applied with all
  its bits. A clear that was pending but not started is lost.
* During a core reset the core never acknowledges, and the bits are held at
  0. A clear in flight across a core reset alone is applied before the reset,
  after it, or both. Every bit reads 0 after the reset until an event sets it.
* A clear whose packet begins in the first ring cycle after a ring reset ends
  is taken like any write and starts at once. A clear whose packet begins in
  the first ring cycle after a core reset ends clears nothing if the node still
  sees ``config_valid`` low, as above, and is applied normally otherwise.

Pilot settings in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core holds two banks for pilot sets. Each interval is tagged, when its
block starts, with the bank that is live for arrivals, and is read out with
that bank, so a switch applies to the intervals that start after it and never
to symbols already buffered.

* The first transfer after a core reset loads bank 0, which becomes live at
  once.
* A later transfer is loaded into the other bank once no interval tagged with
  that bank is left to read. Until then the core does not acknowledge it. A
  load replaces a set that was loaded but has not gone live yet, since no
  interval carries its tag.
* The first block start after a load switches the live bank, and the interval
  that starts there uses the new set. A block start in the same cycle as the
  load already switches.
* If the request drops before the core has loaded it (a ring reset while the
  core holds the transfer back), nothing is loaded.
* The spacing check of an interval uses its own tag's spacing.

Resets
------

``core_rst_n`` and ``ring_rst_n`` pass two flops of their own clock in the
top, so a reset takes effect, and ends, on the second rising edge of that
clock after the port changes. Registered outputs show the reset from the
edge after that. The clock must run during a reset. The partition
receives both resets from the top, already synchronous.

When the two resets overlap, as at power-up, the core's reset ends only
after ``ring_rst_n`` has risen too: on the third rising edge of ``core_clk``
after ``ring_rst_n`` rises, if ``core_rst_n`` rose before that. Until its own
reset reaches it, the ring domain shows its power-up state, and the core
must not take that for a transfer. So either reset may be released first.

A commit made during a core reset is loaded after the resend of the
previous committed set, a few hundred ns after the reset ends, so intervals
that start in that time use the previous set.

A core reset alone clears the whole core domain: the symbol buffers' pointers
(their contents are not cleared), the taps to the identity, the regressor
lines, the estimator and interpolator, the output buffer, ``STATUS`` and the
pilot banks. ``fe_valid`` is not accepted and ``fec_valid`` is low until the
core holds a set again. The ring keeps its registers, and resends as above.

A ring reset alone clears the ring domain, and the ring ports ignore bytes
until it ends. A byte with ``ring_in_valid`` high in the first ring cycle
after the reset ends is taken. The core domain runs on.

Test modes
----------

``scan_en`` and ``test_mode`` are static in each mode and change only while
all clocks are stopped. With ``scan_en`` high every flop of a level shifts on
its phase clock; with ``test_mode`` high and ``scan_en`` low every flop,
the ring domain's too, is clocked by ``core_clk``.

While ``scan_en`` is high, ``core_clk`` and ``ring_clk`` reach no flop. A
functional clock that keeps running through a shift, with the phase clocks
held low, leaves every register as it was, and traffic resumes where it
stopped once ``scan_en`` falls again.
