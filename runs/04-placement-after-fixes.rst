04: top placement after the port fixes
======================================

The top was placed again from a clean checkout after the three fixes that
run 03 called for: the ring output register in the top, the static
treatment of ``scan_en`` between phase 0 and the partitions' phases in the
flow SDC, and a zero input delay on each reset under its one-cycle bound.

==============  ============  ============
figure          run 03        run 04
==============  ============  ============
WNS             -342.7 ps     0 ps
TNS             -560 ps       0 ps
worst slack     -342.7 ps     +61.2 ps
cells           23,959        25,235
registers       5,427         5,436
SLVT share      13.8%         6.8%
==============  ============  ============

The worst paths are now the Wiener interpolator's coefficient products
(23 cells, +61.2 ps) and a four-way sum (22 cells, +78 ps). Clocks are
ideal and the partitions are read through the placed partition's
slow-corner view, so these figures are estimates until the trees are
built. The four chains hold 1,359 flops each; the chain-balance target
stays missed.
