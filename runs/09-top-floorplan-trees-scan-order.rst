09: the top's floorplan, trees and scan order
=============================================

Record 06 left the top's tree and global route unconverged (788
overflows, setup -223 ps, hold buffers 14%). Each run below went from
synthesis to global route at 8 threads with one set of fixes, read from the
paths, the congestion report and the placement of the one before.

=====  =======================================================  ========  =========  ========
run    change                                                   overflow  setup, SS  hold
                                                                                     buffers
=====  =======================================================  ========  =========  ========
06     (record 06)                                              788       -223 ps    14.0%
a      scan ports bounded in func and capture, partition        1,956     -77 ps     12.4%
       phases timed from their pins, no rows in the channels
       or around their mouths
b      no cells in the corridor under the end partitions,       948       -61 ps     12.7%
       partition clock pins balanced after global route
c      register files north, ring tree balanced, no top         1,266     +17 ps     12.8%
       buffers on ports that meet only partition pins
d      chains regrouped by leaf buffer after the tree           692       -31 ps     4.1%
e      channels 6.912 um (column 68.736 um), routability-       307       -27 ps     7.2%
       driven placement, func arcs of the partition views
f      placement density 0.68                                   500       +7 ps      5.3%
g      density 0.60, soft blockages keep logic out of the       0         +18 ps     4.7%
       corridor under the inner partitions and the rows above
h      register files in one unmirrored row                     0         +36 ps     6.1%
i      symbol inputs bounded in shift, scan inputs padded        0         +33 ps     4.8%
j      scan ports bounded by 2 ns in func and capture            1         +25 ps     4.2%
=====  =======================================================  ========  =========  ========

Causes and fixes, in the order found:

- At record 06 the worst paths were ``scan_in`` to ``u_ant3``, timed on
  ``core_clk`` in func with 350 ps of shift-mode hold padding on them. In
  func and capture no flop takes its scan input, so these ports are now
  bounded like asynchronous ones. The symbol and scan inputs of phases 1 to
  4 were padded by 130 to 180 ps for hold, because in the flow the
  partitions are macros and the mean clock arrival saw none of their flops.
  Counting those budgets from the partitions' clock pins removed the
  padding, but sign-off, which times the top with the partitions' views
  too, rejects a minimum input delay above zero there (early run of the
  top). The symbol inputs, which the tester holds while shifting, are now
  bounded like asynchronous ones in shift, and the scan inputs keep their
  padding, at the west edge.
- The congestion report placed the overflow in the corridor under
  ``u_ant1``, horizontal. At x = 150 um 634 nets crossed the corridor, 549
  of them between top cells, since the placer had put the ring node and a
  pilot bank under ``u_ant0``. Logic is now kept to the centre column, and
  the corridor under the inner partitions takes only repair buffers.
- 344 of the 525 um2 of hold buffers at run c sat on scan links. The shift
  tree of the top reached its flops 55 ps apart at SS, and links between
  leaves see that and the derates of two branches. Regrouping each chain by
  leaf buffer after the tree cut the hold buffers to 4.1%.
- The gate of run g read a congestion report left from run f, because the
  router writes none when it leaves no overflow. The stage now deletes it
  first. Runs a to f wrote their own reports.

Run j, the committed flow, leaves one overflow at global route (usage 19
against 18, at x 112.9 um where the corridor meets the corner of
``u_ant1``), so its gate stops it before detailed routing. Its setup is
+25.3 ps at SS in every mode and hold +10.7 ps at FF.

Flat clock figures on the global route of run j (own script, wires
estimated from the global routes, so these are estimates): core skew 76.4 ps
at SS and 71.7 ps at FF, phase 0 skew 59.5 ps, partition phases 24.6 ps,
phase offsets 981 to 1,029 ps at the flops; all 30 items pass. The
balancing of the partitions' clock pins overshot by 20 and 46 ps on
``u_ant2`` and ``u_ant3``, whose first delay buffer came with a long wire;
the loop starts from no estimate of a buffer's step. Flat timing
on the same data meets setup in every mode and corner and misses hold in
func by 19.9 ps at SS and 40.4 ps at FF on scan links from ring-domain to
core-domain flops inside ``u_ant3`` and ``u_ant0``. Func times these links
although ``scan_en`` is held low, and inside the partition alone they
passed, since there both trees start at its own ports.

Detailed routing of run i, taken on with its violations for a first pass,
leaves 1,166::

    Violations left: 474 Metal Spacing on M4, 222 Short on M6, 216 Short on M4,
    144 Lef58EolKeepOut on M4, 30 Lef58EolKeepOut on M5, 26 Short on M5, ...
      21 at ( 213.83 70.56 ) - ( 213.94 71.74 ): pins or wires hemmed in by
      obstructions or supply wires

About 850 sit at the register files' M4 pins (run h left 1,138), which lie every 0.144 um with
the memories' own M4 supply bars 0.024 um inside the pin edge. Back-to-back
pairs left 1,144, pairs with a halo of 2.5 um 1,148, and the row with a
2 um halo and no rows above the partitions 1,187. About 220 are M6 shorts where wires reach the
partitions' M5 pins at their north edges. The extraction refuses a layout
with shorts (RCX-0577), so the top has no GDS, views or sign-off run yet.
Not run: the whole sign-off of the top, flat timing and IR on the routed
top.
