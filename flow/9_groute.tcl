source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl
load_closing_stage 8_cts
flow_hook groute_start

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
# The router writes its congestion report only when it leaves overflow, so an old one goes
# first, or the gate below would read it.
file delete -force $out/9_groute.congestion.rpt
global_route -congestion_report_file $out/9_groute.congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Wires are now known, so slew, load and timing are repaired once more. The routes of
# every net that a repair touches are updated at the end.
global_route -start_incremental

# TREE BALANCE
# The routed trees run later than their estimate at the tree. The ring domain's tree is
# brought back to the core domain's in shift, and the partitions' flops to the mean of the
# top's own core registers, for the skew over the flat design, before the repairs see the
# new clock arrivals.
if {$role eq "top"} {
  set_mode func
  set ring_pins [register_clock_pins ring_clk]
  set core_pins [register_clock_pins core_clk]
  set_mode shift
  balance_tree [lindex $shift_phases 0] shift_slow $ring_pins $core_pins $clock_delay_buffer global_routing
  set_mode func
  balance_partition_clocks core_clk core_clk $clock_delay_buffer func_slow
  read_mode_constraints
  estimate_parasitics -global_routing
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/9_groute.congestion.rpt
check_placement -verbose

# Incremental routing moves only the nets that the repairs touched. Where that leaves
# overflow, every net is routed again, so that the nets around the congestion give way: at
# the top two moved tie cells left two gcells over by one track (runs/, record 10).
# The router keeps its congestion markers in the database and writes the earlier route's
# into the report of a route that leaves none, so they go first.
if {[file exists $out/9_groute.congestion.rpt]} {
  file delete -force $out/9_groute.congestion.rpt
  set markers [[block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_report_file $out/9_groute.congestion.rpt -congestion_iterations 100
}

# ANTENNAS
set antenna_violations [check_antennas -report_file $out/9_groute.antenna.rpt]
puts "ANTENNA $antenna_violations violations after global route"
if {$antenna_violations > 0} {
  if {$antenna_diode eq ""} {
    error "$antenna_violations antenna violations and no diode cell to repair them"
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  check_placement -verbose
}

estimate_parasitics -global_routing
set wns [worst_slack -max]
flow_hook groute_end
save_stage 9_groute
report_closing 9_groute global_routing

# GATE
# Detailed routing follows only on a route without overflow, with timing nearly met and
# the hold buffers and fast cells within the specification's shares.
set overflow 0
if {[file exists $out/9_groute.congestion.rpt]} {
  set file [open $out/9_groute.congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
set file [open $out/9_groute.figures]
set figures [dict create {*}[read $file]]
close $file
set hold_share [dict get $figures hold_buffer_share]
set slvt_share [dict get $figures slvt_share]
puts [format "GATE overflow %d, worst setup slack %.1f ps, hold buffers %.1f%% of cell area, SLVT %.1f%% of cells" \
  $overflow $wns [expr {100 * $hold_share}] [expr {100 * $slvt_share}]]
set faults {}
if {$overflow > 0} {
  lappend faults "global route left $overflow congested places, see $out/9_groute.congestion.rpt"
}
if {$wns < -$route_setup_allowance} {
  lappend faults "worst setup slack [format %.1f $wns] ps is beyond the allowance of $route_setup_allowance ps"
}
if {$hold_share > $hold_buffer_cap} {
  lappend faults "hold buffers take [format %.1f [expr {100 * $hold_share}]]% of the cell area"
}
if {$slvt_share > $slvt_cap} {
  lappend faults "SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of all cells"
}
if {[llength $faults]} {
  error [join $faults "; "]
}
