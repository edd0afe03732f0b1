set out $::env(FLAT_OUT)
set sessions $::env(FLAT_SESSIONS)

proc env_value {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# SESSIONS
# A session that left no result failed to run, and its first error is shown.
set head {}
set rows {}
set paths {}
set levels {}
set times {}
foreach session $sessions {
  set file $out/$session.result
  if {![file readable $file]} {
    set reason "no result"
    if {[file readable $out/$session.log]} {
      set log [open $out/$session.log]
      set text [read $log]
      close $log
      if {[regexp -line {^(Error: .*|\[ERROR .*)$} $text -> error]} {
        append reason ", $error"
      }
    }
    regexp {^(.*)_([^_]*)$} $session -> mode corner
    lappend rows [format "FAIL  %-8s %-6s  %s, see %s" $mode $corner $reason $out/$session.log]
    continue
  }
  set input [open $file]
  foreach line [split [read $input] \n] {
    switch -glob -- $line {
      "HEAD *" {
        set head [string range $line 6 end]
      }
      "PATH *" {
        lappend paths [string range $line 6 end]
      }
      "TREE *" {
        lappend levels [string range $line 6 end]
      }
      "TIME *" {
        lappend times "$session [format %.0f [lindex $line 1]] s"
      }
      "" {}
      default {
        lappend rows $line
      }
    }
  }
  close $input
}

# TABLE
puts "      $head"
foreach row $rows {
  puts $row
}

# INPUTS
puts "NOTE  top [env_value FLAT_TOP_NETLIST], partition [env_value FLAT_PARTITION_NETLIST] with [env_value FLAT_PARTITION_SPEF]"
set top_spef [env_value FLAT_TOP_SPEF]
if {$top_spef eq ""} {
  puts "NOTE  FLAT_TOP_SPEF is empty"
} elseif {$top_spef eq "none"} {
  puts "NOTE  no SPEF for the top, so its wires are ideal and every figure is an estimate"
} elseif {[env_value FLAT_TOP_SPEF_ESTIMATED] eq "1"} {
  puts "NOTE  the top's parasitics in $top_spef are estimated from its routes, not extracted, so every figure is an estimate"
} else {
  puts "NOTE  top parasitics $top_spef"
}
if {[llength $times]} {
  puts "NOTE  session times: [join $times {, }]"
}

# DETAILS
foreach {title lines} [list "Worst paths, slack in ps:" $paths \
    "Early clock arrival at the flops of each level, without derates, in ps:" $levels] {
  if {[llength $lines]} {
    puts ""
    puts $title
    foreach line $lines {
      puts "      $line"
    }
  }
}
puts ""

set passed [llength [lsearch -all -glob $rows "PASS *"]]
set failed [llength [lsearch -all -glob $rows "FAIL *"]]
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
