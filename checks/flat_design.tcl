set root $::env(FLOW_ROOT)
set out $::env(FLAT_OUT)
set ::env(FLOW_LEVEL) meq_top
set ::env(FLOW_OUT) $out
source $root/flow/common.tcl
source $root/flow/closing.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session ${mode}_$corner
set session_start [clock milliseconds]
set results {}

proc input_file {name} {
  set path [env_list $name]
  if {$path eq ""} {
    error "$name is not set"
  }
  if {![file readable $path]} {
    error "$name: cannot read $path"
  }
  return [file normalize $path]
}

# One row of the table. The summary prints the rows of every session in order.
proc result {status text} {
  global results
  lappend results "[format %-4s $status]  $text"
}

proc write_results {} {
  global out session results session_start
  set file [open $out/$session.result w]
  foreach line $results {
    puts $file $line
  }
  puts $file [format "TIME %.1f" [expr {([clock milliseconds] - $session_start) / 1000.0}]]
  close $file
}

# INPUTS
set top_netlist [input_file FLAT_TOP_NETLIST]
set partition_netlist [input_file FLAT_PARTITION_NETLIST]
set partition_spef [input_file FLAT_PARTITION_SPEF]
set top_spef [expr {[env_list FLAT_TOP_SPEF] eq "none" ? "" : [input_file FLAT_TOP_SPEF]}]
set sdc [expr {[env_list FLAT_SDC] ne "" ? [input_file FLAT_SDC] : "$root/constraints/${design}_$mode.sdc"}]
set partitions [dict keys $partition_instances]

# The partition's settings are read in a scope of their own, so that they leave the
# top's untouched.
set partition_settings [apply {{file} {
  global vt_flavours
  source $file
  return [dict create macro_masters $macro_masters memory_clock_pins $memory_clock_pins]
}} $root/flow/$partition_master.tcl]
set memory_masters [concat $macro_masters [dict get $partition_settings macro_masters]]
set memory_clock_pins [concat $memory_clock_pins [dict get $partition_settings memory_clock_pins]]

# LIBRARIES AND NETLISTS
# The constraints reader sets wire values by layer, so the LEFs are read too.
# The memories have a typical view only, which serves both corners.
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach master $memory_masters {
  read_lef [macro_lef $master]
}
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach master $memory_masters {
  read_liberty [macro_lib $master]
}
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier $design

# PARASITICS
# Every copy of the partition takes the same SPEF under its own instance.
proc read_parasitics {} {
  global partitions partition_spef top_spef
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
}
read_parasitics

# CONSTRAINTS
# The port budgets ask for clock arrivals while the constraints are read, so the
# parasitics come first. They are read again after, because a load set by the
# constraints does not reach a net whose model was already reduced.
set ::clock_tree_built 1
set ::env(FLOW_SDC) $sdc
set here [pwd]
cd $root
read_constraints_file $sdc
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_parasitics

# A bad case adds its own commands here.
if {[env_list FLAT_EXTRA] ne ""} {
  source [input_file FLAT_EXTRA]
}

# CLOCK ARRIVALS
proc level_of {name} {
  global partitions
  set first [lindex [split $name /] 0]
  return [expr {$first in $partitions && [string first / $name] > 0 ? $first : "top"}]
}

# Memories are known by their masters, since a design linked from netlists does not
# mark them as macros.
proc is_memory {cell} {
  return [expr {[get_property $cell ref_name] in $::memory_masters}]
}

proc is_clock_gate {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Early and late latency of a clock's rising edge at the clock pin of every rising-edge
# flop, by pin name. Memories and clock gates are no flops.
proc flop_latencies {clock} {
  set clock [get_clocks $clock]
  set head "([get_name $clock] ^) r "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[is_memory $cell] || [is_clock_gate $cell]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [list [expr {$early - $rise}] [expr {$late - $rise}]]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}
