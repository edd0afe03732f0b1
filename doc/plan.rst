Devonport-MEQ design plan
=========================

Devonport-MEQ equalizes the four receive streams of a 4x4 line-of-sight MIMO
link in an E-band backhaul modem and removes the phase noise of each receive
antenna. It is built in ASAP7 for a 1.0 GHz core clock and sits as a 5:1 strip
between the digital front end (north) and the LDPC decoder (south).

We harden one partition, ``meq_antenna``, and place four copies of it
(``u_ant0`` .. ``u_ant3``) under the top level, ``meq_top``. Partition k serves
receive antenna k. The ports, the register ring and every outcome that can be
seen from outside are in the interface specification (doc/interface.rst). This
note gives the function bit by bit, the pipeline, the clocks and modes, and the
floorplan with its sizes.

Data flow
---------

Each stream carries one symbol every two cycles (500 MBd). Symbols are 1024-QAM
with levels a in {-31, -29, ..., 29, 31} on each axis. Every 32, 64 or 128 data
symbols the front end sends a block of four pilot symbols on all four streams.

1. Partition k writes every symbol of its antenna, pilots included, into its
   symbol buffer. Pilot symbols are also sent to the top.
2. The top correlates each antenna's pilot block with that antenna's pilot
   sequence and takes the angle. This is the antenna's pilot phase.
3. Once the pilot block two blocks ahead has been estimated, the top
   interpolates one phase per symbol slot of an interval and reads the slots
   out of all four buffers in step, one slot every two cycles or slower.
4. Each partition derotates the slot by its phase and applies its column of
   the equalizer: ``TAPS`` symbol-spaced complex taps into each of the four
   output streams. The four partial sums of each stream meet in the top.
5. The top slices each stream, forms the error and returns it to all four
   partitions, which update their taps by LMS. Data symbols (not pilots) go to
   the output buffer and on to the decoder.

Number formats
--------------

All values are two's complement integers. ``>>>`` is an arithmetic shift
right (floor). ``sat_N(v)`` clamps v to the N-bit signed range. ``wrap_N(v)``
keeps the low N bits and reads them as signed.

.. list-table::
   :header-rows: 1

   * - value
     - width
     - scale
   * - received symbol r (``fe_data`` lane)
     - 10-bit I and Q
     - front end's own; 8 per level unit on an identity channel
   * - phase
     - 12-bit unsigned
     - 4096 per turn
   * - derotated symbol x
     - 12-bit I and Q
     - twice r
   * - tap w
     - 18-bit I and Q
     - unity is 16384
   * - partial and sum y
     - 16-bit (partial), 18-bit (sum)
     - 16 per level unit at convergence
   * - error e, soft symbol
     - 12-bit I and Q
     - as y

Pilot sequence
~~~~~~~~~~~~~~

Stream s sends the pilot P_s[n] = 31 * h_s[n] * (1 + j) at position n = 0..3
of a block, where h_s is row s of the Walsh-Hadamard matrix::

    h_0 = + + + +
    h_1 = + - + -
    h_2 = + + - -
    h_3 = + - - +

The rows are orthogonal, so the pilots of the four streams can be told apart
at every antenna.

Pilot blocks and intervals
~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted symbol with ``fe_pilot`` set is a pilot symbol. Its position n in
its block counts 0, 1, 2, 3 over consecutive pilot symbols and starts again at
0 after a data symbol or after position 3. A pilot symbol at position 0 starts
a block. Interval j holds the slots from the start of block j up to the slot
before the start of block j + 1, so its first slots are the pilots of block j.
Its length L_j is counted from ``fe_pilot``. The nominal length is the spacing
plus 4 (36, 68 or 132). An interval is capped at 132 slots (see the interface
specification for the outcome).

Block j closes with its fourth pilot symbol, or with the data symbol that
follows a shorter block. After a core reset the position count starts only
once a data symbol has passed the cadence and ``config_valid`` conditions, so
a reset that ends inside a pilot block never takes its later pilots for
positions 0 and 1.

The estimator takes a block closing every fourth cycle (the shortest that
the input allows: one pilot, one data symbol), so its CORDIC is pipelined.
The top holds up to 16 intervals, the open one included, from their start
to the end of their read-out. At a legal spacing the backlog is about 280
slots, at most 8 intervals of 36 and the open one. A block start that finds
16 intervals held is not taken: it and every symbol up to the
next block start that finds room are dropped (not written and not counted),
and ``spacing_error`` is set. The interval that was open stays open.

Phase estimator
~~~~~~~~~~~~~~~

For antenna k and block j, with r the received pilot symbols of antenna k::

    z_I = sum over n of h_k[n] * (r_I[n] + r_Q[n])
    z_Q = sum over n of h_k[n] * (r_Q[n] - r_I[n])

which is r times the conjugate of P_k, less the common factor 31. A short block
sums only the symbols it has. The pilot phase phi_j is the angle of z from a
CORDIC in vectoring mode, on 16-bit registers:

1. If z_I < 0, start from (x, y) = (-z_I, -z_Q) and a = 2048, otherwise from
   (z_I, z_Q) and a = 0.
2. For i = 0 to 10, with the values before the step on the right-hand side:
   if y >= 0, x = x + (y >>> i), y = y - (x >>> i), a = a + A[i];
   otherwise x = x - (y >>> i), y = y + (x >>> i), a = a - A[i].
