source [file join [file dirname [info script]] flat_design.tcl]

set skew_limit 100.0            ;# ps, within the core domain and within each phase
set phase_step 1000.0           ;# ps between the rising edges of neighbouring phases
set offset_tolerance 100.0      ;# ps

# The figures are those of the tree, without derates. Each flop counts with its early and its
# late arrival, which differ only where a clock reaches it on two paths.
unset_timing_derate

result HEAD "mode     corner  clock                           figure     value_ps  limit_ps     flops"

proc row {status clock figure value limit flops} {
  global mode corner
  result $status [format "%-8s %-6s  %-30s  %-9s  %8.1f  %-10s  %8s" $mode $corner $clock $figure $value $limit $flops]
}

proc judged {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

# Early and late latencies of a clock at its flops, as one pair per flop, by level, and a
# line per level in the report.
proc level_latencies {clock report} {
  set levels {}
  dict for {pin pair} [flop_latencies $clock] {
    dict lappend levels [level_of $pin] $pair
  }
  foreach level [lsort [dict keys $levels]] {
    set pairs [dict get $levels $level]
    set line [format "%-8s %-6s  %-14s %-7s %6d flops  %7.1f .. %7.1f  mean %7.1f" \
      $::mode $::corner $clock $level [llength $pairs] \
      [earliest $pairs] [latest $pairs] [mean_of_pairs $pairs]]
    puts $report $line
    result TREE $line
  }
  return $levels
}

proc earliest {pairs} {
  return [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
}

proc latest {pairs} {
  return [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
}

proc mean_of_pairs {pairs} {
  return [mean [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]]
}

proc skew_of {pairs} {
  return [expr {[latest $pairs] - [earliest $pairs]}]
}

# Arrival range at the memories' clock pins, which are not counted as flops.
proc memory_row {clock} {
  global memory_masters memory_clock_pins
  set head "($clock ^) r "
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set values {}
  foreach master $memory_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin name] ni $memory_clock_pins} {
          continue
        }
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
          lappend values [expr {$early - $rise}] [expr {$late - $rise}]
        }
      }
    }
  }
  if {[llength $values]} {
    result NOTE [format "%-8s %-6s  %-30s  memory clock pins not counted as flops, %d pins at %.1f .. %.1f ps" \
      $::mode $::corner $clock [expr {[llength $values] / 2}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# CORE DOMAIN
# Skew is judged over every flop of the top and the partitions, in functional and capture
# mode alike.
proc core_domain {report} {
  global mode corner partitions skew_limit
  set levels [level_latencies core_clk $report]
  set values [concat {*}[dict values $levels]]
  foreach level [concat top $partitions] {
    if {![dict exists $levels $level]} {
      result FAIL [format "%-8s %-6s  core_clk reaches no flop of %s" $mode $corner $level]
    }
  }
  if {![llength $values]} {
    return
  }
  set skew [skew_of $values]
  row [judged [expr {$skew <= $skew_limit}]] core_clk skew $skew [format %.0f $skew_limit] [llength $values]
  row NOTE core_clk insertion [mean_of_pairs $values] - [llength $values]
  memory_row core_clk
}

set report [open $out/$session.clocks.rpt w]
switch -- $mode {
  func {
    core_domain $report

    # RING DOMAIN
    set values [concat {*}[dict values [level_latencies ring_clk $report]]]
    if {[llength $values]} {
      row NOTE ring_clk skew [skew_of $values] - [llength $values]
      row NOTE ring_clk insertion [mean_of_pairs $values] - [llength $values]
    } else {
      result FAIL [format "%-8s %-6s  ring_clk reaches no flop" $mode $corner]
    }
  }
  shift {
    # SHIFT PHASES
    # Phase 0 clocks the top's flops and phase k+1 those of the k-th partition.
    # A spare flop has its clock tied low until a change wires it in, so it is counted apart
    # from the flops that a phase must reach while no clock arrives at it.
    set owners [concat top $partitions]
    set registers {}
    set spares {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[string match spare_* [get_name $cell]] && ![sta::is_clock $pin]} {
        dict incr spares [level_of [get_full_name $pin]]
      } elseif {![is_memory $cell] && ![is_clock_gate $cell]} {
        dict incr registers [level_of [get_full_name $pin]]
      }
    }
    set counts [lmap owner $owners {
      format "%d in %s" [expr {[dict exists $spares $owner] ? [dict get $spares $owner] : 0}] $owner
    }]
    result NOTE [format "%-8s %-6s  spare flops counted apart: %s" $mode $corner [join $counts {, }]]
    set means {}
    foreach owner $owners phase {0 1 2 3 4} {
      set clock shift_clk_ph$phase
      set levels [level_latencies $clock $report]
      set own [expr {[dict exists $levels $owner] ? [dict get $levels $owner] : {}}]
      set stray [expr {[llength [concat {*}[dict values $levels]]] - [llength $own]}]
      set total [expr {[dict exists $registers $owner] ? [dict get $registers $owner] : 0}]
      set complete [expr {[llength $own] == $total && $total > 0 && $stray == 0}]
      result [judged $complete] [format "%-8s %-6s  %-30s  clocks %d of the %d flops of %s and %d elsewhere" \
        $mode $corner $clock [llength $own] $total $owner $stray]
      if {![llength $own]} {
        continue
      }
      set skew [skew_of $own]
      row [judged [expr {$skew <= $skew_limit}]] $clock skew $skew [format %.0f $skew_limit] [llength $own]
      dict set means $phase [mean_of_pairs $own]
      row NOTE $clock insertion [dict get $means $phase] - [llength $own]
    }

    # PHASE OFFSETS
    set least [expr {$phase_step - $offset_tolerance}]
    set most [expr {$phase_step + $offset_tolerance}]
    foreach phase {0 1 2 3} {
      set next [expr {$phase + 1}]
      set pair "shift_clk_ph$phase to ph$next"
      if {![dict exists $means $phase] || ![dict exists $means $next]} {
        result FAIL [format "%-8s %-6s  %-30s  offset not measured" $mode $corner $pair]
        continue
      }
      set offset [expr {[dict get $means $next] - [dict get $means $phase] + $phase_step}]
      row [judged [expr {$offset >= $least && $offset <= $most}]] $pair offset $offset \
        [format "%.0f..%.0f" $least $most] -
    }
    foreach phase {0 1 2 3 4} {
      memory_row shift_clk_ph$phase
    }
  }
  capture {
    # AT-SPEED CAPTURE
    # The ring domain's flops join the core domain here, through the test clock mux.
    core_domain $report
  }
  default {
    result FAIL [format "%-8s %-6s  no clock figures for this mode" $mode $corner]
  }
}
close $report

write_results
