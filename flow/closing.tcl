# CORNERS
# From the clock tree on, every step times the slow and the fast corner together. A
# level's view libraries come per corner from FLOW_VIEW_LIBS_SS and FLOW_VIEW_LIBS_FF.
set corners {slow SS fast FF}

proc read_corner_views {} {
  global tech_lef macro_masters corners
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef [macro_lef $master]
  }
  foreach lef [env_list FLOW_VIEW_LEFS] {
    read_lef $lef
  }

  define_corners {*}[dict keys $corners]
  dict for {corner kit_corner} $corners {
    foreach lib [cell_libs $kit_corner] {
      read_liberty -corner $corner $lib
    }
    # The memories have a typical view only, which serves both corners.
    foreach master $macro_masters {
      read_liberty -corner $corner [macro_lib $master]
    }
    foreach lib [env_list FLOW_VIEW_LIBS_$kit_corner] {
      read_liberty -corner $corner $lib
    }
  }
  set_thread_count $::env(FLOW_THREADS)
}

# LAYOUT VIEWS
set klayout_tech $platform_dir/KLayout/asap7.lyt

proc cell_gds {} {
  global platform_dir vt_flavours
  return [lmap flavour $vt_flavours {expr {"$platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds"}}]
}

# Clock nets are estimated on the layer that they are routed on.
proc set_clock_wires {} {
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

# MODES
# Once the tree stands, timing and repair run in the sign-off modes, each at both corners,
# from the constraints of each mode. Port budgets then count from the tree's mean arrival.
proc corner_libs {kit_corner} {
  global macro_masters
  return [concat [cell_libs $kit_corner] [lmap master $macro_masters {macro_lib $master}] \
    [env_list FLOW_VIEW_LIBS_$kit_corner]]
}

# Each constraints file runs in the global scope, as sign-off reads it in a session of its
# own. Variables that one file sets are removed after it, so that the next file starts clean.
proc read_constraints_file {file} {
  set before [info globals]
  set flow_sdc $::env(FLOW_SDC)
  set ::env(FLOW_SDC) $file
  read_constraints
  set ::env(FLOW_SDC) $flow_sdc
  foreach name [info globals] {
    if {$name ni $before} {
      unset ::$name
    }
  }
}

# The port budgets take their reference pin from the clock arrivals in every scene that the
# session holds. Sign-off loads one mode at a time, so each mode's constraints see only that
# mode's scenes while they are read. With all of them, a ring register that core_clk reaches
# only in capture became the functional reference, where core_clk never arrives.
proc mode_scenes {mode} {
  return [lmap scene [::sta::every_scene] {expr {[string match ${mode}_* [$scene name]] ? $scene : [continue]}}]
}

proc read_mode_constraints {} {
  global design corners closing_modes flow_root
  set ::clock_tree_built 1
  rename ::sta::scenes ::sta::every_scene
  try {
    foreach mode $closing_modes {
      set_mode $mode
      dict for {corner kit_corner} $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $kit_corner]
      }
      proc ::sta::scenes {} [list mode_scenes $mode]
      read_constraints_file $flow_root/constraints/${design}_$mode.sdc
      set_propagated_clock [all_clocks]
    }
  } finally {
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
  }
  set_clock_wires
}

proc scenes {} {
  global closing_modes corners
  set names {}
  foreach mode $closing_modes {
    foreach corner [dict keys $corners] {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

proc load_closing_stage {stage} {
  global out
  read_corner_views
  read_db $out/$stage.odb
  read_mode_constraints
}

# A hook may add options of the installed tool to one command.
proc tool_options {command} {
  global tool_options
  if {[info exists tool_options($command)]} {
    return $tool_options($command)
  }
  return {}
}

# REGISTERS AND CLOCK PINS
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Early and late latency at every register clock pin of a clock. They differ only where the
# clock reaches a pin on two paths.
proc clock_latencies {clock scene} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set found {}
  foreach pin [register_clock_pins $clock] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found $early $late
    }
  }
  return $found
}

