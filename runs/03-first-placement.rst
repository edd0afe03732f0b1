03: first placement of both levels
==================================

Both levels from synthesis to detailed placement on the designed floorplan,
SS corner with 5% derates and the setup uncertainty, scan flops and clock
gates in, ideal clocks.

Partition
---------

==========  ======  =========  ============  =====  ============
stage       cells   registers  area (um2)    util   WNS / TNS
==========  ======  =========  ============  =====  ============
synthesis   24,448  3,230      3,085         -      -
scan swap   24,446  3,230      3,334.5       51.1%  -
global      25,835  3,230      3,437.4       52.4%  -2 / -2 ps
stitched    25,829  3,230      3,437.0       52.4%  -6.4 / -14 ps
detailed    25,812  3,230      3,435.8       52.3%  0 / 0 ps
==========  ======  =========  ============  =====  ============

The worst paths after detailed placement had +22 ps, in the gradient
products (16 cells) and the column products (25 cells). Six chains of 538
and 539 flops. The floorplan check passed 19 of 19, and the equivalence of
the stitched netlist (scan held off) with the RTL was proved.

Top
---

The top stopped at stitching on two unconstrained endpoints: the reset
synchronizers' first stages had a maximum delay from ``core_rst_n`` and
``ring_rst_n`` but no input delay. With input delays added in a scratch copy
it reached detailed placement at -342.7 ps WNS and -560 ps TNS, on two port
paths:

* ``scan_en`` to ``u_ant0/scan_en`` (-342.7 ps): the flow SDC timed the
  static scan enable as data between phase 0 and the partition's phase.
* ``u_ant3/ring_out_valid`` to ``ring_out_valid`` (-217 ps): in capture the
  ring leaves ``u_ant3`` at the east end and crosses about 470 um to its
  west-edge port within the 450 ps output budget.

The worst core path had +54 ps, in the Wiener interpolator. The fixes: a
register for ``ring_out`` in the top near its port (the ring now takes six
cycles), and input delays on the resets and a static treatment of
``scan_en`` in the flow SDC.

The top's four chains came out at 1,357 flops against 538 in the partition,
so the chain-length target (within 10%) is missed by a factor of 2.5. The
register ratio is 1.68 against the 0.60 to 0.74 that it needs.
