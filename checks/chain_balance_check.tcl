set top_chains $::env(CHECK_TOP_CHAINS)
set partition_chains $::env(CHECK_PARTITION_CHAINS)
set top_def $::env(CHECK_TOP_DEF)
set partition_def $::env(CHECK_PARTITION_DEF)

set chain_count 28
set window 0.10               ;# longest to shortest, as a share of the longest

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc read_lines {name} {
  if {![file readable $name]} {
    fail "cannot read $name"
  }
  set file [open $name]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# Chain lengths as stated, each held to the count of flops listed under it.
proc chain_lengths {name} {
  set lengths {}
  set listed {}
  foreach line [read_lines $name] {
    if {[regexp {^chain (\d+) length (\d+) } $line -> index length]} {
      lappend lengths $length
      lappend listed 0
    } elseif {[llength $listed] && [regexp {^\s+\S} $line]} {
      lset listed end [expr {[lindex $listed end] + 1}]
    }
  }
  if {[llength $lengths] == 0} {
    fail "no chain in $name"
  }
  foreach length $lengths count $listed {
    if {$length != $count} {
      fail "$name states a chain of $length flops and lists $count"
    }
  }
  return $lengths
}

proc def_design {name} {
  foreach line [read_lines $name] {
    if {[regexp {^DESIGN\s+(\S+)\s*;} $line -> design]} {
      return $design
    }
  }
  fail "no design name in $name"
}

# Spare flops stand off the chains and are left out of the lengths.
proc spare_flops {name} {
  set count 0
  foreach line [read_lines $name] {
    if {[regexp {^\s*-\s+spare_\S+\s+SDF} $line]} {
      incr count
    }
  }
  return $count
}

# PARTITION INSTANCES
set master [def_design $partition_def]
set instances {}
foreach line [read_lines $top_def] {
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name component_master] && $component_master eq $master} {
    lappend instances $name
  }
}
set instances [lsort -dictionary $instances]
puts "NOTE  [spare_flops $top_def] spare flops in the top and [spare_flops $partition_def] in each partition, counted apart"

# ALL CHAINS
set top [chain_lengths $top_chains]
set partition [chain_lengths $partition_chains]
set lengths $top
foreach instance $instances {
  lappend lengths {*}$partition
}
set failures 0
set count [llength $lengths]
set what "[llength $top] in the top, [llength $partition] in each of [llength $instances] x $master"
if {$count == $chain_count} {
  puts "PASS  $count chains: $what"
} else {
  incr failures
  puts "FAIL  $count chains, $chain_count expected: $what"
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
set ranges "top [tcl::mathfunc::min {*}$top] to [tcl::mathfunc::max {*}$top], partition [tcl::mathfunc::min {*}$partition] to [tcl::mathfunc::max {*}$partition]"
if {$spread <= $window} {
  puts [format "PASS  chain lengths %d to %d over %d chains, %.1f%% apart, within %.0f%% (%s)" \
    $shortest $longest $count [expr {100 * $spread}] [expr {100 * $window}] $ranges]
} else {
  incr failures
  puts [format "FAIL  chain lengths %d to %d over %d chains, %.1f%% apart, outside %.0f%% (%s)" \
    $shortest $longest $count [expr {100 * $spread}] [expr {100 * $window}] $ranges]
}
puts "[expr {2 - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