3. phi_j = a mod 4096.

A = 512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1 (atan(2^-i) in phase units,
rounded).

Wiener interpolation
~~~~~~~~~~~~~~~~~~~~

Interval j is given the pilot phases of blocks j - 1, j, j + 1 and j + 2, so it
can be read out only once block j + 2 has been estimated. For the first
interval after a core reset, phi_(j-1) is taken equal to phi_j. With the
coefficient set that tags interval j (interface specification, pilot settings)::

    d_m1 = wrap_12(phi_(j-1) - phi_j)
    d_p1 = wrap_12(phi_(j+1) - phi_j)
    d_p2 = wrap_12(phi_(j+2) - phi_j)
    b    = min(15, m >>> sh)            sh = 1, 2, 3 for spacing codes 0, 1, 2 (and 3)
    phi(m) = (phi_j + ((c0[b]*d_m1 + c1[b]*d_p1 + c2[b]*d_p2 + 64) >>> 7)) mod 4096

for slot m = 0 .. L_j - 1 of the interval. The coefficients are signed bytes,
so a weight of 1.0 is 128. Software computes them from the phase-noise
statistics; with all coefficients zero the phase holds phi_j over the interval.

Derotator
~~~~~~~~~

The sine table has 256 entries, T[i] = round(512 * sin(pi/2 * (i + 0.5) / 256)),
unsigned 10-bit. For phase p, q = p[11:10] and i = p[9:2]:

====  =============  =============
q     sin            cos
====  =============  =============
0     T[i]           T[255 - i]
1     T[255 - i]     -T[i]
2     -T[i]          -T[255 - i]
3     -T[255 - i]    T[i]
====  =============  =============

The slot is rotated by exp(-j * phi)::

    x_I = sat_12((r_I*cos + r_Q*sin + 128) >>> 8)
    x_Q = sat_12((r_Q*cos - r_I*sin + 128) >>> 8)

Equalizer column
~~~~~~~~~~~~~~~~

The regressor line holds x(m), x(m-1), .. x(m-TAPS+1), the derotated slots of
this antenna, newest first. It shifts once per slot, pilots included, and is
zero after a core reset. For output stream s, with the taps used at 12 bits
(v = w >>> 6)::

    p_I = sum over t of (v_I[s][t]*x_I(m-t) - v_Q[s][t]*x_Q(m-t))
    p_Q = sum over t of (v_I[s][t]*x_Q(m-t) + v_Q[s][t]*x_I(m-t))
    partial_I[s] = sat_16((p_I + 128) >>> 8)
    partial_Q[s] = sat_16((p_Q + 128) >>> 8)

Sum, slicer and error
~~~~~~~~~~~~~~~~~~~~~

The top adds the four partials of each stream without saturation:
y_s = partial[s] of ``u_ant0`` + .. + ``u_ant3`` (18 bits).

For a data slot the decision on each axis is
``level = min(31, max(-31, 2*(y >>> 5) + 1))`` and the target is
``D = 16 * level``. For the pilot slot at position n the target is
``D = 16 * 31 * h_s[n]`` on both axes. The error is ``e = sat_12(D - y)`` on
each axis.

The pilot error is always sent. The data error is sent as zero until the link
has acquired. The pilots alone train the taps from the identity start,
because the streams' pilots are orthogonal. Decisions on data symbols are
used only once they are reliable, and acquisition checks the pilots and the
data separately:

* Each pilot block counts its pilot errors, over all four streams and both
  axes, that lie outside -15 .. 15 (a decision that would be wrong).
* The data slots are cut into windows of 64 slots, counted from the core
  reset. In each window every stream counts its data errors, over both axes,
  that lie outside -14 .. 14. These are the sums beyond the outer cells or
  within one unit of a cell edge. A window is clear when no stream counted
  more than 8 (of 128).

A block is judged at its fourth pilot slot, or at the data slot after a
shorter block. Acquisition is declared there when that block and the three
before it counted 8 or fewer pilot errors together (of 128) and the last
window that closed before the judging slot is clear. Acquisition needs four
blocks judged and one window closed since the core reset. It applies to
every slot sliced after the judging slot and holds until the next core
reset.

The pilot count alone is not enough on a channel with a post-cursor. Within
a block each stream's pilots repeat or alternate, so at positions 1 to 3 the
post-cursor is a fixed multiple of the pilot itself. Tap 0 absorbs it as a
gain and crosstalk error that the pilots cannot see, while the delayed taps
learn only from the pilot at position 0. The data carry that error. In the
model, with a post-cursor of 0.05 and phase noise of 0.002 rad per symbol,
the pilot count alone let the data errors of a stream reach 48% of its axes
in the 20 blocks after acquisition, and decision-directed updates from there
could hold a stream at a high error rate for 100 blocks. The data count
does not catch a rotation by a multiple of 90 degrees, a swap of streams or
a gain that maps the grid onto itself, which is why the pilot count stays.
Both counts tolerate the noise of a link at 33 dB, where a rule that asked
every error to be small would almost never fire.

The soft symbol of stream s is ``sat_12(y_I)`` and ``sat_12(y_Q)``.

LMS update
~~~~~~~~~~

