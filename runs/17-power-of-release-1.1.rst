17: where the functional power of release 1.1 goes
===================================================

This record splits the functional power of release 1.1 by unit, cell class,
clock gate and register, before any change is made for power. Every figure
comes from the power check of ``make signoff`` at commit 59e9536 (record 16),
which gave 18.27 mW for the partition and 112.87 mW for the top of 1.1 on
the workload run (``test=workload``, mode func, corner TT). The tables below
are printed by checks/power_breakdown.py from that run's sign-off folders,
with these commands::

    checks/power_breakdown.py build/signoff/meq_antenna \
        --datapath u_column u_lms u_derotator
    checks/power_breakdown.py build/signoff/meq_top_eco \
        --partition build/signoff/meq_antenna \
        --datapath gen_stream u_phase_control.u_wiener_interpolator

The script reads the report's figures, the per-instance power that the
check wrote, the per-pin activity that it annotated (all 109,975 pins of the
partition), the Liberty files that it loaded and the final DEF. A later run
gives the same tables from its own folders, so the change that follows can
be recorded against this one.

How the power is split
----------------------

- Flops keep their RTL names, so they go to the unit that their name
  begins with. A combinational cell takes the unit of the nearest register,
  memory, partition or output port that it feeds, found by walking the DEF's
  nets backward from every named cell at once, one level per step. Clock
  pins and the scan enable pins are not walked. What is left is the scan
  enable tree, which has no activity in the functional run.
- The clock tree is every cell between a clock port and a clock pin (flop
  ``CLK``, memory ``clk``, ``rclk`` and ``wclk``), clock muxes included.
  Hold buffers are the ``HB`` cells and the cells named ``hold``. Repeaters
  and buffers are the other ``BUF`` cells and the named repeaters and port
  buffers. Arithmetic is the full and half adders, majority and XOR cells.
- Memory power is the Liberty figure plus the figure that the sign-off adds
  per memory for the IR budget (1.5 mW per 256x32 and 2.5 mW per 128x64).
  The script takes that addition as the report's ``macro_power_mw`` less the
  Liberty figures and the partitions. At the top each partition counts with
  the partition's ``power_mw``.
- A toggle rate per second of 1e9 is one change per core cycle, so a flop
  output that changes on every cycle reads 1.000 per cycle.

At both levels the instances outside the memories and partitions add up to
the report's logic figure (``power_mw`` less ``macro_power_mw``), 9.607 mW
in the partition and 7.658 mW at the top.

Partition
---------

By unit. ``u_symbol_buffer`` holds the two SRAMs.

==========================  =====  =====  ========  ========  ========  =========  ========  =====
unit                        cells  flops  flops mW  clock mW  logic mW  macros mW  total mW  %
==========================  =====  =====  ========  ========  ========  =========  ========  =====
u_symbol_buffer             368    84     0.151     0.000     0.099     8.668      8.917     48.8
u_column                    13566  1353   2.139     0.000     1.595     0.000      3.734     20.4
u_lms                       8752   1336   2.154     0.000     1.102     0.000      3.256     17.8
clock tree                  178    0      0.000     1.652     0.000     0.000      1.652     9.0
u_taps                      1559   288    0.162     0.010     0.127     0.000      0.298     1.6
u_derotator                 1502   112    0.156     0.000     0.117     0.000      0.272     1.5
port buffers                501    0      0.000     0.000     0.121     0.000      0.121     0.7
u_ring_node (five parts)    288    57     0.022     0.000     0.004     0.000      0.026     0.1
scan enable and unassigned  188    0      0.000     0.000     0.000     0.000      0.000     0.0
all                         26902  3230   4.783     1.661     3.163     8.668      18.275    100.0
==========================  =====  =====  ========  ========  ========  =========  ========  =====

By cell class:

