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
  stage. The chain definition file of the hand-off lists each chain's
  ports, phase, length and cells in order.

Pin orders
----------

The pin orders below are those that the floorplan script places; the
hand-off's LEF is the reference.