# Mean early or late arrival of a clock's rising edge at the given pins.
proc mean_latency {clock corner pins {side early}} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      set sum [expr {$sum + [set $side]}]
      incr count
    }
  }
  if {!$count} {
    error "$clock reaches none of the [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Earliest and latest arrival of a clock's rising edge at its registers, those inside
# blocks included by the tree delays of their timing views.
proc clock_extremes {clock scene} {
  with_output_to_variable text [list report_clock_latency -clock $clock -scenes $scene \
    -include_internal_latency -digits 3]
  set at [string first "rise -> rise" $text]
  if {$at < 0 || ![regexp -start $at {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> least most]} {
    error "no latency of $clock in $scene"
  }
  return [list $least $most]
}

proc clock_arrival {clock scene} {
  lassign [clock_extremes $clock $scene] least most
  return [expr {($least + $most) / 2.0}]
}

# Delays every phase but the latest at its port until its arrival at the flops comes
# within half a buffer of the latest, at the slow corner and without derates.
proc align_phases {phases buffer} {
  unset_timing_derate
  estimate_parasitics -placement
  set arrivals {}
  foreach phase $phases {
    dict set arrivals $phase [clock_arrival $phase slow]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  foreach phase $phases {
    set arrival [dict get $arrivals $phase]
    set step 0.0
    set added 0
    while {$arrival + $step / 2 < $target && $target - $arrival > 1.0} {
      set net [[[block] findBTerm $phase] getNet]
      insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name ${phase}_delay \
        -net_name ${phase}_delay
      incr added
      if {$added > 40} {
        error "$phase needs over 40 buffers to reach [format %.1f $target] ps"
      }
      estimate_parasitics -placement
      set previous $arrival
      set arrival [clock_arrival $phase slow]
      set step [expr {$arrival - $previous}]
    }
    puts [format "CLOCK %s delayed by %d buffers from %.1f to %.1f ps, target %.1f ps" \
      $phase $added [dict get $arrivals $phase] $arrival $target]
  }
  foreach corner {slow fast} {
    set line "CLOCK phases at $corner:"
    foreach phase $phases {
      append line [format " %s %.1f" $phase [clock_arrival $phase $corner]]
    }
    puts "$line ps"
  }
}

# Mean insertion of a partition's own tree at a clock pin, midway between the shortest and
# the longest clock tree path that its timing view states for the smallest input slew.
proc partition_insertion {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} {
    error "$lib has no pin $pin"
  }
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set found [string first "timing_type : $kind" $text $at]
    if {$found < 0 || ![regexp -start $found {values\("([-0-9.]+)} $text -> value]} {
      error "$lib states no $kind at $pin"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# Whether a row of the level lies within a micron below a point, given in database units.
proc row_under {x y} {
  set reach [expr {[dbu]}]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && [$box yMax] <= $y && [$box yMax] >= $y - $reach} {
      return 1
    }
  }
  return 0
}

# Delays a clock at each partition's pin until the partition's flops, by its own insertion,
# come as near as whole buffers bring them to the mean arrival at the level's own registers,
# at the slow corner and without derates. Each buffer starts beside the pin where rows lie
# there, and else beside the cell that drives it: no rows lie under the end partitions, and
# a buffer put beside such a pin was legalized 48 um off, where it added 52 ps (runs/,
# record 10). A buffer that leaves the flops further from the mean than they were before it
# comes out again.
proc balance_partition_clocks {clock pin_name buffer scene} {
  global partition_master
  unset_timing_derate
  set lib [lindex [env_list FLOW_VIEW_LIBS_SS] 0]
  set inside [partition_insertion $lib $pin_name]
  set target [mean_latency $clock $scene [register_clock_pins $clock]]
  foreach inst [insts_of_masters $partition_master] {
    set pin [get_pins "[$inst getName]/$pin_name"]
    set iterm [$inst findITerm $pin_name]
    set arrival [expr {[mean_latency $clock $scene [list $pin]] + $inside}]
    set before $arrival
    set added 0
    while {$arrival < $target} {
      set driver [[$iterm getNet] getFirstOutput]
      set name [$inst getName]_${pin_name}_delay
      insert_buffer -load_pins $pin -buffer_cell $buffer -buffer_name $name -net_name $name
      set new [[[$iterm getNet] getFirstOutput] getInst]
      lassign [$iterm getAvgXY] found x y
      if {$found && [row_under $x $y]} {
        $new setLocation $x [expr {$y - [[$new getMaster] getHeight]}]
      } elseif {$driver ne "NULL"} {
        $new setLocation {*}[[$driver getInst] getLocation]
      }
      incr added
      if {$added > 20} {
        error "[$inst getName]/$pin_name needs over 20 buffers to reach [format %.1f $target] ps"
      }
      estimate_parasitics -global_routing
      set previous $arrival
      set arrival [expr {[mean_latency $clock $scene [list $pin]] + $inside}]
      if {$arrival - $target > $target - $previous} {
        set input [[$new findITerm A] getNet]
        set output [$iterm getNet]
        odb::dbInst_destroy $new
        $iterm disconnect
        odb::dbNet_destroy $output
        $iterm connect $input
        incr added -1
        estimate_parasitics -global_routing
        set arrival [expr {[mean_latency $clock $scene [list $pin]] + $inside}]
        break
      }
    }
    puts [format "CLOCK %s/%s delayed by %d buffers, its flops from %.1f to %.1f ps, target %.1f ps" \
      [$inst getName] $pin_name $added $before $arrival $target]
  }
}

# The net at the root of the tree that clocks a register: the output of the first cell
# ahead of it that is not a clock buffer.
proc tree_root {pin} {
  global clock_buffers clock_delay_buffer
  set iterm [[block] findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master ni $clock_buffers && $master ne $clock_delay_buffer} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Delays the tree of one group of registers at its root until their mean arrival comes
# within half a buffer of another group's, at the slow corner and without derates. The
# root is the one that most of the group shares.
proc balance_tree {clock scene pins target_pins buffer parasitics} {
  unset_timing_derate
  set roots [dict create]
  foreach pin $pins {
    dict incr roots [[tree_root $pin] getName]
  }
  set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
  set target [mean_latency $clock $scene $target_pins]
  set arrival [mean_latency $clock $scene $pins]
  set before $arrival
  set added 0
  set step 0.0
  # A clock mux's output can be the root. Its cells stay as built, so the hold on the
  # driver is lifted only while a buffer is put behind it.
  set driver [[[block] findNet $root] getFirstOutput]
  set held [expr {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]}]
  while {$arrival + $step / 2 < $target} {
    set name ${root}_delay
    if {$held} {
      [$driver getInst] setDoNotTouch 0
    }
    insert_buffer -net $root -buffer_cell $buffer -buffer_name $name -net_name $name
    if {$held} {
      [$driver getInst] setDoNotTouch 1
    }
    incr added
    if {$added > 30} {
      error "$root needs over 30 buffers to reach [format %.1f $target] ps"
    }
    estimate_parasitics -$parasitics
    set previous $arrival
    set arrival [mean_latency $clock $scene $pins]
    set step [expr {$arrival - $previous}]
  }
  puts [format "CLOCK tree at %s delayed by %d buffers, %d registers from %.1f to %.1f ps, target %.1f ps" \
    $root $added [llength $pins] $before $arrival $target]
}

# Smallest, mean and largest latency at the registers of each clock in each mode, without
# derates. Derates are cleared for this, so it comes last in a report.
proc clock_tree_figures {} {
  global corners closing_modes
  set figures {}
  foreach mode $closing_modes {
    set_mode $mode
    unset_timing_derate
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      foreach corner [dict keys $corners] {
        set latencies [clock_latencies $clock ${mode}_$corner]
        if {![llength $latencies]} {
          continue
        }
        set least [tcl::mathfunc::min {*}$latencies]
        set most [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        dict set figures latency_${mode}_${clock}_${corner}_ps [format %.1f $mean]
        dict set figures spread_${mode}_${clock}_${corner}_ps [format %.1f [expr {$most - $least}]]
        puts [format "CLOCK %-8s %-14s %-5s registers %5d latency %6.1f .. %6.1f mean %6.1f spread %5.1f ps" \
          $mode $clock $corner [expr {[llength $latencies] / 2}] $least $most $mean [expr {$most - $least}]]

        # Every sink of the clock, the memories' clock pins included, and inside a block the
        # clock-tree arcs of its timing view. This is not the skew at the flops, which the own
        # clock figures measure on the flat netlist.
        lassign [clock_extremes $clock ${mode}_$corner] least most
        dict set figures sink_spread_${mode}_${clock}_${corner}_ps [format %.1f [expr {$most - $least}]]
      }
    }
  }
  return $figures
}

# Fill and decap are physical cells like the taps, and are kept out of the cell counts.
# Ties every supply pin to its net. The top reads its database anew from DEF, which keeps
# no global connection rules, so they are set again here before cells are added late.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are on no net after global_connect"
  }
}

proc is_physical_only {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}}]
}

