source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl
source $flow_root/flow/eco_wires.tcl
set base $::env(FLOW_ECO_BASE)
read_corner_views
read_db $base/final.odb
flow_hook eco_start

# Reports of an earlier run, some of them appended to
foreach report [glob -nocomplain $out/eco_status_clear.*.rpt] {
  file delete $report
}

# TIMING BEFORE
# The last stage of 1.0 timed this database on its extraction, scene by scene.
set file [open $base/12_eco.figures]
set figures [dict create {*}[read $file]]
close $file
set slacks_before {}
foreach scene [scenes] {
  foreach kind {setup hold} {
    dict set slacks_before ${kind}_$scene [dict get $figures ${kind}_${scene}_ps]
  }
}
puts "ECO before: $slacks_before"

# LAYOUT BEFORE
# Cells and wires as 1.0 left them, to count what the ECO changes. A wire is kept as the
# text of its steps, which is equal exactly when the net's routing in DEF is.
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [join [wire_steps $wire] \n]
}
set cells_before {}
set fill_before {}
foreach inst [[block] getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_before [list [$inst getName] {*}$state [$inst getSourceType]]
  } else {
    dict set cells_before [$inst getName] $state
  }
}
set wires_before {}
foreach net [[block] getNets] {
  dict set wires_before [$net getName] [wire_print $net]
}

# CONES
# The routed netlist is written without fill, so that the plan sees only logic.
write_verilog -remove_cells [concat $tap_master $fill_cells] $out/routed.v
set libraries [concat [cell_libs SS] [lmap master $macro_masters {macro_lib $master}] [env_list FLOW_VIEW_LIBS_SS]]
puts [exec python3 $flow_root/flow/eco_cones.py --liberty {*}$libraries --old $base/1_synth.v \
  --new $out/1_synth.v --routed $out/routed.v --routed-def $base/final.def --chains $base/8_cts.chains \
  --scan-out $scan_out_port --plan $out/eco.plan]

set file [open $out/eco.plan]
set plan [lmap line [split [string trim [read $file]] \n] {split $line \t}]
close $file

# NETLIST EDITS
# The scan enable and test mode trees are held since the clock tree stage (8_cts.tcl). The
# hold is lifted only while a new pin joins one of their nets.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Fill comes out first, so that the new cells find room; the fill that they leave free
# goes back under its own name after routing.
remove_fillers
global_route -start_incremental
set db [ord::get_db]
set core [[block] getCoreArea]
set planned_masters {}
set changed_registers {}
set new_flops {}
foreach entry $plan {
  lassign $entry kind name
  switch -- $kind {
    register {
      if {[lindex $entry 2] eq "changed"} {
        lappend changed_registers $name
      } else {
        lappend new_flops $name
      }
    }
    net {
      odb::dbNet_create [block] $name
    }
    cell {
      lassign $entry kind name master x y
      # New flops become scan flops under their register names, as in the scan stage.
      if {[regexp {^(DFF\w+)(_ASAP7_75t_\w+)$} $master -> flop suffix]} {
        if {![dict exists $scan_twin $flop]} {
          error "new flop $name of $master has no scan twin"
        }
        set master [dict get $scan_twin $flop]$suffix
      } elseif {$master in {TIEHI TIELO}} {
        set master ${master}x1_ASAP7_75t_R
      }
      dict set planned_masters $name $master
      set inst [odb::dbInst_create [block] [$db findMaster $master] $name]
      set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    pin {
      lassign $entry kind name pin net_name
      set net [[block] findNet $net_name]
      if {$net eq "NULL"} {
        error "plan names a net $net_name that the database does not hold"
      }
      join_net [[[block] findInst $name] findITerm $pin] $net
    }
  }
}

# CHANGED REGISTERS
# Each changed register takes its new data net, and the gates that fed only the old one go.
proc sweep_dead {net} {
  global removed_cells changed_nets
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set inputs {}
    set live 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      } elseif {[$iterm isOutputSignal]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      lappend changed_nets [$input getName]
      sweep_dead $input
    }
  }
}

