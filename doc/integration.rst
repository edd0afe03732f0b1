Devonport-MEQ integration notes
===============================

These notes are for the integrators of the front end, the LDPC decoder and
the chip's test controller. Ports and registers are specified in the
interface specification (doc/interface.rst).

Bring-up sequence
-----------------

1. Run ``core_clk`` and ``ring_clk``. Hold ``scan_en`` and ``test_mode`` low.
2. Assert ``core_rst_n`` and ``ring_rst_n`` for at least four cycles of
   their own clocks. Both resets are asynchronous at the ports and take
   effect, and end, two rising edges after the port changes.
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
  stage. The chain definition file of the hand-off
  (``views/LEVEL.chains.txt``, written by ``make chain-definitions``)
  lists each chain's ports, phase, clock, length, polarity at ``scan_out``
  and cells in order. At the top the chains are regrouped by clock leaf
  after the tree, so the file, not the stitch order, gives the order.

Pin orders
----------

The pin orders below are those that the floorplan script places; the
hand-off's LEF is the reference.

North edge (front end), west to east. Each antenna's lane stands over its
partition, so the mirrored pair has its bits in falling order:

=============================  ===================  =========================
ports                          x (um)               order west to east
=============================  ===================  =========================
``fe_data[19:0]`` (antenna 0)  25.3 to 28.0         bit 0 (Q[0]) to bit 19 (I[9])
``fe_data[39:20]`` (antenna 1) 130.7 to 133.5       bit 20 to bit 39
``fe_valid``, ``fe_pilot``,    239.8 to 240.2       as listed
``core_clk``, ``core_rst_n``
``fe_data[59:40]`` (antenna 2) 346.6 to 349.3       bit 59 to bit 40
``fe_data[79:60]`` (antenna 3) 452.0 to 454.7       bit 79 to bit 60
=============================  ===================  =========================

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
at each bump the top's drop was 8 mV higher (runs/, record 11).

Hand-off views
--------------

``make layout`` writes each level's views into ``build/LEVEL/views/``: the
GDS (the partition merged into the top), the abstract LEF, one Liberty
timing view per corner (SS, TT and FF, each written in a session of its
own, from the constraints without driving cells), the netlist, the SPEF and
the SDC; ``make chain-definitions`` adds the chain file. The partition's
abstract shows its true shapes within 1 um of its edge, with its own metal
on each pin joined to the pin, and closes every layer further in; the top
keeps every via of its own outside the partitions' outlines.