For each output stream s and tap t, with the error e_s of slot m and the
regressor x(m - t) that the filter used for that slot, the gradient is formed
at 8 bits on each side::

    a   = min(127, max(-127, e))         on each axis
    b   = x >>> 4                        on each axis (8 bits)
    g_I = a_I*b_I + a_Q*b_Q              (a times the conjugate of b)
    g_Q = a_Q*b_I - a_I*b_Q
    u   = g when mu = 0, else (g + 2^(mu-1)) >>> mu
    w[s][t] = sat_18(w[s][t] + u)        unless freeze is set

The gradient needs far less precision than the filter. Near convergence the
error lies within -16 .. 16 and passes the clamp whole. During acquisition
the clamp limits the step much as a clipped LMS does. With 8 x 8 products in
place of 12 x 12, the update takes about a third of the area that it would,
which is what lets two taps per branch fit the partition's outline at 52%
(see Sizes).

``mu`` (``MU_SHIFT``) and ``freeze`` are the partition's live ring settings.

The error of a data slot updates every tap. The error of a pilot slot
updates tap t only where t = 0 or the regressor x(m - t) is a data slot, so
with two taps the pilot at position 0 updates both taps and the pilots at
positions 1 to 3 only the taps t = 0. Consecutive pilot blocks carry the same
sequence, so a delayed regressor that is itself a pilot repeats from block to
block, and its updates drag the later taps away from the channel. In the
model, updating every tap from every pilot made acquisition from the
identity take about 200 blocks, and updating only t = 0 left the later taps
untrained until acquisition, which failed at a post-cursor of 0.05.

Tap reset
~~~~~~~~~

A core reset sets w[s][0] = 16384 + 0j in the branch s equal to
``antenna_index`` and every other tap to zero, so the four partitions start
from the identity.

Read schedule and update timing
-------------------------------

Cycles below are counted at the top's input register: cycle c is the cycle in
which the top's registered copy of ``fe_valid`` (``sym_valid`` at its output)
is high for a symbol.