set removed_cells {}
set changed_nets {}
foreach entry $plan {
  lassign $entry kind name pin net_name
  if {$kind ne "connect"} {
    continue
  }
  set iterm [[[block] findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  join_net $iterm [[block] findNet $net_name]
  if {$old ne "NULL"} {
    lappend changed_nets [$old getName]
    sweep_dead $old
  }
}
puts "ECO [llength $changed_registers] registers take new data, [llength $removed_cells] dead gates removed"

# CLOCKS, SCAN ENABLE AND CHAINS
# The plan gives each new flop the nearest leaf of its own clock root and the nearest net
# of the scan enable tree, and a place in the chain just ahead of a flop of its root.
set joined {}
foreach entry $plan {
  lassign $entry kind name
  if {$kind eq "flop"} {
    lassign $entry kind name root leaf enable
    set flop [[block] findInst $name]
    join_net [$flop findITerm CLK] [[block] findNet $leaf]
    join_net [$flop findITerm SE] [[block] findNet $enable]
  } elseif {$kind eq "scan"} {
    lassign $entry kind name chain successor_name
    set flop [[block] findInst $name]
    set successor [[block] findInst $successor_name]
    set link [[$successor findITerm SI] getNet]
    [$successor findITerm SI] disconnect
    join_net [$flop findITerm SI] $link
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create [block] "${name}_scan_q"]
      [$flop findITerm QN] connect $output
    }
    join_net [$successor findITerm SI] $output
    dict lappend joined $chain [list $name $successor_name]
  }
}

# CONSTRAINTS
# They are read once the new cells stand, since the exceptions of the crossings list the
# synchronizer first stages and transfer registers by name.
read_mode_constraints
read_spef $base/12_eco.spef