=====================  =====  ===========  ============  ==========  ========
class                  cells  internal mW  switching mW  leakage mW  total mW
=====================  =====  ===========  ============  ==========  ========
flops                  3230   4.287        0.489         0.006       4.783
clock gates            2      0.005        0.005         0.000       0.010
clock tree             178    0.561        1.090         0.000       1.652
memories               2      5.407        0.003         0.258       8.668
repeaters and buffers  1706   0.105        0.514         0.008       0.627
hold buffers           679    0.031        0.073         0.000       0.105
arithmetic             4798   0.438        0.469         0.005       0.912
other combinational    16307  0.432        1.075         0.013       1.519
all                    26902  11.266       3.718         0.290       18.275
=====================  =====  ===========  ============  ==========  ========

Flops and their clock tree take 6.4 of the 9.6 mW of logic. Leakage is
small beside them, and most of it is the SRAMs':

================  =====  ==========  ==========  ===========
threshold         cells  % of cells  leakage uW  pW per cell
================  =====  ==========  ==========  ===========
RVT               13498  50.2        1.20        89
LVT               10148  37.7        6.67        657
SLVT              3254   12.1        24.63       7570
macros (Liberty)                     257.80
================  =====  ==========  ==========  ===========

Only the tap registers sit behind clock gates. We traced each gate's
``GCLK`` through the clock buffers to the flops that it clocks:

================================  ========  =====================  =====  ========  =========================
gate                              ENA duty  GCLK pulses per cycle  flops  flops mW  registers
================================  ========  =====================  =====  ========  =========================
u_taps.g_tap[0].u_tap_clock_gate  0.381     0.381                  144    0.084     weight_i[0:3], weight_q[0:3]
u_taps.g_tap[1].u_tap_clock_gate  0.350     0.350                  144    0.078     weight_i[0:3], weight_q[0:3]
================================  ========  =====================  =====  ========  =========================

