source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl
read_corner_views
# The top is read from its DEF, so that the partitions take their routed abstract.
if {$role eq "top"} {
  read_def $out/7_dplace.def
} else {
  read_db $out/7_dplace.odb
}
read_constraints_file $::env(FLOW_SDC)
check_endpoints
set_clock_wires
flow_hook cts_start

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# PORT BUFFERS
# Every port that meets logic directly gets a buffer of its own: an input drives only
# the buffer, an output is driven only by one. Clock ports get their trees instead.
proc is_port_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

set clock_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set direction [expr {[$iterm isOutputSignal] ? "OUTPUT" : "INPUT"}]
    if {$direction eq [$bterm getIoType] && ![is_port_buffer $iterm]} {
      set bare 1
    }
  }
  if {$bare} {
    set name port_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $name -net_name $name
    puts "PORT [$bterm getName] buffered"
  }
}

# MEMORY CLOCKS OFF
# The tree builder would put the memories on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins come off the net while the tree is built and
# go back on the register tree afterwards.
set memory_clocks {}
foreach inst [insts_of_masters $macro_masters] {
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend memory_clocks $iterm
    $iterm disconnect
  }
}

# TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]
report_cts -out_file $out/8_cts.tree.rpt

# CLOCK MUXES
# Synthesis builds each clock mux with a consensus term, so one clock enters a mux on two
# pins, which the tree builder may feed from different leaves. The timer then takes the
# earlier leaf for early arrivals and the later for late ones, with no common path to
# credit. Every such pin moves to the earliest of those leaves, and leaf buffers left
# without loads go.
proc pin_clocks {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return {}
  }
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc remove_unloaded_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || [[$inst getMaster] getName] ni $::clock_buffers} {
    return
  }
  set input [[$inst findITerm A] getNet]
  puts "CLOCK removed [$inst getName], which drove nothing after the mux pins moved"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  remove_unloaded_driver $input
}

estimate_parasitics -placement
set gates [lmap inst [[block] getInsts] {
  expr {[is_register $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $clock_buffers ?
    [continue] : $inst}
}]
foreach inst $gates {
  set groups {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set clocks [pin_clocks $iterm]
      if {[llength $clocks]} {
        dict lappend groups $clocks $iterm
      }
    }
  }
  dict for {clocks iterms} $groups {
    set nets [lsort -unique [lmap iterm $iterms {[$iterm getNet] getName}]]
    if {[llength $nets] < 2} {
      continue
    }
    set earliest {}
    foreach iterm $iterms {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [mean_latency [lindex $clocks 0] slow [list $pin]]
      if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
        set earliest [list [$iterm getNet] $arrival]
      }
    }
    set keep [lindex $earliest 0]
    foreach iterm $iterms {
      set old [$iterm getNet]
      if {$old ne $keep} {
        $iterm disconnect
        $iterm connect $keep
        puts "CLOCK [$inst getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [$keep getName]"
        remove_unloaded_driver $old
      }
    }
  }
}

# MEMORY CLOCKS ON
# Each memory joins the leaf net whose buffer stands nearest its clock pin, so it is
# clocked with the registers around it. The memory's clock pin loads that leaf heavily,
# so its buffer takes the strongest size of the tree to keep the registers' edges sharp.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set leaf_drivers {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $clock_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [is_leaf_net $net]} {
    lappend leaf_drivers [list $inst $net]
  }
}
foreach iterm $memory_clocks {
  lassign [centre [$iterm getBBox]] x y
  set best {}
  set best_driver {}
  set best_distance {}
  foreach pair $leaf_drivers {
    lassign $pair inst net
    lassign [centre [$inst getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_driver $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of the register tree for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  $best_driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
  puts "CLOCK [[$iterm getInst] getName] on [$best getName], [format %.1f [um $best_distance]] um from its buffer"
}

# SHIFT PHASES
# The five phases of the top share one insertion target at their flops, which the
# partitions reach through their own trees.
if {[llength $shift_phases]} {
  align_phases $shift_phases $clock_delay_buffer
}

# REPAIR
read_mode_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

flow_hook cts_end
save_stage 8_cts
report_closing 8_cts placement