* Interval j becomes ready 24 cycles after the cycle in which block j + 2
  closes (the closing symbol's cycle).
* In cycle c the top issues a read (``phase_valid`` high) exactly when a ready
  slot is left, ``sym_valid`` is low in cycle c, and no read was issued in
  cycle c - 1. Slots are read in order.

The slot read in cycle c reaches the regressor register in cycle c + 4. The
filter uses the taps as they are in that cycle. The update from that slot
is in the tap register from cycle c + 15. So slot m uses the update from slot
n exactly when the two reads are at least 11 cycles apart. At the steady rate
of one read every two cycles, slot m sees every update up to slot m - 6.

LMS loop budget
~~~~~~~~~~~~~~~

The bound is 14 cycles from the regressor register to the updated tap. We use
11, and the testbench asserts the count.

=====  ===========================================  ==========
cycle  stage                                        level
=====  ===========================================  ==========
0      regressor register                           partition
1-2    tap products, two stages                     partition
3      branch sum, partial port register            partition
4      top input register after the flight          top
5      four-way sum                                 top
6      slicer and error register                    top
7      error input register after the flight        partition
8-9    error times conjugate regressor, two stages  partition
10     step-size shift and rounding                 partition
11     tap accumulate with saturation               partition
=====  ===========================================  ==========

The accumulate is one 18-bit add and a clamp, closed in cycle 11.

Clocks and modes
----------------

======== ========== =========== ==================================================
mode     scan_en    test_mode   clocks
======== ========== =========== ==================================================
func     0          0           ``core_clk`` 1.0 ns; ``ring_clk`` 10 ns, asynchronous
shift    1          1           ``shift_clk_ph0`` .. ``ph4``, 5 ns, rising at 0 .. 4 ns
capture  0          1           ``core_clk`` 1.0 ns clocks every flop, ring domain too
======== ========== =========== ==================================================

Each level has two clock muxes (``meq_clock_mux``). The core domain takes
``core_clk``, or the level's shift clock while ``scan_en`` is high. The ring
domain takes ``ring_clk``, or ``core_clk`` while ``test_mode`` is high, or
the shift clock while ``scan_en`` is high. Phase 0 clocks the top and phase
k + 1 clocks ``u_antk``. The partition's clocks are ``core_clk``,
``ring_clk`` and ``shift_clk``.

Clock gates (``meq_clock_gate``, the kit's ICG cell) sit on the register
banks that load rarely: the taps, the pilot sets and the ring registers.
Their test enable is ``scan_en``, and each enable ORs in its domain's reset,
so gated registers are clocked through a reset.

The ring and core domains meet only through the four-phase transfers and the
per-bit synchronizers of the status and live read-backs. The resets enter
through two-flop synchronizers in the top.

Uncertainty is 30 ps for setup and 8 ps for hold in every mode, with 5% OCV
derates. Skew is held to 100 ps within the core domain and within each shift
phase, and the phase offsets at the flops to 1 ns plus or minus 100 ps. All
five phases share one insertion target at their flops, at SS and FF; the
shorter trunks are padded with the same buffers and wire.

The top's trees are balanced in three steps, since the tree builder balances
neither the two muxes' trees of one clock nor the partitions' own insertion:

- Each phase is delayed at its port to the latest phase's mean arrival at
  the flops, the partitions' insertion included (after the tree).
- In shift and capture the ring domain's tree is delayed at its root to the
  core domain's mean arrival (after the tree and again after global routing,
  whose wires make the trees slower than their estimate).
- Each partition's ``core_clk`` pin is delayed until the partition's flops,
  by the mean insertion that its timing view states, meet the mean of the
  top's own core registers (after global routing).

Scan
----

Every flop is a scan flop (``SDFHx*``, output QN, so a chain inverts at each
stage). The top has four chains on phase 0 and each partition six on its
phase, 28 in all, with lengths within 10% of each other. For equal lengths
the top needs 4/6 of a partition's registers, so the ratio must lie in 0.60
to 0.73. A chain never leaves its level or phase, so no lockup latch is
needed, and no chain ends on the first stage of a synchronizer. The tester
changes ``scan_en`` and ``test_mode`` only while the clocks are stopped.

Chains are stitched by place after the first global placement. At the top
they are regrouped once the tree stands: each chain keeps its flops and its
two ends, and the flops of one leaf buffer follow each other. A link between
two leaves sees their skew and the derates of both branches, which in shift
at FF asked for hold padding on most links. The hand-off chain file gives
the final order. A chain ends on a flop of the core clock's domain, since
the scan outputs are timed against ``core_clk`` in the functional and
capture modes.

We measure the shift supply current on the routed netlists with ``make
shift-current``. The top and its four partitions shift random data through
all 28 chains in a simulation timed by an SDF of each level at TT (0.7 V).
Each net toggle over eight shift periods is turned into charge (the net's
wire and pin capacitance times VDD on a rise, and the Liberty internal
energy of its driver and receivers) and credited to the phase whose clock
edge caused it. The memories are filled with random words at the start and
again once the chains are full, so that their read data and the logic
behind it are known, and the check fails on any net that is unknown in the
dump. In record 15 the current peaks at 152.6 mA in a 10 ps bin at
the top's falling clock edge, and at 96.9 mA over 100 ps after phase 0
rises, against a mean of 28.5 mA. Each phase draws 19.5% to 20.7% of the
charge, and each partition's burst peaks at 92 to 95 mA about 370 ps after
its phase rises. With all five phases on one edge the peak was 579 mA on
the layouts before record 15. Filling the memories raised the mean by 0.8%
on the layouts of release 1.2 and left both peaks within 0.1 mA (runs/,
record 19).

The 10 ps peak follows the edges of the top's clock leaves, which all fall
within a few tens of picoseconds. With the spare groups in place the tree
builder made 370 smaller leaves in place of 226, with faster edges, and the
peak rose to 192.2 mA. The top's leaves therefore aim at a slew of 56.7 ps
at SS, 1.5 times the libraries' default, which gave 150.2 mA; the partition
keeps the default (runs/, record 22).

Sizes
-----

``TAPS`` is 2. The first synthesis (runs/, record 01) counted cells and
registers of the partition at each legal value:

====  ========  ==========  ================  ===================
TAPS  cells     registers   cell area (um2)   note
====  ========  ==========  ================  ===================
1     12,691    1,793       1,814             8-bit gradient
2     22,688    3,230       3,320             8-bit gradient
3     33,041    4,601       4,816             8-bit gradient
2     30,690    3,897       4,408             12-bit gradient
====  ========  ==========  ================  ===================

Two taps come nearest the estimate of 27,000 cells. With the 12-bit
gradient the partition would need 10,350 um2 at 52%, against the 8,400 um2
that the strip leaves it, so the gradient is formed at 8 bits.

The top synthesizes to about 18,000 cells and 5,436 registers, 1.68 times a
partition's registers (5,449 and 1.69 times in release 1.1, whose ECO adds
the 13 flops of the ``STATUS`` clear, 5,453 in release 1.2, with a valid
register in each slicer, and 5,487 against 3,232 after release 1.3, with the
data windows of acquisition and the hold of a core reset that overlaps a
ring reset, 1.70 times). Equal chains need 0.60 to 0.73 (see Scan), and no
legal ``TAPS`` reaches it: at three taps the ratio is still 1.17 and the
partition no longer fits. We counted the top's registers by unit in the
synthesized netlist and set each against the least that its function needs:

====================  =========  =====  ================================================
unit                  registers  least  reason for the least
====================  =========  =====  ================================================
ring node             1,197      1,197  staged set, committed set and transfer register
                                        (3 x 386), which all differ when a commit meets a
                                        transfer that the core holds back; link,
                                        synchronizers and control (39)
pilot banks           787        787    an interval is read with its own bank while the
                                        other bank takes the next set
Wiener interpolator   1,732      1,540  17 pilot phases (16 intervals held and the one
                                        before), 16 lengths and tags, three pipeline
                                        stages of 4 x 12 bits
pilot estimator       722        722    pilot register, correlators, queue, and a CORDIC
                                        that takes one vector each cycle
slicers               752        752    partial input, sum and error registers, cycles
                                        4 to 6 of the LMS loop
output buffer         126        126    beat register and pointers
other control         120        120    qualifier, schedule, acquisition, status, reset
                                        synchronizers, ring output register
total                 5,436      5,244
====================  =========  =====  ================================================

The interpolator holds 192 registers more than it needs:

- Its output copies the head's phase one cycle later. The head holds its
  slot through the read, so it could drive the partitions itself (48
  registers), with the same phase in every read cycle.
