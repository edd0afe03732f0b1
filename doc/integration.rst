Devonport-MEQ integration notes
===============================

These notes are for the integrators of the front end, the LDPC decoder and
the chip's test controller. Ports and registers are specified in the
interface specification.

Release 1.2
-----------

Release 1.2 lowers the block's power and changes nothing that a neighbour
connects to: the ports, pin shapes, pin order, outline, the 28 scan chains
and their phases, the timing views' kinds and the constraint files are as in
1.1. The datapath stages and every memory clock are gated (design plan,
Clock gating and memory clocks). The top is placed and routed afresh, so its
cells, wires and chain orders differ from 1.1.

* The top's four chains hold 1,363 to 1,364 flops (1.1: 1,359 to 1,372), and
  a full load takes 1,364 shift cycles. The partitions' chains are unchanged
  in length (538 to 539).
* Every new clock gate is transparent while ``scan_en`` is high, so shift is
  as before. In capture the gates follow their enables.
* The partition's ``partial_data`` now holds the last slot between slots,
  where 1.1 showed changing values. It is read only with ``partial_valid``.

Power, as measured at sign-off (workload run ``test=workload`` over its
28.7 us, core clock 1 GHz, ring clock 100 MHz, corner TT at 0.7 V, activity
from a run without cell delays):

===============================  ================  ================
figure                           ``meq_antenna``   ``meq_top``
===============================  ================  ================
functional power                 12.75 mW          75.27 mW
of it memories                   5.34 mW           17.86 mW and the
                                                   four partitions
of it logic                      7.41 mW           6.39 mW
shift, mean supply current       -                 28.6 mA (20.0 mW)
shift, peak in a 10 ps bin       -                 151.2 mA
shift, peak over 100 ps          -                 99.0 mA
===============================  ================  ================

The shift figures are from ``make shift-current`` (eight shift periods of
5 ns with random data on all 28 chains, routed netlists, TT) and cover the
whole block with its four partitions. Of the saving against 1.1 (5.52 mW
per partition, 37.60 mW in all), the memory models' charge on each clock
edge gives 3.33 mW per partition and 14.25 mW at the four register files,
because the memories' clocks now stop with their enables. The kit's models
charge 1.345 pJ on every clock edge whatever the enables, so a memory with
a real clock-edge charge below that would save less. The rest is logic:
2.19 mW per partition and 1.27 mW in the top's own cells.

Release 1.1
-----------

Release 1.1 changes one behaviour. A ring write to ``STATUS`` clears its
error bits 1 to 3 where the written bits are 1, with traffic running
(interface specification, Clearing the error bits). In 1.0 they stayed set
until a core reset. Firmware can now clear an error and watch for the next.

The change was made as an ECO on the routed 1.0 top (runs/, record 16). The
top's ports, pin shapes, pin order and outline, the placement of every 1.0
cell and the clock tree are unchanged, which the sign-off's frozen check
holds against the 1.0 top. The partition is not touched, and its views are
the same files as in 1.0.

* The ECO adds 42 cells to the top and removes 4. They are 13 scan flops (9
  of the ring domain in ``u_ring_node``, 4 of the core domain in
  ``u_clear_sink``), 28 gates and one hold buffer. The 4 removed gates were
  the next-state logic of ``STATUS`` bits 1 to 3.
* The 13 flops take their clocks from existing leaf nets of their own trees,
  and join the top's chain 1 (``scan_in[1]`` to ``scan_out[1]``), which now
  holds 1,372 flops. A full load takes 1,372 shift cycles.
* The clear crosses from the ring domain into the core by a four-phase
  handshake, like the pilot set. Its transfer register matches the existing
  ``*held_data*`` bound of the top's constraints, so the constraint files are
  the same as in 1.0.
* The hand-off SDCs are plain SDC from this release on (Constraints, below).

Bring-up sequence
-----------------

1. Run ``core_clk`` and ``ring_clk``. Hold ``scan_en`` and ``test_mode`` low.
2. Assert ``core_rst_n`` and ``ring_rst_n`` for at least four cycles of
   their own clocks. Both resets are asynchronous at the ports and take
   effect, and end, two rising edges after the port changes. A core reset
   that overlaps the ring reset ends three core edges after ``ring_rst_n``
   rises, if that is later.
