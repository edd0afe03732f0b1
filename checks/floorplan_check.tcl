set root $::env(FLOW_ROOT)
source $root/flow/kit.tcl
source $::env(CHECK_SETTINGS)

read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set passes 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {ok what} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS  $what"
  } else {
    incr failures
    puts "FAIL  $what"
  }
}

# Spare groups are told apart by name. They count in the utilization and nowhere else.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set die [$block getDieArea]
set width_um [um [$die dx]]
set height_um [um [$die dy]]
set core [$block getCoreArea]

# UTILIZATION AND THRESHOLD MIX
set used 0.0
set cells 0
set slvt 0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [area_of $inst]}]
  if {[is_spare $inst]} {
    incr spare_cells
    set spare_area [expr {$spare_area + [area_of $inst]}]
  } elseif {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
if {$role eq "partition"} {
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization %.3f, target %.2f within %.3f" $utilization $target_utilization $utilization_tolerance]
} else {
  puts [format "NOTE  utilization %.3f, partitions counted as macros" $utilization]
}
puts [format "NOTE  %d spare cells of %.1f um2, in the utilization and apart from the cells below" \
  $spare_cells $spare_area]
set slvt_share [expr {$cells ? double($slvt) / $cells : 0}]
verdict [expr {$slvt_share <= 0.32}] [format "SLVT share %.3f of %d cells, at most 0.32" $slvt_share $cells]

# OUTLINE
if {$role eq "partition"} {
  verdict [expr {abs($height_um - $outline_height) < 0.001}] "outline height $height_um um, fixed at $outline_height"
} else {
  verdict [expr {abs($width_um - $die_width) < 0.001 && abs($height_um - $die_height) < 0.001}] \
    "die $width_um x $height_um um, fixed at $die_width x $die_height"
}

# MACROS
# Partition memories stand on the north edge, unrotated or mirrored, pin edges apart.
# Partitions stand above the corridor in their set orientation, channels within bounds.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  verdict [expr {$orientation in {R0 MY}}] "$name orientation $orientation is R0 or MY"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed in place"
  set master [[$inst getMaster] getName]
  if {$role eq "partition"} {
    verdict [expr {abs([um [$box yMax]] - $height_um) < 0.1}] "$name stands on the north edge"
  } elseif {$master eq $partition_master} {
    set expected [dict get $partition_instances $name]
    verdict [expr {$orientation eq $expected}] "$name orientation $orientation, set to $expected"
    verdict [expr {[um [$box yMin]] >= $corridor_height - 0.001}] \
      [format "%s leaves the south corridor free (bottom at %.3f um)" $name [um [$box yMin]]]
  }
}

# Pin edges of memories must not face each other across a gap without logic.
set memories [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst $macros {expr {[[$inst getMaster] getName] in $macro_masters ? $inst : [continue]}}]]
for {set index 1} {$index < [llength $memories]} {incr index} {
  set west [lindex $memories [expr {$index - 1}]]
  set east [lindex $memories $index]
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$gap < 1.0} {
    verdict [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "MY"}] \
      "[$west getName] and [$east getName] abut back to back"
  }
}

if {$role eq "top"} {
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}}]]
  foreach pair {{0 1} {2 3}} {
    lassign $pair a b
    set west [lindex $partitions $a]
    set east [lindex $partitions $b]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    verdict [expr {$channel <= 12.0 + 0.001}] \
      [format "channel between %s and %s is %.3f um, at most 12" [$west getName] [$east getName] $channel]
  }
}

# KEEP-OUTS
# No cell may sit within the halo of a macro.
set halo [expr {$memory_halo - 0.001}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set keep_out [odb::Rect x [expr {[$box xMin] - int($halo * $dbu)}] [expr {[$box yMin] - int($halo * $dbu)}] \
    [expr {[$box xMax] + int($halo * $dbu)}] [expr {[$box yMax] + int($halo * $dbu)}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < [$keep_out xMax] && [$cell xMax] > [$keep_out xMin] &&
        [$cell yMin] < [$keep_out yMax] && [$cell yMax] > [$keep_out yMin]} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside macro keep-outs of $memory_halo um"

# PIN SIDES
proc pin_edge {bterm} {
  global width_um height_um
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {abs([um [$box yMax]] - $height_um) < 0.01} { lappend edges north }
      if {abs([um [$box yMin]]) < 0.01} { lappend edges south }
      if {abs([um [$box xMax]] - $width_um) < 0.01} { lappend edges east }
      if {abs([um [$box xMin]]) < 0.01} { lappend edges west }
    }
  }
  return [lsort -unique $edges]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set tech [[ord::get_db] getTech]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
set grouped {}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge {}
  dict for {side patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    lappend misplaced "$name (in no group)"
    continue
  }
  if {$edge ni [pin_edge $bterm]} {
    lappend misplaced "$name (not on $edge)"
  }
  foreach layer [pin_layers $bterm] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $highest} {
      lappend high_pins "$name on $layer"
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] "every port on its edge; misplaced: [lrange $misplaced 0 9]"
verdict [expr {[llength $high_pins] == 0}] "no signal pin above $max_routing_layer; found: [lrange $high_pins 0 9]"

