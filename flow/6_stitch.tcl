source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 5_gplace
flow_hook stitch_start

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Removes cells that only drove a net that nothing reads any more.
proc sweep_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "SCAN removed [$inst getName] ([[$inst getMaster] getName]), which drove only a scan output"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep_dead_net $input
    }
  }
}

# CHAIN ORDER
# The flops are cut into as many columns of equal count as there are chains. Each chain
# climbs the west half of its column and comes back down the east half, so both of its
# ends lie near the south edge, where its ports are.
set flops {}
foreach flop [insts_of_masters SDF*] {
  lappend flops [list $flop {*}[centre_of $flop]]
}
set count [llength $flops]
set flops [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set column [lrange $flops $first $last]
  set middle [expr {[llength $column] / 2}]
  set up [lsort -real -index 2 [lrange $column 0 [expr {$middle - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $column $middle end]]
  lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
}

# A chain must not end on the first stage of a synchronizer, nor on a flop outside the core
# domain, since the scan outputs are timed against core_clk in the functional and capture
# modes. Such a flop at the end changes place with the nearest one before it that may end.
proc is_first_stage {flop} {
  global synchronizer_first_stage
  return [string match $synchronizer_first_stage [$flop getName]]
}

# The clock mux that a flop's clock comes from, through clock gates and buffers.
proc clock_mux_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match *.u_mux_join $name]} {
      return [string range $name 0 end-[string length .u_mux_join]]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc may_end_chain {flop} {
  global core_clock_mux
  return [expr {![is_first_stage $flop] && [clock_mux_of $flop] eq $core_clock_mux}]
}

set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  if {![may_end_chain [lindex $chain $end]]} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      if {[may_end_chain [lindex $chain $index]]} {
        set last [lindex $chain $end]
        lset chain $end [lindex $chain $index]
        lset chain $index $last
        break
      }
    }
  }
  if {![may_end_chain [lindex $chain $end]]} {
    error "no flop of chain [llength $ordered] may end it"
  }
  lappend ordered $chain
}

# STITCHING
set inputs [lrange [bus_ports $scan_in_port] 0 [expr {$scan_chains - 1}]]
set outputs [lrange [bus_ports $scan_out_port] 0 [expr {$scan_chains - 1}]]
set file [open $out/6_stitch.chains w]
set index 0
foreach chain $ordered input $inputs output $outputs {
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$input getName]]
    $input connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    sweep_dead_net $old
  }
  $output connect $net
  puts $file "chain $index length [llength $chain] in [$input getName] out [$output getName]"
  foreach flop $chain {
    puts $file "  [$flop getName]"
  }
  incr index
}
close $file

set lengths [lmap chain $ordered {llength $chain}]
puts "SCAN $scan_chains chains over $count flops, lengths $lengths"

check_endpoints

flow_hook stitch_end
save_stage 6_stitch
write_verilog -remove_cells $tap_master $out/6_stitch.v
report_stage 6_stitch 1