- Its window copies four phases out of the history, and three of them still
  belong to intervals that are held (144 registers). Reading the window
  from the history in place would need four read ports of 16 entries x 48
  bits, more area than the registers.

The ring node needs its three copies only for the outcome of a commit that
meets a running transfer. If such a commit were held until the transfer
ended, the transfer register could be the committed set, and the node would
need 814 registers. That changes the interface: coefficients written between
the commit and the end of the transfer would go out with it, and software
would have to wait for ``COMMIT`` to read 0 before writing the next set.

The LMS loop registers stay, because each is one cycle of the budget above,
which the testbench asserts, and placed timing leaves only 65 to 80 ps on the
interpolator and slicer stages. Merging two CORDIC iterations per stage would
save about 190 registers with two dependent adds in a cycle.

We synthesized and placed the held commit together with the direct head
output, and each of them alone, through detailed placement. The committed
flow gives the committed design's figures again at three threads, so the
columns compare like with like:

============================  =========  ===========  ===========  ============
figure                        committed  both         held commit  head output
============================  =========  ===========  ===========  ============
registers                     5,436      5,005        5,053        5,388
ratio to a partition          1.68       1.55         1.56         1.67
cells, detailed placement     25,260     23,140       23,862       23,810
cell area, um2                3,769      3,496        3,520        3,664
centre column density         0.633      0.597        0.601        0.625
setup slack at placement, ps  +63.1      -179.6       -301.9       -128.3
============================  =========  ===========  ===========  ============

The bench passed on the combined change. The worst path of each change is
an error flight from the slicers to ``u_ant0``, the longest of the LMS loop. In the combined
run the slicers' registers stand where they stand in the committed design,
and the repair took out 1,946 buffers where it takes out 314 in the
committed design, so we take the miss to come from the repair of that flight
rather than from the registers removed. Neither change was kept, since the
top must place no worse, and the chain target stays open.

The top's cells take about 3,700 um2 when placed and 3,800 um2 after global
routing. The room left to them (see Floorplan, Top):

==========================================  =======  =====================
area                                        um2      cells
==========================================  =======  =====================
centre column, 68.736 x 96 um               6,599    logic
register files, four of 8.36 x 33.6 um      -1,124
strip at the west edge, 12 x 12.96 um       155      port buffers
corridor under the inner partitions         2,398    repair buffers only
three rows above the partitions             319      repair buffers only
==========================================  =======  =====================

The logic has about 5,600 um2, so the centre column runs at about two
thirds, with the placer held to 60% and the rest spilling into the buffer
rows only where repair needs them.

Floorplan
---------

The strip is 480 x 96 um, fixed by its neighbours. From west to east it
holds ``u_ant0`` (R0), ``u_ant1`` (R0), the centre column of the top,
``u_ant2`` (MY) and ``u_ant3`` (MY). The mirrored pair faces its
centre-facing pins west, towards the centre.

Partition
~~~~~~~~~

The outline was fixed at RTL freeze and the floorplan takes it as a setting
(98.496 x 81.0 um, 7,978 um2, a goal of the specification). It follows from
the placed scan netlist at 52% utilization::

    core area = (scan cell area * (1 + growth) + SRAMs + taps) / 0.52
              = (3,334.5 * 1.01 + 702.2 + 52.5) / 0.52 = 7,928 um2
    height    = 300 rows = 81.0 um
    width     = 7,928 / 81.0 = 97.9 um, rounded up to 98.496 um (57 steps of 1.728 um)

The floorplan stage writes this derivation beside the setting on every run,
and the floorplan check reads the placed utilization against 52% within
1.5%. On the netlist of record 15 the derivation gives 3,334.7 um2 of scan
cells and the same width.

The growth allowance of 1% is the repair growth measured through placement.
The clock tree and hold buffers come on top, in the 0.6% that the outline
rounding leaves (50 um2) and the margin of the target; the routed partition
stands at 55.5%, taps and fill aside (runs/, record 08). The two SRAMs stand back to
back against the north edge, R0 and MY, so both pin columns face the logic.
``sym_data`` enters on the north edge next to them, the 265 centre-facing
ports are spread over the east edge, and the clocks, resets, ring and scan
ports sit on the south edge. Routing uses M1 to M6, with the supply pins on
M6.

Top
~~~

========================  =====================
item                      place (um)
========================  =====================
``u_ant0``                x 1.728, y 12.96
``u_ant1``                x 107.136, y 12.96
centre column             x 205.632 to 274.368
``u_ant2`` (MY)           x 274.392, y 12.96
``u_ant3`` (MY)           x 379.8, y 12.96
corridor                  y 0 to 12.96 (48 rows)
========================  =====================

The channel between ``u_ant0`` and ``u_ant1``, and between ``u_ant2`` and
``u_ant3``, is 6.912 um (four steps of 1.728 um). It has about 444 vertical
tracks on M3, M5 and M7, so the 265 centre-facing ports of ``u_ant0`` use 60%
of it. Narrower channels give the centre column its 68.736 um.

The corridor under the partitions carries the end partitions' traffic
east and west on M2, M4 and M6, because M7 is vertical and M8 and M9 carry
only power. The four register files stand in a row along the centre
column's north edge, 3 um below the die edge, all unmirrored, so that each
pin column faces a gap of its own of about 8.3 um. Each is 8.36 x 33.6 um
with its pins on the west side, 1,124 um2 for the four. A mirrored copy puts
its pins off the M5 track grid, since the width is not a multiple of the
track pitch. The longest flight of
the LMS loop runs from ``u_ant0``'s east edge down the channel, along the
corridor and into the centre column, about 230 to 270 um of route. The
partition registers its centre-facing ports, so each flight has a cycle of
its own as the budget plans, and takes about 560 ps of it.