The other 2,942 flops take every clock edge and use 4.62 mW. Their
registers carry the symbol pipeline, and each stage's valid flop toggles
0.760 times per cycle, so the valid is a one-cycle pulse for every symbol.
The datapath registers change only when a symbol passes: their outputs
toggle about 0.2 times per cycle, half a toggle per bit per symbol (rows from
the generator's table, ``sym_valid`` duty 0.3824):

============================  ====  =====  ===================  ===================  =====
registers                     bits  type   Q toggles per clock  per sym_valid cycle  mW
============================  ====  =====  ===================  ===================  =====
u_column.product_ii           192   DFF_P  0.155                0.41                 0.278
u_column.product_qq           192   DFF_P  0.193                0.51                 0.293
u_column.term_i               200   DFF_P  0.204                0.53                 0.323
u_column.partial_data         128   DFF_P  0.202                0.53                 0.210
u_lms.error_i                 48    DFF_P  0.228                0.60                 0.079
u_lms.product_ii              120   DFF_P  0.228                0.60                 0.192
u_lms.gradient_i              128   DFF_P  0.243                0.63                 0.221
u_lms.update_i                128   DFF_P  0.222                0.58                 0.210
u_lms.delayed_i               112   DFF_P  0.194                0.51                 0.171
u_derotator.product_i_sine    19    DFF_P  0.191                0.50                 0.028
============================  ====  =====  ===================  ===================  =====

Their D pins toggle exactly as often as their outputs, because what feeds
them also changes only with a symbol. On the 62% of cycles without a symbol
these registers load the value that they already hold, and each flop still
pays its clock pin. The ``_iq``, ``_qi`` and ``_q`` registers read the same
as their ``_ii`` and ``_i`` rows.

The two SRAMs are clocked on every cycle. In the kit's Liberty view each
clock edge costs 1.345 pJ, rise and fall alike, whatever the enable does, so
each SRAM's clock pin alone draws 2.690 mW:

================================  =====  ==============  ===============  ========  ======  ===========  =======================  ==============
memory                            clock  pJ rise / fall  edges per cycle  clock mW  enable  enable duty  enable pulses per cycle  gated saves mW
================================  =====  ==============  ===============  ========  ======  ===========  =======================  ==============
u_symbol_buffer.g_bank[0].u_sram  clk    1.345 / 1.345   2.00             2.690     ce_in   0.388        0.132                    1.647
u_symbol_buffer.g_bank[1].u_sram  clk    1.345 / 1.345   2.00             2.690     ce_in   0.374        0.128                    1.683
================================  =====  ==============  ===============  ========  ======  ===========  =======================  ==============

Gating each SRAM clock by its ``ce_in`` would remove 3.329 mW of the model's
charge. This is a property of the kit's model, not of the logic, and it
rests on an abstract SRAM model, so it is an estimate.

Top
---

By unit. The partitions' row holds their four ``power_mw`` figures and the
0.999 mW of repeaters and hold buffers on the nets into them.

=====================================  =====  =====  ========  ========  ========  =========  ========  =====
unit                                   cells  flops  flops mW  clock mW  logic mW  macros mW  total mW  %
=====================================  =====  =====  ========  ========  ========  =========  ========  =====
partitions                             1852   0      0.000     0.000     0.999     73.099     74.099    65.6
u_output_buffer                        1030   126    0.188     0.000     0.337     32.114     32.640    28.9
clock tree                             278    0      0.000     1.659     0.000     0.000      1.659     1.5
u_phase_control.u_wiener_interpolator  7682   1732   0.782     0.027     0.251     0.000      1.059     0.9
u_phase_control.u_pilot_estimator      3627   722    0.495     0.019     0.344     0.000      0.858     0.8
gen_stream[0].u_slicer                 1113   190    0.295     0.000     0.253     0.000      0.549     0.5
gen_stream[3].u_slicer                 1241   188    0.303     0.000     0.228     0.000      0.531     0.5
gen_stream[1].u_slicer                 1160   188    0.309     0.000     0.207     0.000      0.516     0.5
gen_stream[2].u_slicer                 1083   188    0.306     0.000     0.209     0.000      0.515     0.5
port buffers                           545    6      0.001     0.000     0.169     0.000      0.170     0.2
u_acquisition                          242    37     0.051     0.000     0.020     0.000      0.071     0.1
u_ring_node.u_source                   849    389    0.046     0.000     0.000     0.000      0.047     0.0
u_phase_control.u_input_qualifier      144    28     0.038     0.000     0.009     0.000      0.047     0.0
u_phase_control.u_read_scheduler       105    31     0.045     0.000     0.001     0.000      0.046     0.0
u_phase_control.u_pilot_banks          2681   787    0.020     0.002     0.000     0.000      0.022     0.0
u_status                               27     7      0.008     0.000     0.004     0.000      0.012     0.0
u_ring_node                            1883   776    0.002     0.000     0.010     0.000      0.012     0.0
12 ring and sync units                 581    54     0.018     0.000     0.001     0.000      0.020     0.0
scan enable and unassigned             372    0      0.000     0.000     0.000     0.000      0.000     0.0
all                                    26495  5449   2.906     1.708     3.045     105.213    112.872   100.0
=====================================  =====  =====  ========  ========  ========  =========  ========  =====

By cell class:

=====================  =====  ===========  ============  ==========  ========
class                  cells  internal mW  switching mW  leakage mW  total mW
=====================  =====  ===========  ============  ==========  ========
flops                  5449   2.688        0.212         0.005       2.906
clock gates            47     0.041        0.006         0.003       0.049
clock tree             278    0.607        1.051         0.001       1.659
memories               4      21.590       0.008         0.516       32.114
partitions             4      0.000        0.000         0.000       73.099
repeaters and buffers  3435   0.486        1.653         0.012       2.150
hold buffers           4380   0.133        0.228         0.001       0.362
arithmetic             2157   0.106        0.106         0.005       0.217
other combinational    10741  0.090        0.213         0.013       0.316
all                    26495  25.740       3.477         0.555       112.872
=====================  =====  ===========  ============  ==========  ========

The top's own logic (7.66 mW) goes mostly to flops (2.91), repeaters on the
long strip nets (2.15) and the clock tree (1.66). Our clock tree and gate
classes add up to 1.708 mW, against the report's clock figure of 1.812 mW;
we did not trace the difference. Leakage:

================  =====  ==========  ==========  ===========
threshold         cells  % of cells  leakage uW  pW per cell
================  =====  ==========  ==========  ===========
RVT               20040  75.7        2.44        122
LVT               2888   10.9        3.20        1107
SLVT              3559   13.4        33.87       9518
macros (Liberty)                     515.60
================  =====  ==========  ==========  ===========

The top has 47 clock gates, and 3,047 of its 5,449 flops sit behind them.
Those flops use 0.059 mW in all. The gates by group:

================================================  =====  ========  =====================  =====
gates                                             count  ENA duty  GCLK pulses per cycle  flops
================================================  =====  ========  =====================  =====
u_pilot_banks.g_bank[*].u_bank_gate               2      0.002     0.002                  772
u_pilot_estimator.u_cordic.g_gate[*]              10     0.044     0.044                  399
u_wiener_interpolator.g_history[*].u_entry_gate   16     0.002     0.002                  768
u_wiener_interpolator.g_interval[*].u_entry_gate  16     0.002     0.002                  144
u_wiener_interpolator.u_window_gate               1      0.012     0.012                  192
u_ring_node.u_committed_gate (ring clock)         1      0.003     0.000                  386
u_ring_node.u_staged_gate (ring clock)            1      0.019     0.002                  386
================================================  =====  ========  =====================  =====

The other 2,402 flops take every edge and use 2.85 mW. The slicers'
registers behave as the partition's do, changing only with a symbol. The
Wiener interpolator's stage registers are enabled registers (an enable
multiplexer on D) and change on under 1% of cycles, yet each pays its clock
pin on every edge (``fe_valid`` duty 0.3826):