3. Release ``ring_rst_n``, then ``core_rst_n``. The order does not matter
   for correctness. The ring nodes see the core's ``config_valid`` low and
   send their current values, which loads the default pilot set and step
   sizes within about ten ring cycles.
4. Program the pilot set (``SPACING``, ``C0``, ``C1``, ``C2``) and commit it
   (``COMMIT`` bit 0), then the step size of each partition (``MU_SHIFT``).
   Poll ``STATUS.config_valid`` and ``COMMIT`` bit 0 (busy) until the
   transfer has landed.
5. Start the symbol stream. Symbols before the first data symbol and the
   block start after it are dropped. ``STATUS.acquired`` rises once the
   pilots have trained the equalizer.

The decoder may hold ``fec_ready`` low for up to 512 cycles at full rate
without loss. Longer stalls drop whole data slots (all four streams) and set
``STATUS.overflow``.

Scan protocol
-------------

* ``scan_en`` and ``test_mode`` change only while every clock is stopped.
* Shift: ``scan_en`` = 1, ``test_mode`` = 1. The tester drives
  ``shift_clk_ph0`` .. ``shift_clk_ph4`` at 200 MHz with rising edges 1 ns
  apart, phase 0 first. Chains 0 to 3 shift on phase 0 (the top) and chains
  4 + 6k to 9 + 6k on phase k + 1 (``u_antk``). ``scan_in`` is sampled and
  ``scan_out`` driven with 2 ns budgets against the chain's phase.
* Capture: ``scan_en`` = 0, ``test_mode`` = 1. ``core_clk`` clocks every
  flop, the ring domain included.
* The scan flops have an inverting output, so each chain inverts at every
  stage. The chain definition file of the hand-off (``LEVEL.chains.txt``)
  lists each chain's ports, phase, clock, length, polarity at ``scan_out``
  and cells in order. At the top the chains are regrouped by clock leaf
  after the tree, so the file, not the stitch order, gives the order.
* The top's chains hold 1,371 to 1,372 flops and the partitions' chains 538
  or 539, so a full load takes 1,372 shift cycles.

Pin orders
----------

The pin orders below are those that the floorplan script places. The pin
order file of the hand-off (``meq_top.pins.txt``) is the reference, with
every port's edge, place along it, layer and position.

North edge (front end), west to east. Each antenna's lane stands over its
partition, so the mirrored pair has its bits in falling order:

================================  ================  ===============================
ports                             x (um)            order west to east
================================  ================  ===============================
``fe_data[19:0]`` (antenna 0)     25.3 to 28.0      bit 0 (Q[0]) to bit 19 (I[9])
``fe_data[39:20]`` (antenna 1)    130.7 to 133.5    bit 20 to bit 39
``fe_valid``, ``fe_pilot``,       239.8 to 240.2    as listed
``core_clk``, ``core_rst_n``
``fe_data[59:40]`` (antenna 2)    346.6 to 349.3    bit 59 to bit 40
``fe_data[79:60]`` (antenna 3)    452.0 to 454.7    bit 79 to bit 60
================================  ================  ===============================

South edge (decoder), west to east, under the centre column:
``fec_data[0]`` at x 207.9 up to ``fec_data[95]`` at x 270.7, so stream 0
(bits 23 .. 0) is westmost, then ``fec_ready`` (271.4) and ``fec_valid``
(272.0).

West edge (test controller and register ring), south to north, all within
the corridor's height:

==============================  ===============
ports                           y (um)
==============================  ===============
``ring_clk``                    0.6
``ring_in_data[7:0]``           0.7 to 1.7
``ring_in_valid``               1.9
``ring_out_data[7:0]``          2.0 to 3.0
``ring_out_valid``              3.2
``ring_rst_n``                  3.3
``scan_en``, ``test_mode``      3.5, 3.6
``shift_clk_ph0`` .. ``ph4``    3.8 to 4.3
``scan_in[27:0]``               4.5 to 8.4
``scan_out[27:0]``              8.5 to 12.4
==============================  ===============

Bus bits rise from south to north. North and south pins are on M5, west
pins on M4.

Supply
------

The top takes its supply from bumps on a 50 um grid, two rows at y 23 and
73 um and ten columns from x 15 to 465 um, VDD and VSS alternating in both
directions. M9 (vertical) and M8 (horizontal) are covered with 2 um straps,
VDD and VSS alternating every 3.2 um, running to the die's edges. Below them,
M7 straps stand every 5.4 um and M5 and M6 straps every 2.16 um, and each
register file has M5 straps of its own every 1.08 um.