The top's cells are placed in the centre column and in the corridor under
the inner partitions. Rows are cut out of the rest, so that no cell can
stand there:

- the channels, which carry the end partitions' ports to the corridor;
- 6 um of corridor on either side of each channel's mouth, where that
  traffic turns;
- the corridor under the end partitions, apart from a 12 um strip at the
  west edge for the buffers of the ring and scan ports. Logic placed there
  talks to the centre column over the corridor under the inner partitions,
  whose horizontal tracks the end partitions' ports already take.

The corridor under the inner partitions and the rows above the partitions
take only the buffers that repair puts on the wires that pass there. Soft
blockages keep the placer's logic out of them. The corridor under the end
partitions was open to cells at first, and global routing then left 1,956
overflows (runs/, record 09).

Clock gating and memory clocks
------------------------------

A slot reaches the datapath at most every second cycle, and in the workload
run on 38% of cycles. In release 1.1 the partition's column and LMS
registers and the top's slicer and Wiener registers were clocked in every
cycle and reloaded the value that they held on the other 62%, and every
memory clock ran in every cycle. The memories' Liberty views charge 1.345 pJ
on each edge of each clock pin whatever the enables, 2.69 mW per pin at
1 GHz (runs/, record 17). Release 1.2 gates these clocks:

=================  ==========================================  ==========  ======================================  =====
level              registers or memory                         flops       gate enable                             gates
=================  ==========================================  ==========  ======================================  =====
partition          each 256x32 SRAM                            (memory)    the bank's chip enable                  2
partition          column products, per stream                 4 x 192     ``regressor_valid``                     4
partition          column terms, per stream                    4 x 100     the column's ``product_valid``          4
partition          LMS products, per stream                    4 x 120     ``error_taken``                         4
partition          LMS gradients, per stream                   4 x 64      the LMS's ``product_valid``             4
partition          LMS updates, per stream                     4 x 64      ``gradient_valid``                      4
top                each register file, read and write clocks   (memory)    ``fetch``, ``store``                    8
top                slicer input, per stream                    4 x 128     ``partial_valid`` of partition 0        4
top                slicer sum, per stream                      4 x 36      the input register's valid              4
top                Wiener stage 1 (with the coefficients)      216         ``emit``                                1
top                Wiener stage 2                              276         stage 2 advances and stage 1 is valid   1
top                Wiener head                                 48          the head advances and stage 2 is valid  1
=================  ==========================================  ==========  ======================================  =====

- Every gate is the clock-gate wrapper (``ICGx1`` with its test enable on
  ``scan_en``), so it is transparent in shift and runs on its enable in
  capture, as the tap and bank gates of 1.0 do. The Wiener registers had
  enables already, so their gates replace 540 enable multiplexers.
- The core reset is ORed into the enables of the column, LMS and slicer
  stages, as into the tap gates. These stages have no reset of their own
  and ran freely in 1.1, so a reset flushed them with the cleared
  regressors and taps. Clocked through the reset they are flushed the same
  way, and ``partial_data`` reads zero after it (interface specification,
  Partition ports).
- A gated stage loads at exactly the edges at which the stage of 1.1 loaded
  a valid slot, and holds it until the next one. Each consumer reads it only
  while it holds that slot: a stage reads its input stage in the cycle of
  the input's valid, the taps read the update only with ``update_valid``,
  and the output buffer and error register read the sum only while it holds
  its slot. Every value that the ports show with its valid is therefore
  unchanged. Between slots ``partial_data`` now holds the last slot, where
  1.1 showed new taps times the old regressor.
- The LMS loop keeps its cycles: the update reaches the taps 11 cycles
  after the regressor register and is accumulated in one.
- Not gated: the partition's regressor delay line (224 flops), whose delay
  counts cycles, not slots; the LMS error input register, whose enable would
  come from a port; the ``partial_data`` port register and the Wiener output
  copy, which load from held stages and so change only once a slot; the
  derotator. The tap and bank gates of 1.0 stay.
- A memory's gate stands beside its clock pin. Before the tree is built its
  clock input comes off the net in place of the memory's pin, and after it
  the gate is fed where the leaf buffer nearest the pin is fed and takes a
  leaf-strength size (``ICGx4``), so that the memory is clocked near the
  leaf arrival of the registers around it, as in 1.1. Nothing rebalances
  the tree after that, so the arrival at each memory pin and the hold at
  the memories' inputs at FF, in the functional and shift modes, are read
  from the clock figures and the sign-off's timing (runs/, record 18). The
  read data of both memories holds while their clocks are stopped, as with
  the enables low.
- Every gate enable is a register output or a few levels of logic on
  registers (``chip_enable``, ``fetch``, ``store``, ``emit`` and the Wiener
  advances), set up at the gate's clock pin, which stands a leaf buffer
  ahead of the registers. The slicer gates take ``partial_valid`` of
  partition 0 across the strip, where 1.1 took it into the acquisition's
  flops. Their setup at SS is read from the sign-off's timing in every mode
  (runs/, record 18).