=============================================================  ====  =======  ===================  ==================  =====
registers                                                      bits  type     Q toggles per clock  per fe_valid cycle  mW
=============================================================  ====  =======  ===================  ==================  =====
gen_stream.u_slicer.partial_input                              512   DFF_P    0.200                0.52                0.812
gen_stream.u_slicer.sum_i                                      72    DFF_P    0.211                0.55                0.119
gen_stream.u_slicer.sum_q                                      72    DFF_P    0.212                0.55                0.118
gen_stream.u_slicer.error_data                                 96    DFF_P    0.227                0.59                0.164
u_phase_control.u_wiener_interpolator.g_antenna.s1_before      48    DFFE_PP  0.006                0.02                0.060
u_phase_control.u_wiener_interpolator.g_antenna.s2_before      76    DFFE_PP  0.008                0.02                0.088
u_phase_control.u_wiener_interpolator.g_antenna.s2_phase       48    DFFE_PP  0.002                0.01                0.056
u_phase_control.u_wiener_interpolator.g_antenna.output_phase   48    DFF_P    0.002                0.01                0.055
u_phase_control.u_wiener_interpolator.s1_coefficients          24    DFFE_PP  0.011                0.03                0.044
=============================================================  ====  =======  ===================  ==================  =====

The four register files have two clocks each, and both run on every cycle.
Each clock pin costs 1.345 pJ per edge, 2.690 mW per pin, and each enable
is high on 0.338 of cycles, once per word that ``fec_valid`` drains. Gating
``rclk`` by ``ren_in`` and ``wclk`` by ``wen_in`` would remove 1.782 mW per
pin, 14.253 mW for the four register files, again as the model's charge.

Where the targets come from
---------------------------