proc fill_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      set area [expr {$area + [area_of $inst]}]
    }
  }
  return $area
}

# Buffers of hold repair carry its name prefix.
proc hold_buffer_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set area [expr {$area + [area_of $inst]}]
    }
  }
  return $area
}

# ROUTED WIRES
# Violations that the router left, counted from its report.
proc detailed_route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# A first pass may be taken on to GDS and sign-off with the router's violations left in,
# when FLOW_ACCEPT_ROUTE_VIOLATIONS is 1 on make's command line. The stage says so.
proc accept_route_violations {violations} {
  if {[info exists ::env(FLOW_ACCEPT_ROUTE_VIOLATIONS)] && $::env(FLOW_ACCEPT_ROUTE_VIOLATIONS) eq "1"} {
    puts "ROUTE $violations violations left in for a first pass"
    return 1
  }
  return 0
}

# The kit has one set of extraction rules, so every corner reads the same parasitics.
proc extract_stage {stage} {
  global out platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$stage.spef
}

# STAGE REPORT
# Parasitics come from the placement, the global routes or a SPEF file.
proc report_closing {stage parasitics} {
  global out stage_start corners
  switch -- $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    default {
      read_spef $parasitics
    }
  }
  set figures [stage_figures]
  set fill [fill_area]
  set physical [dict get $figures tap_area_um2]
  dict set figures tap_area_um2 [format %.1f [expr {$physical - $fill}]]
  dict set figures fill_area_um2 [format %.1f $fill]
  dict set figures utilization [format %.4f [expr {[dict get $figures utilization] - $fill / [dict get $figures core_area_um2]}]]
  foreach scene [scenes] {
    dict set figures setup_${scene}_ps [format %.1f [worst_slack -scene $scene -max]]
    dict set figures hold_${scene}_ps [format %.1f [worst_slack -scene $scene -min]]
  }
  set wns [worst_slack -max]
  dict set figures wns_ps [format %.1f [expr {min(0.0, $wns)}]]
  dict set figures worst_slack_ps [format %.1f $wns]
  dict set figures tns_ps [format %.1f [total_negative_slack -max]]
  dict set figures hold_ps [format %.1f [worst_slack -min]]
  dict set figures hold_tns_ps [format %.1f [total_negative_slack -min]]
  set hold_area [hold_buffer_area]
  dict set figures hold_buffer_area_um2 [format %.1f $hold_area]
  dict set figures hold_buffer_share [format %.4f [expr {$hold_area / [dict get $figures cell_area_um2]}]]
  dict set figures runtime_s [format %.1f [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
  dict set figures parasitics [expr {$parasitics in {placement global_routing} ? $parasitics : "extracted"}]

  worst_paths $out/$stage.worst.rpt 20
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/$stage.paths.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/$stage.hold.rpt
  report_clock_skew -digits 1 > $out/$stage.skew.rpt
  report_clock_skew -hold -digits 1 >> $out/$stage.skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt

  set figures [dict merge $figures [clock_tree_figures]]
  set file [open $out/$stage.figures w]
  dict for {key value} $figures {
    puts $file "$key $value"
  }
  close $file
  puts "FIGURES $stage $figures"
}