The gates add 22 cells to a partition (about 7 um2, against a window of
about -140 to +95 um2 around 1.1's placed cell area at 52% utilization) and
19 gates and four valid registers to the top. At 1.21 uW of clock power per
ungated flop on the 62% of cycles without a slot (runs/, record 17), the
gated registers save about 1.6 mW in a partition and 0.9 mW at the top,
plus the leaf buffers below the gates (0.6 and 0.35 mW, not measured
before the change), and the memory clocks 3.33 mW of SRAM clock charge per
partition and 14.25 mW of register file clock charge at the top. The goals
are 15.5 mW (8.65 mW logic) and 95.9 mW (6.9 mW of the top's own logic),
so the top's logic goal rests on the leaf buffers and is judged on the
sign-off's power run. Sizing and threshold voltage are left as the flow sets them.

Spare cells
-----------

Both levels carry spare groups in their base layers, so that a fix after
the base layers are fixed can be made in metal. Spares are physical cells
like taps, fill and decap: they serve no function until a change wires them
in. That is the one exception to the rule that every cell serves the
function, and we make it because a change without them is a full re-spin.

Each group holds the cells of a small fix, all RVT (counts in parentheses
for the top's centre column):

==============  =====  ===============================================
cell            count  used for
==============  =====  ===============================================
``SDFHx1``      1 (2)  a status bit, a counter bit or a delayed enable,
                       of the chains' type
``NAND2xp5``    2      AND and OR terms with the inverters
``NOR2xp33``    2      the same, and a sticky set
``INVx1``       2      polarity
``AOI22xp5``    1      a hold-or-load multiplexer, a clear over a set
``OAI22xp5``    1      a corrected condition of two terms each
``XOR2xp5``     1 (2)  a counter's toggle, a compare, a polarity fix
``BUFx4f``      1      a wire across a group pitch (16 to 23 um)
``TIEHIx1``,    1, 1   the group's own input levels
``TIELOx1``
==============  =====  ===============================================

The flop has only QN and no reset, so a fix builds its reset into the data
and works on the inverted state. A gated enable takes a NAND or NOR and an
inverter. A counter bit takes the flop, D = NOR(reset, XOR(QN, carry in)),
and a carry out of NOR(QN, INV(carry in)), five cells. A sticky status bit
stores its inverse with D = AOI22(keep, QN, keep, set) and keep =
NOR(reset, clear), three cells. A corrected condition takes an AOI22 or
OAI22 and an inverter. Each fits in half a group. The groups of the top's
centre column, which holds its control and status registers, take a second
flop and XOR, so that a change of a few register bits finds its flops
within two or three groups.

Grid
~~~~

Groups stand on a regular grid over each level's logic areas, at the
centres of its cells, so that no standard cell there stands more than 15 um
from the nearest group. A grid point that falls on a memory or its halo
moves to the nearest side of it, 1.5 um past the halo. Memories that stand
together, such as the partition's back-to-back pair, count as one block, so
that a point never moves onto the next memory.

==========  =========================================  ======  ======  =========
level       area                                       grid    groups  worst
==========  =========================================  ======  ======  =========
partition   core, 98.496 x 81.0 um                     6 x 4   24      13.0 um
top         centre column, x 205.632-274.368,          4 x 5   20
            y 12.96-93.96
top         corridor rows between the channel          11 x 1  11      13.7 um
            mouths, x 113.136-366.864, y 0-12.96                       (both)
==========  =========================================  ======  ======  =========

The worst distance is that of the 1.2 placement to the grid points. A 5 x 4
grid in the partition reaches 14.1 um and 10 groups along the corridor
14.2 um, too close to 15 um once the groups are made legal. In the centre
column, a 4 x 4 grid put two of its rows among the register files, whose
groups move into the gaps between them, and a routed cell below the last
file stood 15.3 um from a group. The fifth row puts a grid row just below
the files. The spares are 312 cells in a partition (1.2% of its 26,843) and
443 at the top (1.7% of 26,645). The placement check measures the worst
distance again on each routed layout, to the centre of each group's cells.

The top leaves out by name the rows that hold only port buffers: the west
port strip (x below 12 um in the corridor), the edge margins beside the end
partitions and the three rows above the partitions, where the buffers of
the symbol inputs stand over the partitions' pins. No logic of the top
stands there, and no fix would place a gate in them.

Ties, names and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a group goes to the group's tie cells, NAND and AOI inputs
to ``TIEHI`` and all others to ``TIELO``. Outputs are left open. The flop
has its clock, data, scan input and scan enable on ``TIELO``, so it stands
off the clock tree and off the chains. Names begin with ``spare_``, then
the group (``spare_g07``) and the cell's use (``spare_g07_nand1``), and the
tie nets are ``spare_g07_high`` and ``spare_g07_low``.

The groups are inserted by flow/spares.tcl at the start of detailed
placement, after global placement and the chains' stitch and before the
trees. The detailed placement makes them legal with the rest, and they are
then fixed. The gates and the tie nets are ``dont_touch``. The flops are
not, because a flop that cannot be touched stops the tree builder, so they
are held by their fixed placement alone. The placement check of the project
(``make check-spares``) gives each level's spares by cell and the largest
distance from a standard cell to a group, and confirms against the detailed
placement that no spare moved, changed cell or went. The size, SLVT and
hold-buffer figures count spares apart.

Utilization counts the spares' area, about 0.3 points in a partition, which
stays within 52% plus or minus 1.5 points.

Using a group
~~~~~~~~~~~~~

A change comes as an RTL patch. Its resynthesized cones are mapped onto the
spare cells nearest the logic that they join, and only the changed nets are
routed again, in M1 to M6 in the partition and M1 to M7 at the top. The
cells, their places and the fill stay those of the base layers.

- A gate is taken off its tie nets and wired in place. A gate left over
  keeps its ties.
- A spare flop's clock pin moves from ``TIELO`` to the nearest leaf net of
  the tree that clocks the new register (the core tree for a core register,
  the ring tree for a ring register), driven by the leaf buffer nearest the
  group, so it is clocked with the registers around it. The leaf must not
  lie behind a clock gate, since three quarters of a partition's flops do
  and a flop there loads only with that gate's enable. The stage does not
  check this yet, so each change is read for it.
- Its scan enable joins ``scan_en``, and it is stitched into the nearest
  chain of its level, on that chain's phase (the partition's phase in a
  partition, phase 0 at the top), between two consecutive flops of its own
  tree where one link allows it, because a link into the other domain is
  timed as a crossing in the functional mode. The flop's QN inverts like
  every other stage, and the chain definition file grows by that flop.
- Hold at a new flop is met with the group's buffer or spare inverter pairs
  where the router's delay is not enough.
- Once a change uses a spare, it serves the function and counts in the
  size, SLVT and hold-buffer figures like any other cell.

``make eco`` carries out each patch in ``eco/`` in this way on the routed
partition (``12_eco``), and leaves the partition's own build untouched:

- The patched copy of the RTL is synthesized with the partition's script and
  settings. Its netlist is the reference of the change's equivalence check.
- A register has changed when its next state differs from that of the
  partition's first synthesis on 4,096 random states and inputs, or, where
  it now reads other inputs, over a full truth table of up to 20 inputs
  (beyond that it is taken as changed). A change that reads the same inputs
  and shows in fewer than about one pattern in 4,096 is missed, and the
  equivalence check of the change then fails. A register that is new in the
  patched netlist is always wired in.
- Each changed cone is cut at register outputs, ports and routed nets whose
  function it repeats. A cut at a routed net is taken only when a full truth
  table over at most 16 inputs proves it equal. The rest is mapped by ABC
  onto NAND2, NOR2, inverter, AOI22, OAI22 and XOR2 gates, by depth.
- Each gate takes the free spare of its kind in the group nearest the
  logic that it joins. A NAND or NOR gate with joined inputs stands in for
  an inverter where a group has none left.
- The touched nets are routed again by the incremental global router and
  the detailed router. Fill stays in place.

The change's DEF, GDS, SPEF, chain definition and views are written to
``build/meq_antenna/eco/NAME/``, with the spare cells used, the nets routed
again and the worst slacks of each mode and corner in ``eco.figures``. The
stage stops on a changed output port, a changed register that is not a plain
D flop in the new netlist, and a gate that no spare covers. It does not see
a register that only changes clock, and it adds no hold buffer.

Power
-----

Bumps lie on a 50 um grid over the strip, ten columns from x 15 to 465 and
two rows at y 23 and 73, VDD and VSS alternating. We assume a 16 um pad over
each bump, joined to every M9 strap of its net that lies wholly under it.
M9 and M8 carry the supply alone, so each is covered with straps of 2 um, the
widest that the rules allow, VDD and VSS alternating every 3.2 um. M7 straps
of 0.544 um every 5.4 um take the supply down to the partitions' M6 supply
pins and the centre column's grid, whose M5 and M6 straps stand every 2.16
um, twice as dense as a partition's, since its logic is about twice as dense
and the four register files draw about 8 mW each. Each register file also
has M5 straps of its own every 1.08 um over its M4 supply bars.

At sign-off the top dropped 9.1% (VDD) with pairs of 1.6 um straps every
25 um at the bump columns and rows, 3.76% with the dense upper mesh and one
feed point a bump, and 1.37% (VSS 1.44%) with the grid above and the feed
points under each pad (runs/, records 10 and 11), against 1.6% at the
measured power.

The static IR limit of 3% per rail at 1.25 times each workload's peak is
shared as 2.0% for the top and 1.0% for the partition, that is 1.6% and 0.8%
at the measured power, since their drops add. SRAM power for IR is 1.5 mW
per 256x32 and 2.5 mW per 128x64 in ``func`` and 0.2 mW each in ``shift``.
The sign-off adds the limits' figures to the memory models' own Liberty
power, so it counted 4.33 mW for each 256x32 and 8.03 mW for each 128x64 in
``func`` up to release 1.1, and 2.67 and 4.46 mW in release 1.2, whose
memory clocks stop with their enables (runs/, record 18).

Our shift IR check takes its activity by propagation at TT. Register
outputs, scan inputs and partition outputs toggle in half of the shift
cycles, and the other inputs are held. The memories hold random words and
are clocked in every shift cycle, so a read data bit toggles in half of the
cycles with a read. The chance of a read is the product of the propagated
duties of the memory's enables (``ce_in`` high and ``we_in`` low for the
SRAM, ``ren_in`` high for the register file).