The targets sit about 15% below each level's total and 10% below its logic:
``power_mw`` at most 15.5 mW (partition) and 95.9 mW (top), and logic
(``power_mw`` less ``macro_power_mw``) at most 8.65 mW and 6.9 mW. We
estimated two changes:

- (a) Each SRAM and register file clock gated by its enable, at the
  model's charge per edge times the edges removed.
- (b) The free-running datapath registers gated by their stage valid. The
  clock cost of a flop is taken from flops whose D and Q never moved in the
  workload, per clock cycle: 1.209 uW for ``SDFHx1`` at both levels (33 such
  flops in the partition, 1,382 at the top), 1.25 uW for ``SDFHx2`` and
  2.1 uW for ``SDFHx4``. It is removed on the cycles without a symbol
  (1 - 0.3824 in the partition, 1 - 0.3826 at the top). The clock tree's
  share is taken on the leaf buffers, each in proportion to the gated flops
  among its sinks, on the same cycles.

===========================  ====  =================  ========
partition, registers in (b)  bits  clock-only mW now  saved mW
===========================  ====  =================  ========
u_column                     1296  1.569              0.969
u_lms                        1312  1.588              0.981
u_derotator                  110   0.133              0.082
===========================  ====  =================  ========

=====================================  ====  =================  ========
top, registers in (b)                  bits  clock-only mW now  saved mW
=====================================  ====  =================  ========
gen_stream (four slicers)              752   0.916              0.566
u_phase_control.u_wiener_interpolator  628   0.805              0.497
=====================================  ====  =================  ========

=====================================  ==========  ==========  ===========  ==========
change                                 partition   partition   top          top
                                       saves mW    logic mW    saves mW     logic mW
=====================================  ==========  ==========  ===========  ==========
now                                                9.607                    7.658
(a) memory clocks by their enables     3.329       9.607       14.253       7.658
(b) datapath registers by stage valid  2.032       7.575       1.062        6.596
(b) leaf clock tree below those gates  0.770       6.805       0.406        6.190
target for logic                                   8.65                     6.9
=====================================  ==========  ==========  ===========  ==========

Totals against the targets. The top's total counts its own savings and
four times the partition's:

===========================  =====================  ======================================  ======
case                         partition power_mw     top power_mw                            target
===========================  =====================  ======================================  ======
now                          18.275                 112.872                                 15.5 / 95.9
(a) at both levels           14.945                 112.872 - 14.253 - 4 x 3.329 = 85.303   15.5 / 95.9
(a) and (b) at both levels   12.144                 112.872 - 15.721 - 4 x 6.131 = 72.627   15.5 / 95.9
===========================  =====================  ======================================  ======

So the totals need (a) at both levels, and the logic targets need (b). In
the partition, gating ``u_column`` and ``u_lms`` alone brings the logic
under 8.65 mW before the clock tree is counted (9.607 - 0.969 - 0.981 =
7.657 mW). At the top the slicers alone are not enough (7.092 mW), and the
Wiener registers or the tree's share must come with them. The top's own
change (a) alone leaves 98.619 mW, so the top's total depends on the
partition's memory gating too.

Not counted or not checked
---------------------------

- The new gates' own power and their enable logic are not counted, nor
  the trunk of the clock tree (0.254 mW in the partition, 0.701 mW at the
  top), which keeps running.
- The stage valid is taken as the input valid's duty for every register.
  The LMS registers follow ``error_valid`` (duty 0.3799), which is close.
  The Wiener registers change on under 1% of cycles, so their own enables
  are likely on far less than 38% of cycles and the saving of (b) there is
  a lower bound.
- The memory figures rest on the kit's abstract memory models and are
  estimates. The per-memory IR figures that the sign-off adds (3.0 mW in
  the partition, 10.0 mW at the top) do not change with gating.
- We did not trace the 0.104 mW between the report's clock figure and our
  clock classes at the top.
- No RTL, layout or sign-off run was changed for this record.