We assume a square pad of 16 um over each bump, joined by vias to every M9
strap of its net that lies wholly under it (two or three straps). The bump
table (``bumps.tsv`` beside the top's layout, written by flow/3_pdn.tcl)
lists the feed points that the IR analysis takes: points 2 um apart along
each of those straps, within the pad. A pad that joins fewer straps, or a
bump that lands on one strap alone, must be analyzed again: with one point
at each bump the top's drop was 8 mV higher (run record on the top's
supply grid).

The sign-off's IR check takes each memory's power as the memory model's
Liberty power plus the limits' figure for that memory (2.5 mW for a
``fakeregfile_128x64``, 1.5 mW for a ``fakeram7_256x32``). With the memory
clocks gated in 1.2 the Liberty power follows the enables, and the check
counts 4.46 mW for each register file and 2.67 mW for each SRAM in the
workload (8.03 and 4.33 mW in 1.1). The requirements give 2.5 and 1.5 mW in
all, so the check runs above the memory power that they state and bounds
the drop at it. The functional drop is 0.82% (VDD) and 0.88% (VSS) at the
top and 0.20% in a partition (runs/, record 18).

In shift the block draws 28.9 mA on average from VDD at TT (0.7 V), with
random data on every chain and random words in every memory (runs/, record
19, ``make shift-current``). The current comes as one burst after each
phase's rising edge, up to 99.0 mA over 100 ps, and a spike of up to
151.1 mA in a 10 ps bin at the top's falling clock edge. A partition's
burst peaks at 95 to 100 mA, 380 to 390 ps after its phase. The figures
include 0.2 mW for each memory as a constant (3.4 mA). They leave out
leakage (0.4 mA), short-circuit current beyond the Liberty internal energy,
the memories' own switching, and the package and decoupling capacitance,
which smooth the 10 ps peaks. Delays are the timer's TT values without
crosstalk or variation.

Hand-off views
--------------

``make handoff`` collects the views of both levels into
``build/handoff/meq_antenna/`` and ``build/handoff/meq_top/``. It copies what
the layout flow and our own checks have built. Every layout stage that a view
rests on is checked by its stamp first and runs again only where its inputs
have changed. ``SHA256SUMS`` in each folder lists the checksums of the files
beside it.

A chip that places ``meq_top`` as one block needs only the top's GDS, LEF and
Liberty views. Flat timing and gate-level simulation also need the
partition's netlist and SPEF, since the top's netlist instantiates
``meq_antenna`` four times.

.. list-table::
   :header-rows: 1

   * - file (LEVEL is ``meq_top`` or ``meq_antenna``)
     - make target
     - made from
     - notes
   * - ``LEVEL.gds``
     - ``top-views``, ``antenna-views``
     - the final DEF and the kit's cell layouts, merged by KLayout, and at
       the top the partition's GDS
     - The top holds ``meq_antenna`` four times, ``u_ant0`` and ``u_ant1``
       unmirrored (R0), ``u_ant2`` and ``u_ant3`` mirrored about the vertical
       axis (MY). The memories (``fakeram7_256x32``, ``fakeregfile_128x64``)
       are empty cells of their own names, because the kit's memories have no
       drawn layout, and must be replaced by cell name. Pin shapes are also
       drawn on their metal layer. The file holds no time stamps.
   * - ``LEVEL.lef``
     - ``top-views``, ``antenna-views``
     - the routed database
     - An abstract of class BLOCK. The partition shows its true shapes within
       1 um of its edge, with its own metal on each pin joined to the pin, and
       is closed further in on M1 to M6. Its supply pins are on M6. The top is
       closed on M1 to M9, and its supply pins include the M8 and M9 straps
       that the bumps land on.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``top-views``, ``antenna-views``
     - the routed database and ``LEVEL.spef``, timed with the level's flow
       constraints less the driving cells, one session per corner
     - See below.
   * - ``LEVEL.v``
     - ``top-views``, ``antenna-views``
     - the routed database, without taps, fill and decap cells
     - Holds the clock trees, the hold buffers and the scan flops, and no
       supply connections. The top's netlist instantiates ``meq_antenna`` and
       ``fakeregfile_128x64`` without defining them.
   * - ``LEVEL.spef``
     - ``top-views``, ``antenna-views``
     - the extraction of the routed database
     - One file for every corner (see below). The top's file covers the top's
       own nets. The partition's file is read once for each instance
       (``read_spef -path u_antk``).
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - ``handoff``
     - the constraints of the three sign-off modes, resolved on the routed
       database and SPEF by flow/handoff_sdc.tcl
     - Plain SDC (see below). Each mode is read in a session of its own. The
       top's shift mode comes as one file per corner
       (``meq_top_shift_SS.sdc``, ``_TT``, ``_FF``).
   * - ``LEVEL.chains.txt``
     - ``chain-definitions``
     - the stitched chains (at the top in their order after the tree),
       checked link by link against ``LEVEL.v``
     - Each chain's scan ports, shift clock (with its phase at the top),
       enable, length, polarity at ``scan_out`` and cells in order. The top's
       file also holds the partitions' 24 chains under their instances.
   * - ``LEVEL_ir_func.png``, ``LEVEL_ir_shift.png``
     - ``ir-pictures``
     - the sign-off's power and IR run (functional), our own shift IR check
       (shift)
     - See below.
   * - ``LEVEL.pins.txt``
     - ``pin-orders``
     - the routed database
     - Every signal port with its edge, its place along the edge, direction,
       layer and the centre of its shape. A partition placed MY shows its east
       ports on the west and reverses its north and south orders.
   * - ``LEVEL_spares.tsv``
     - ``spare-tables``
     - the routed DEF, by checks/spare_check.py
     - Every spare cell with its group and place (Spare cells, below).

