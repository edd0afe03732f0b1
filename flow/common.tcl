set flow_root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $flow_root/flow/kit.tcl
source $flow_root/flow/$level.tcl
set stage_start [clock milliseconds]

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# A hook file holds the commands of the installed tool for one point of a stage.
proc flow_hook {point} {
  set hooks [env_list FLOW_HOOKS]
  if {$hooks ne "" && [file exists $hooks/$point.tcl]} {
    uplevel #0 [list source $hooks/$point.tcl]
  }
}

# LIBRARIES AND VIEWS
proc read_views {} {
  global tech_lef macro_masters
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
  foreach lib [cell_libs SS] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty [macro_lib $master]
  }
  foreach lib [env_list FLOW_VIEW_LIBS] {
    read_liberty $lib
  }
  set_thread_count $::env(FLOW_THREADS)
}

# A constraint whose object query matches nothing stops the stage. The queries are
# wrapped while the constraints are read, and restored after.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {} {
  global platform_dir layout_dont_use sdc_queries
  set ::unmatched {}
  foreach query $sdc_queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [plain_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message options]
  foreach query $sdc_queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
  if {$failed} {
    return -options $options $message
  }
  if {[llength $::unmatched]} {
    error "constraints that match nothing: [join $::unmatched {; }]"
  }

  keep_clock_muxes
  source $platform_dir/setRC.tcl
  foreach pattern $layout_dont_use {
    set_dont_use [get_lib_cells $pattern]
  }
}

# Every timing endpoint must be constrained.
proc check_endpoints {} {
  global out
  check_setup -unconstrained_endpoints -verbose > $out/unconstrained.rpt
  set file [open $out/unconstrained.rpt]
  set text [read $file]
  close $file
  if {[regexp -nocase {unconstrained} $text]} {
    error "unconstrained endpoints, see $out/unconstrained.rpt"
  }
}

proc load_netlist {netlist} {
  global design
  read_views
  read_verilog $netlist
  link_design $design
  read_constraints
}

proc load_stage {stage} {
  global out
  read_views
  read_db $out/$stage.odb
  read_constraints
}

# CLOCK MUXES
# Every clock mux keeps the kit cells that its wrapper instantiates, so that case analysis
# on its select leaves one clock path. A stage that resized or removed one stops.
set clock_mux_cells {
  u_mux_select_n INVx1_ASAP7_75t_R
  u_mux_pass_a   NAND2x1_ASAP7_75t_R
  u_mux_pass_b   NAND2x1_ASAP7_75t_R
  u_mux_join     NAND2x2_ASAP7_75t_R
}

proc keep_clock_muxes {} {
  global clock_mux_cells
  foreach inst [[block] getInsts] {
    if {[dict exists $clock_mux_cells [lindex [split [$inst getName] .] end]]} {
      $inst setDoNotTouch 1
    }
  }
}

proc check_clock_muxes {} {
  global clock_mux_cells
  set counts {}
  foreach inst [[block] getInsts] {
    set leaf [lindex [split [$inst getName] .] end]
    if {![dict exists $clock_mux_cells $leaf]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $clock_mux_cells $leaf]} {
      error "clock mux cell [$inst getName] is now a $master"
    }
    dict incr counts $leaf
  }
  set muxes [lsort -unique [dict values $counts]]
  if {[dict size $counts] != [dict size $clock_mux_cells] || [llength $muxes] != 1} {
    error "clock mux cells are incomplete: $counts"
  }
  puts "CLOCK MUXES $muxes, each of [dict size $clock_mux_cells] kit cells as built"
}

proc save_stage {stage} {
  global out
  check_clock_muxes
  write_db $out/$stage.odb
  write_def $out/$stage.def
}

# QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[block] getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {double($value) / [dbu]}]
}

proc insts_of_masters {patterns} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        lappend found [list [$inst getName] $inst]
        break
      }
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc is_physical_only {inst} {
  return [string match TAPCELL* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# Spare groups are physical cells for later metal-only changes, counted apart from the design.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} {
    return $flavour
  }
  return other
}

# Ports by pattern, in bit order.
proc ports_matching {patterns} {
  set found {}
  set taken {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && ![dict exists $taken $name]} {
        lappend group [list $name $bterm]
        dict set taken $name 1
      }
    }
    foreach pair [lsort -dictionary -index 0 $group] {
      lappend found [lindex $pair 1]
    }
  }
  return $found
}

# Bits of one bus, lowest first.
proc bus_ports {bus} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $bus} {
      lappend bits [list $bit $bterm]
    }
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# STAGE REPORT
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc stage_figures {} {
  set cells 0
  set registers 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set spare_cells 0
  set spare_area 0.0
  set flavours [dict create R 0 L 0 SL 0 other 0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_of $inst]}]
      continue
    }
    if {[is_physical_only $inst]} {
      set tap_area [expr {$tap_area + [area_of $inst]}]
      continue
    }
    if {[is_spare $inst]} {
      incr spare_cells
      set spare_area [expr {$spare_area + [area_of $inst]}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {[is_register $inst]} {
      incr registers
    }
    dict incr flavours [flavour_of [$master getName]]
  }
  set core [[block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used [expr {$cell_area + $tap_area + $macro_area + $spare_area}]
  return [dict create cells $cells registers $registers \
    cell_area_um2 [format %.1f $cell_area] tap_area_um2 [format %.1f $tap_area] \
    macro_area_um2 [format %.1f $macro_area] spare_cells $spare_cells \
    spare_area_um2 [format %.1f $spare_area] core_area_um2 [format %.1f $core_area] \
    utilization [format %.4f [expr {$used / $core_area}]] \
    rvt [dict get $flavours R] lvt [dict get $flavours L] slvt [dict get $flavours SL] \
    slvt_share [format %.4f [expr {$cells ? double([dict get $flavours SL]) / $cells : 0}]]]
}

# WORST PATHS
# One line per endpoint: slack, start, end and the number of cells between them.
proc worst_paths {file_name count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set cells {}
    set counting 0
    foreach pin [lreverse [[$path_end path] pins]] {
      if {$pin eq $start} {
        set counting 1
      }
      if {$counting && ![$pin is_top_level_port]} {
        lappend cells [get_full_name [$pin instance]]
      }
    }
    set stages [expr {max(0, [llength [lsort -unique $cells]] - 1)}]
    set slack [expr {[$path_end slack] * 1e12}]
    lappend rows [list $slack [get_full_name $start] [get_full_name $end] $stages]
  }
  set file [open $file_name w]
  puts $file [format "%9s  %6s  %s" slack_ps stages "start -> end"]
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack start end stages
    puts $file [format "%9.1f  %6d  %s -> %s" $slack $stages $start $end]
  }
  close $file
}

# Timing is read with wires from the placement where there is one, else without wires.
proc report_stage {stage placed} {
  global out stage_start
  if {$placed} {
    estimate_parasitics -placement
  }
  set figures [stage_figures]
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  dict set figures wns_ps [format %.1f [expr {min(0.0, $wns)}]]
  dict set figures worst_slack_ps [format %.1f $wns]
  dict set figures tns_ps [format %.1f $tns]
  dict set figures runtime_s [format %.1f [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
  dict set figures placed $placed

  set file [open $out/$stage.figures w]
  dict for {key value} $figures {
    puts $file "$key $value"
  }
  close $file

  puts "FIGURES $stage $figures"
  worst_paths $out/$stage.worst.rpt 20
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/$stage.paths.rpt
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
}