# PLACEMENT
# Every cell of 1.0 is held while the new ones are legalized, so that only they move.
proc place_new_cells {} {
  global cells_before
  set held {}
  foreach inst [[block] getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ROUTING
# A net is routed again when one of its cells is new, resized or moved since the last
# round, or when it lost a pin to a removed gate. Every other wire is held, but for those
# that the router must move to reach a new cell (flow/eco_route.tcl).
proc cell_states {} {
  set states {}
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# The wire of every net but the given ones.
proc held_wires {skip} {
  set prints {}
  foreach net [[block] getNets] {
    if {![dict exists $skip [$net getName]]} {
      dict set prints [$net getName] [wire_print $net]
    }
  }
  return $prints
}

proc route_changes {round states} {
  global out flow_root changed_nets released_wires
  set touched {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $states $name] && [dict get $states $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $changed_nets {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set changed_nets {}
  foreach net [dict values $touched] {
    dict set released_wires [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: [dict size $touched] nets to route again"
  set held [held_wires $touched]
  global_route -end_incremental

  # The router runs in a session of its own (flow/eco_route.tcl), which holds every other
  # wire as fixed metal, and the new wires are built here again from its output.
  write_def $out/eco_route.def
  write_guides $out/eco_route.guide
  set file [open $out/eco_route.nets w]
  puts $file [join [dict keys $touched] \n]
  close $file
  set log $out/eco_status_clear.route_$round.log
  file delete $out/eco_route.figures $out/eco_route.wires
  if {[catch {exec {*}$::env(FLOW_ECO_ROUTER) $flow_root/flow/eco_route.tcl >& $log}]} {
    error "the routing session of round $round failed, see $log"
  }
  set file [open $out/eco_route.figures]
  set figures [dict create {*}[read $file]]
  close $file
  puts "ECO round $round: [dict get $figures violations] violations,\
    [dict get $figures released] held nets released to make room, [dict get $figures moved] of them moved"
  if {[dict get $figures violations] > 0 && ![accept_route_violations [dict get $figures violations]]} {
    error "the routing of round $round left [dict get $figures violations] violations, see $out/eco_route.drc.rpt"
  }

  set routed $touched
  set file [open $out/eco_route.wires]
  while {[gets $file line] >= 0} {
    lassign $line name steps
    dict set routed $name 1
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength $steps]} {
      build_wire $net $steps
    }
  }
  close $file

  set disturbed [dict keys [dict filter [held_wires $routed] script {name print} {
    expr {![dict exists $held $name] || [dict get $held $name] ne $print}
  }]]
  if {[llength $disturbed]} {
    error "round $round changed the wires of [llength $disturbed] nets that it held: [lrange $disturbed 0 9]"
  }
}

# TIMING REPAIR OF THE NEW LOGIC
# Repairs may change only the new logic and the old nets that it joins, so every other
# cell and net of 1.0 is held while they run. A joined net may then take a buffer that
# parts its new loads from its old ones: a weak old driver met the new loads 25 um away at
# 470 ps of slew in the first runs. The new nets are timed on estimates and the rest on
# the 1.0 extraction.
proc hold_old_logic {hold} {
  global cells_before wires_before released
  if {!$hold} {
    foreach object $released {
      $object setDoNotTouch 0
    }
    return
  }
  set released {}
  set joined_nets {}
  foreach inst [[block] getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend released $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set joined_nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [[block] getNets] {
    set name [$net getName]
    if {[dict exists $wires_before $name] && ![dict exists $joined_nets $name] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend released $net
    }
  }
}

proc repair_new_logic {} {
  global setup_margin
  hold_old_logic 1
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  hold_old_logic 0
}

set released_wires {}
place_new_cells
repair_new_logic
place_new_cells
route_changes 1 [dict map {name state} $cells_before {lrange $state 0 3}]

# CHECK ON THE EXTRACTION
# The new logic is timed on the flow's extraction in every mode and corner. Its endpoints
# are the new flops, the changed registers and the scan inputs after the new flops. An
# endpoint short of the hold margin of 12_eco gets a delay cell before its pin, and one
# short of setup another repair, each followed by routing.
proc eco_endpoints {} {
  global changed_registers new_flops joined
  set pins {}
  foreach name $new_flops {
    lappend pins "$name/D" "$name/SI"
  }
  foreach name $changed_registers {
    lappend pins "$name/D"
  }
  dict for {chain links} $joined {
    foreach link $links {
      lappend pins "[lindex $link 1]/SI"
    }
  }
  return [lsort -unique $pins]
}

# Endpoints with less slack than the margin, those of the new logic only or all, each with
# its worst slack in ps and its pin.
proc short_endpoints {kind margin {which new}} {
  set ends [eco_endpoints]
  set short {}
  foreach path [find_timing_paths -path_delay $kind -slack_max $margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} {
      set name [get_full_name $pin]
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set slack [expr {[$path slack] * 1e12}]
    if {($which eq "all" || $name in $ends) && (![dict exists $short $name] || $slack < [lindex [dict get $short $name] 0])} {
      dict set short $name [list $slack $pin]
    }
  }
  return $short
}

set eco_hold_margin 5
set eco_delay_cell BUFx2_ASAP7_75t_R           ;# as in 12_eco
set eco_rounds 3
set delay_cells 0
for {set round 1} {1} {incr round} {
  extract_stage final
  read_spef $out/final.spef
  set short_hold [short_endpoints min $eco_hold_margin]
  set short_setup [short_endpoints max 0 all]
  set old_hold [dict remove [short_endpoints min 0 all] {*}[dict keys $short_hold]]
  puts "ECO round $round: [dict size $short_hold] new endpoints short of hold, [dict size $short_setup]\
    endpoints of setup, [dict size $old_hold] old endpoints of hold"
  if {[dict size $old_hold]} {
    error "the ECO takes old endpoints below zero hold: [dict keys $old_hold]"
  }
  if {![dict size $short_hold] && ![dict size $short_setup]} {
    break
  }
  if {$round == $eco_rounds} {
    set report $out/eco_status_clear.short.rpt
    dict for {name short} [dict merge $short_setup $short_hold] {
      foreach kind {max min} {
        report_checks -path_delay $kind -to [lindex $short 1] -format full_clock_expanded \
          -fields {fanout cap slew} -digits 1 >> $report
      }
    }
    error "endpoints still short after $eco_rounds rounds: [dict keys [dict merge $short_setup $short_hold]], see $report"
  }
  set states [cell_states]
  global_route -start_incremental
  if {[dict size $short_setup]} {
    repair_new_logic
  }
  dict for {name short} $short_hold {
    lassign $short slack pin
    set buffer hold_eco_clear_[incr delay_cells]
    insert_buffer -load_pins $pin -buffer_cell $eco_delay_cell -buffer_name $buffer -net_name $buffer
    puts [format "ECO delay cell %s before %s (hold %.1f ps)" $buffer $name $slack]
  }
  place_new_cells
  route_changes [expr {$round + 1}] $states
}

# ANTENNAS AND FILL
set antenna_violations [check_antennas -report_file $out/eco_status_clear.antenna.rpt]
puts "ANTENNA $antenna_violations violations"

# Fill that the new cells leave free goes back as it was, and new fill takes the rest.
set placed_new {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
    lappend placed_new $inst
  }
}
set restored 0
foreach entry $fill_before {
  lassign $entry name master x y orient status source
  set inst [odb::dbInst_create [block] [$db findMaster $master] $name]
  $inst setSourceType $source
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  set overlap 0
  foreach cell $placed_new {
    set other [$cell getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
  } else {
    incr restored
  }
}
filler_placement -prefix FILL_ECO_ $fill_cells
connect_supplies
check_placement -verbose
puts "FILL [llength $fill_before] cells of 1.0, $restored put back"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -check_only -output_drc $out/eco_status_clear.drc.rpt
set violations [detailed_route_violations $out/eco_status_clear.drc.rpt]
puts "ROUTE $violations violations after the ECO"

# CHAINS
# Each chain is traced in the database from its scan input to its scan output, through
# any buffers on the links, and must equal the 1.0 order with the new flops ahead of their
# successors.
proc next_in_chain {net} {
  global scan_out_port
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "${scan_out_port}\\\[*" [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        continue
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  error "a chain link from [$net getName] reaches no scan input"
}

set expected [dict create]
set file [open $base/8_cts.chains]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) length \d+ in (\S+) out (\S+)} $line -> chain input output]} {
    dict set expected $chain [list $input $output {}]
  } elseif {[string trim $line] ne ""} {
    set names [lindex [dict get $expected $chain] 2]
    lappend names [string trim $line]
    dict set expected $chain [lreplace [dict get $expected $chain] 2 2 $names]
  }
}
close $file
dict for {chain links} $joined {
  set names [lindex [dict get $expected $chain] 2]
  foreach link $links {
    lassign $link name successor
    set names [linsert $names [lsearch -exact $names $successor] $name]
  }
  dict set expected $chain [lreplace [dict get $expected $chain] 2 2 $names]
}

set file [open $out/final.chains w]
dict for {chain entry} $expected {
  lassign $entry input output names
  set traced {}
  lassign [next_in_chain [[[block] findBTerm $input] getNet]] kind object
  while {$kind eq "flop"} {
    lappend traced [$object getName]
    lassign [next_in_chain [[$object findITerm QN] getNet]] kind object
  }
  if {$traced ne $names || [$object getName] ne $output} {
    error "chain $chain in the database is not the 1.0 order with the new flops"
  }
  puts $file "chain $chain length [llength $traced] in $input out $output"
  foreach name $traced {
    puts $file "  $name"
  }
}
close $file

# FIGURES OF THE CHANGE
set added 0
set new_resized 0
set resized 0
set moved 0
set added_masters {}
foreach inst [[block] getInsts] {
  if {[is_physical_only $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict incr added_masters [[$inst getMaster] getName]
    if {[dict exists $planned_masters $name] && [dict get $planned_masters $name] ne [[$inst getMaster] getName]} {
      incr new_resized
    }
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
# Nets rerouted beside the changed ones are held nets that the router had to move at new cells.
set rerouted 0
set rerouted_beside 0
set rerouted_clock {}
set new_nets 0
dict for {name print} $wires_before {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [wire_print $net] ne $print} {
    incr rerouted
    if {![dict exists $released_wires $name]} {
      incr rerouted_beside
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend rerouted_clock $name
    }
  }
}
foreach net [[block] getNets] {
  if {![dict exists $wires_before [$net getName]]} {
    incr new_nets
  }
}
set removed_nets [expr {[dict size $wires_before] - ([llength [[block] getNets]] - $new_nets)}]

flow_hook eco_end
check_clock_muxes
write_db $out/final.odb
write_def $out/final.def
if {$violations > 0 && ![accept_route_violations $violations]} {
  error "the ECO left $violations routing violations, see $out/eco_status_clear.drc.rpt"
}
if {$antenna_violations > 0} {
  error "the ECO left $antenna_violations antenna violations, see $out/eco_status_clear.antenna.rpt"
}

# The views read the extraction under the name of the last stage of the flow.
extract_stage final
file copy -force $out/final.spef $out/12_eco.spef
read_spef $out/final.spef
set slacks_after {}
foreach scene [scenes] {
  dict set slacks_after setup_$scene [format %.1f [worst_slack -scene $scene -max]]
  dict set slacks_after hold_$scene [format %.1f [worst_slack -scene $scene -min]]
}

set file [open $out/eco_status_clear.rpt w]
puts $file "cells_added $added"
puts $file "cells_removed [llength $removed_cells]"
puts $file "cells_resized $resized"
puts $file "cells_moved $moved"
puts $file "new_cells_resized $new_resized"
puts $file "nets_added $new_nets"
puts $file "nets_removed $removed_nets"
puts $file "nets_rerouted $rerouted"
puts $file "nets_rerouted_beside $rerouted_beside"
puts $file "clock_nets_rerouted [llength $rerouted_clock] $rerouted_clock"
puts $file "delay_cells $delay_cells"
puts $file "route_violations $violations"
puts $file "antenna_violations $antenna_violations"
puts $file "fill_restored $restored"
foreach key [dict keys $slacks_before] {
  puts $file "${key}_before_ps [dict get $slacks_before $key]"
  puts $file "${key}_after_ps [dict get $slacks_after $key]"
}
dict for {chain links} $joined {
  puts $file "chain_$chain [llength [lindex [dict get $expected $chain] 2]]"
}
foreach name $changed_registers {
  puts $file "changed_register $name"
}
foreach name $new_flops {
  puts $file "new_flop $name"
}
dict for {chain links} $joined {
  foreach link $links {
    puts $file "scan_link $chain [lindex $link 0] ahead_of [lindex $link 1]"
  }
}
dict for {master count} $added_masters {
  puts $file "added_master $master $count"
}
foreach cell $removed_cells {
  puts $file "removed_cell [join $cell { }]"
}
close $file
puts "ECO figures in $out/eco_status_clear.rpt"

report_closing eco_status_clear $out/final.spef

# NETLIST FOR THE PROOF
# The ECO is proved against the patched RTL with the scan enable held low, where the scan
# outputs carry nothing that the RTL defines, so the copy for the proof has no scan outputs.
foreach bterm [bus_ports $scan_out_port] {
  odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells [concat $tap_master $fill_cells] $out/final_noscan.v