Constraints
~~~~~~~~~~~

The project's mode files are written for the level's own netlist, read flat
or with its partitions as netlists. The top's functional file also serves
with the partitions read as their Liberty views. The hand-off files are
written from them for the netlist of the hand-off, the top's with its
partitions read as their Liberty views. Times are in ps and loads in fF.
Every mode sets the following:

* Every clock has an uncertainty of 30 ps for setup and 8 ps for hold.
* Cells and nets are derated by 5% early and late, and the memories by 10%,
  since they have a typical view only (``fakeram7_256x32`` in the partition,
  ``fakeregfile_128x64`` in the top).
* Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded
  with 4 fF.
* Port budgets count from the mean arrival of their clock at the level's
  registers, so that a budget holds whatever the insertion delay.

In the project's files the mean arrival comes from the sign-off command's
helper (``source /opt/signoff/sdc.tcl``, ``at_mean_arrival``), and before a
clock tree exists the budgets count from the ideal edge. The hand-off files
are plain SDC and need no helper:

* ``make handoff`` writes them from the project's files on the routed
  database and its SPEF, at SS, TT and FF. Every query, loop and variable
  is resolved to explicit object names, and clocks are propagated.
* Each budget names its reference with ``-reference_pin``: the register
  clock pin whose arrival is nearest the mean of its clock at every corner,
  as the helper chooses it. The header of each file names these pins with
  their arrival and the mean at each corner, and the database, SPEF and run
  (stage stamp and commit) that gave them.
* At the top, shift phases 1 to 4 clock only the partitions, so no register
  of the top can serve. Their budgets count from the mean arrival at the
  partition's registers (the arrival at its clock pin plus the insertion
  that its timing view states), written as numbers in one file per corner.
* ``make handoff`` then reads every file in the open timer (``sta``) on the
  level's netlist, with no helper, and fails on any error or warning, any
  command that is not SDC, and any ``source``. ``make check-handoff-sdc-bad``
  shows the reader failing on the committed ``meq_top_func.sdc``.

=================  ===========================================  ==============================
mode               clocks (period in ps)                        case analysis
=================  ===========================================  ==============================
func               ``core_clk`` 1000, ``ring_clk`` 10000        ``scan_en`` 0, ``test_mode`` 0,
                                                                shift clocks 0
shift, top         ``shift_clk_ph0`` .. ``shift_clk_ph4``       ``scan_en`` 1, ``test_mode`` 1,
                   5000, rising at 0, 1000, 2000, 3000, 4000    ``core_clk`` 0, ``ring_clk`` 0
shift, partition   ``shift_clk`` 5000, rising at 0              as at the top
capture            ``core_clk`` 1000                            ``scan_en`` 0, ``test_mode`` 1,
                                                                ``ring_clk`` 0, shift clocks 0
=================  ===========================================  ==============================

