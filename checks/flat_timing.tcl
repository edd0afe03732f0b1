source [file join [file dirname [info script]] flat_design.tcl]

set path_count 5                ;# worst paths kept per check
set listed_paths 3              ;# of those, in the summary
# The README's targets ask for this much setup slack at the slow corner in every mode;
# elsewhere each check passes at zero.
set setup_target_ps $::env(FLAT_SETUP_TARGET_PS)
set setup_target_corner $::env(FLAT_SETUP_TARGET_CORNER)

result HEAD "mode     corner  check  worst_ps       tns_ps  failing"

# SLACK
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [llength [find_timing_paths -path_delay $side -slack_max -0.001 \
    -group_path_count 1000000 -endpoint_path_count 1]]
  if {$worst > 1e20} {
    result FAIL [format "%-8s %-6s  %-5s  no path is timed" $mode $corner $check]
    continue
  }
  set target 0.0
  if {$check eq "setup" && $corner eq $setup_target_corner} {
    set target $setup_target_ps
  }
  set status [expr {$worst < $target ? "FAIL" : "PASS"}]
  set row [format "%-8s %-6s  %-5s  %8.1f  %11.1f  %7d" $mode $corner $check $worst $tns $failing]
  if {$target > 0} {
    append row [format "  target %+.1f" $target]
    if {$worst >= 0 && $worst < $target} {
      append row ", met but short of the target"
    }
  }
  result $status $row

  # Worst paths, one per endpoint
  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]]
  set file [open $out/$session.$check.worst.rpt w]
  foreach row $rows {
    puts $file [format "%9.1f  %s -> %s" {*}$row]
  }
  close $file
  foreach row [lrange $rows 0 [expr {$listed_paths - 1}]] {
    result PATH [format "%-8s %-6s  %-5s  %8.1f  %s -> %s" $mode $corner $check {*}$row]
  }
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $out/$session.$check.rpt
}

# PORT BUDGETS
# The budgets count from the flop whose clock arrival lies nearest the mean. Here the
# partitions' flops take part in that mean, while the flow, which sees the partitions
# as macros, takes the top's flops alone, or the clock's edge where the top has none.
# Both means are given, midway between early and late as the budgets take them.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[info commands at_mean_arrival] eq ""} {
  result NOTE [format "%-8s %-6s  the constraints set no port budget from the mean arrival" $mode $corner]
  set clocks {}
}
foreach clock $clocks {
  set budget [at_mean_arrival $clock]
  set reference "the clock's edge"
  if {[dict exists $budget -reference_pin]} {
    set reference [get_full_name [dict get $budget -reference_pin]]
  }
  set all {}
  set top {}
  dict for {pin pair} [flop_latencies $clock] {
    set middle [mean $pair]
    lappend all $middle
    if {[level_of $pin] eq "top"} {
      lappend top $middle
    }
  }
  set text [format "%-8s %-6s  %s ports count from %s" $mode $corner $clock $reference]
  if {[llength $all]} {
    append text [format ", mean %.1f ps at all %d flops" [mean $all] [llength $all]]
  }
  if {[llength $top] && [llength $all]} {
    append text [format ", %.1f ps at the top's %d alone (%+.1f ps)" [mean $top] [llength $top] \
      [expr {[mean $all] - [mean $top]}]]
  } elseif {[llength $all]} {
    append text ", none of them in the top, where the flow counts from the edge"
  }
  result NOTE $text
}

write_results