# Symbol lanes land over the partition that they feed.
if {$role eq "top"} {
  set astray {}
  foreach bterm [$block getBTerms] {
    if {![string match fe_data* [$bterm getName]]} {
      continue
    }
    set pin_x [um [[[lindex [$bterm getBPins] 0] getBBox] xCenter]]
    foreach iterm [[$bterm getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      if {[[[$iterm getInst] getMaster] getName] eq $partition_master &&
          ($pin_x < [um [$box xMin]] || $pin_x > [um [$box xMax]])} {
        lappend astray [$bterm getName]
      }
    }
  }
  verdict [expr {[llength $astray] == 0}] "symbol lanes over their partitions; astray: [lrange $astray 0 9]"
}

# SUPPLY LAYERS
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$role eq "partition"} {
  set above [lmap layer $supply_layers {expr {[[$tech findLayer $layer] getRoutingLevel] > $highest ? $layer : [continue]}}]
  verdict [expr {[llength $above] == 0 && $supply_pin_layer in $supply_layers}] \
    "supply grid on [join $supply_layers { }], none above $max_routing_layer, pins on $supply_pin_layer"
} else {
  verdict [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "supply mesh reaches M8 and M9: [join $supply_layers { }]"
}

# SCAN CHAINS
# Each chain is traced from its scan input through buffers and inverters to the scan
# input of the next flop, and must end on its scan output.
proc follow {net} {
  set seen {}
  set loads {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

proc bus_bits {bus} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $bus} {
      lappend bits [list $bit $bterm]
    }
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

set flops {}
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} {
    continue
  }
  if {[is_spare $inst]} {
    incr spare_flops
  } elseif {[string match SDF* $master]} {
    lappend flops $inst
  } else {
    lappend plain $inst
  }
}
verdict [expr {[llength $plain] == 0}] "[llength $plain] flops without scan"

set lengths {}
set stitched {}
set broken {}
set first_stage_ends {}
set inputs [lrange [bus_bits $scan_in_port] 0 [expr {$scan_chains - 1}]]
set outputs [lrange [bus_bits $scan_out_port] 0 [expr {$scan_chains - 1}]]
foreach input $inputs output $outputs {
  set length 0
  set net [$input getNet]
  set last {}
  while {1} {
    if {$net eq "NULL"} {
      lappend broken "[$input getName] open after $length flops"
      break
    }
    set loads [follow $net]
    set next [lmap load $loads {expr {[string match *dbInst* $load] ? $load : [continue]}}]
    set ports [lmap load $loads {expr {[string match *dbBTerm* $load] ? $load : [continue]}}]
    if {[llength $next] == 1} {
      set flop [lindex $next 0]
      if {[dict exists $stitched [$flop getName]]} {
        lappend broken "[$input getName] loops at [$flop getName]"
        break
      }
      dict set stitched [$flop getName] 1
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $next] == 0 && $output in $ports} {
      break
    } else {
      lappend broken "[$input getName] forks or ends after $length flops"
      break
    }
  }
  lappend lengths $length
  if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} {
    lappend first_stage_ends [$last getName]
  }
}
# A spare flop that a change stitched in is counted in its chain's length.
set spares_chained [llength [lmap name [dict keys $stitched] {expr {[string match spare_* $name] ? $name : [continue]}}]]
puts "NOTE  $spare_flops spare flops counted apart from the scan flops below, $spares_chained of them on a chain"
verdict [expr {[llength $inputs] == $scan_chains && [llength $broken] == 0}] \
  "$scan_chains chains traced from $scan_in_port to $scan_out_port; faults: $broken"
set chained [llength [lmap flop $flops {expr {[dict exists $stitched [$flop getName]] ? $flop : [continue]}}]]
verdict [expr {$chained == [llength $flops]}] "$chained of [llength $flops] scan flops on a chain"
set longest [tcl::mathfunc::max {*}$lengths 1]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {($longest - $shortest) <= $chain_length_window * $longest}] \
  "chain lengths $lengths within [expr {round($chain_length_window * 100)}]% of each other"
verdict [expr {[llength $first_stage_ends] == 0}] "no chain ends on a synchronizer's first stage: $first_stage_ends"

if {[info exists ::env(CHECK_CHAINS_OUT)]} {
  set file [open $::env(CHECK_CHAINS_OUT) w]
  puts $file $lengths
  close $file
}

# Across levels the window holds over all chains of the strip.
if {[info exists ::env(CHECK_OTHER_CHAINS)] && [file exists $::env(CHECK_OTHER_CHAINS)]} {
  set file [open $::env(CHECK_OTHER_CHAINS)]
  set other [string trim [read $file]]
  close $file
  set all [concat $lengths $other]
  set longest [tcl::mathfunc::max {*}$all]
  set shortest [tcl::mathfunc::min {*}$all]
  verdict [expr {($longest - $shortest) <= $chain_length_window * $longest}] \
    "chains of both levels from $shortest to $longest, within [expr {round($chain_length_window * 100)}]%"
}

puts "$passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