In func the ring domain's registers are timed on ``ring_clk`` alone and the
core's on ``core_clk``. The two clocks are asynchronous, and their
crossings are bounded as listed below. In capture ``core_clk`` clocks every
register, the ring domain's too. The partition's shift clock is moved to its
phase by the top.

Port budgets of the top are given below as maximum delays in ps, with every
minimum at 0. A budget names its clock where that is not ``core_clk``.
"bound" marks a ``set_max_delay -ignore_clock_latency`` with the hold check
removed, which a port gets where no clock of the mode stands behind it.

=======================================  ================  =========================  ==========
ports                                    func              shift                      capture
=======================================  ================  =========================  ==========
``fe_data``                              in 400            bound 1000                 in 400
``fe_valid``, ``fe_pilot``               in 400            in 2000, ph0               in 400
``fec_ready``                            in 450            in 2000, ph0               in 450
``fec_data``, ``fec_valid``              out 450           out 2000, ph0              out 450
``ring_in_data``, ``ring_in_valid``      in 4500, ring     in 2000, ph0               in 400
``ring_out_data``, ``ring_out_valid``    out 4500, ring    out 2000, ph0              out 450
``scan_in``, ``scan_out``                bound 2000        2000, the chain's phase    bound 2000
``core_rst_n``, ``ring_rst_n``           bound 1000        bound 1000                 bound 1000
=======================================  ================  =========================  ==========

Here "ring" is ``ring_clk`` and "ph0" is ``shift_clk_ph0``. The 400 ps and
450 ps budgets are those of the front end and the decoder, 4.5 ns is the
ring's, and the 2 ns of shift is the tester's.

The partition's budgets are its share of the top's paths:

==================================  ===============  ========  ========
ports                               func             shift     capture
==================================  ===============  ========  ========
``sym_data``                        in 450           in 2500   in 450
centre-facing inputs and outputs    700              2500      700
``core_rst_n``                      in 600           in 2500   in 600
``ring_rst_n``                      in 600, ring     in 2500   in 600
``ring_in_*``, ``ring_out_*``       5500, ring       2500      700
``scan_in``, ``scan_out``           450              2500      450
==================================  ===============  ========  ========

The centre-facing ports are ``sym_valid``, ``sym_pilot``,
``antenna_index``, ``phase_*`` and ``error_*`` in, and ``pilot_*`` and
``partial_*`` out. In shift every port counts against ``shift_clk``. The
450 ps on ``sym_data`` is the front end's 400 ps and the top's port buffer.
The 700 ps covers the longest flight to the centre column with the top's own
register, and 2.5 ns is the tester's 2.0 ns and up to 500 ps of run from the
top's west edge. The resets reach the partition already synchronous.

The exceptions, each with its reason written beside it in the files:

.. list-table::
   :header-rows: 1

   * - paths
     - setting
     - modes, levels
     - reason
   * - ``ring_clk`` to the ``core_clk`` synchronizers' first stages, and the
       reverse
     - bound 1000
     - func, both
     - Requests, acknowledges and status read-backs cross only into a
       two-flop synchronizer, and one core cycle keeps each well inside the
       handshake that follows.
   * - transfer registers (``held_data``) to ``core_clk``
     - bound 1000
     - func, both
     - The register holds still from its load until the acknowledge returns,
       and the core loads it two synchronizing flops after the request.
   * - scan links from one domain into a flop of the other
     - bound 1000
     - func, top
     - Chains are stitched by place, so a link can cross domains. With
       ``scan_en`` low no flop takes its scan input, so the link carries
       nothing that is captured.
   * - ``core_rst_n``, ``ring_rst_n``
     - bound 1000
     - all, top
     - Both are asynchronous at the pins and reach only the first stage of
       their synchronizers.
   * - ``scan_in``, ``scan_out``
     - bound 2000
     - func and capture, top
     - With ``scan_en`` low the chain ends carry nothing that is captured,
       and the bound only keeps their wires short.
   * - ``fe_data``
     - bound 1000
     - shift, top
     - The lanes reach only the partitions, and a budget against a phase that
       clocks no flop of the top would count from the ideal edge.
   * - ``core_clk`` arcs of each partition's timing view to its ring ports
     - disabled
     - func, top with partition views
     - The view keeps the capture arcs that ``test_mode`` closes inside the
       partition. Read flat, the partition has no such arcs.

Liberty views
~~~~~~~~~~~~~

A Liberty view is the timing model of a routed level, taken from its
database and SPEF. It gives the ports' arcs only: setup and hold of each
input against the clocks that capture it, clock to output, and pulse width
and period at the clock pins. Paths inside the level do not appear, since
they are closed at its own sign-off.

* Each corner's view is written in a session with only that corner's cell
  libraries loaded. With several corners loaded, the fast view took the
  slow clock-to-output, which hides hold at the level above.
* The constraints that the view is written from set no driving cell, since
  the level above drives the ports itself and a driver would be counted into
  every arc (about 25 ps on ASAP7).
* The arcs are plain delays, without derates or clock uncertainty. The level
  above applies its own OCV derates and uncertainty to them.
* The view holds the arcs of every mode at once, since it is written with
  every clock defined and ``scan_en`` and ``test_mode`` free. Arcs against a
  clock that a mode stops drop out with that clock. Case analysis at the level above does not
  reach a mux inside the view, so arcs that such a mux closes must be
  disabled there (see the last exception above).
* ``scan_en``, ``test_mode`` and the top's resets have setup arcs and no
  hold arcs, since they are static in each mode or asynchronous.
* Every clock pin carries ``min_clock_tree_path`` and
  ``max_clock_tree_path``, the earliest and latest insertion from the pin to
  the level's registers, indexed by the slew at the pin. The level above
  balances its own tree against their mean, as the top does at each
  partition's ``core_clk`` pin.
* The corners are the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C,
  FF at 0.77 V and 0 C. The memories have a typical view only, which serves
  every corner, so any arc through a memory is an estimate.
* The views carry no power figures.

Parasitics
~~~~~~~~~~

We extract once, in the last layout stage. The ASAP7 kit has one set of
extraction rules and no RC corners, so the wires are the same at SS, TT and
FF and one SPEF serves all three. The hand-off carries it once, as
``LEVEL.spef``, and ``make handoff`` fails if the flow ever writes corner
copies that differ. The Liberty views of all three corners were written with
this same file.

IR maps
~~~~~~~

Each map shows the static drop of both rails at 1.25 times the workload's
peak power, coloured against the level's share of the 3% limit: 2.0% for the
top and 1.0% for the partition, at 0.70 V. Areas over the share are drawn
in magenta, and the worst instance of each rail is marked.

* The functional map takes the power of the testbench's sustained workload,
  solved by the sign-off's IR check.
* The shift map takes random scan data on every chain, all phases at once,
  with each SRAM at 0.2 mW, solved by our own shift check.
* At the top each partition is drawn in the colour of the drop at its own
  supply pins. The partition's own drop adds to it.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells in their base layers, so that a
fix after the base layers are fixed can be made in metal alone. The groups,
their cells, ties and grid are described in the design plan (Spare cells).
The partition holds 24 groups of 13 cells and the top 31, of which the 20
in the centre column hold 15. Spares are physical cells like fill: they
serve no function, stand off the clock trees and the scan chains, and are
fixed in place from detailed placement on.

A change comes as an RTL patch. Its logic is mapped onto the spares nearest
the cells that it joins, and only the changed nets are routed again. A spare
flop that is used joins the nearest chain of its level on that chain's
phase, so the chain definition grows by that flop. ``make check-spares``
holds every group to its mix, to the 15 um reach and to its fixed places.

The neighbours see no change from a change in spares. A partition keeps its
abstract, pins and outline, so the top places and routes it as before, and
the top keeps the abstract, pins and outline that the chip places. The
changed level's GDS, netlist, SPEF, Liberty views, spare table and, where a
spare flop joins a chain, its chain definition are handed off again.

The spare table (``LEVEL_spares.tsv``) has one line for each spare cell
after a header line, sorted by name, with tab-separated columns:

======================  =====================================================
column                  content
======================  =====================================================
``instance``            cell name, ``spare_g`` with the group number and the
                        cell's use (``spare_g07_nand1``)
``cell``                the cell's master (``NAND2xp5_ASAP7_75t_R``)
``group``               the group (``spare_g07``)
``x_um``, ``y_um``      the lower left corner of the cell's placement in the
                        routed DEF, in um from the level's origin
======================  =====================================================

The partition's table gives its cells in the partition's own coordinates.
At the top they stand under each instance, mirrored about the partition's
vertical axis in ``u_ant2`` and ``u_ant3``.
