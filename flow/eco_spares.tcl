source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl
set base $::env(FLOW_BASE)
set eco $::env(FLOW_ECO)
read_corner_views
read_db $base/12_eco.odb
read_mode_constraints

# CHANGED CONES
# The netlist of the routed partition gives the nets that a cone may start from.
write_verilog -remove_cells [concat $tap_master $fill_cells] $out/start.v
puts [exec python3 $flow_root/flow/eco_cones.py $base/1_synth.v $out/1_synth.v $out/start.v $out \
  {*}[cell_libs SS] 2>@ stderr]
source $out/cones.tcl

# SPARE GROUPS
# A spare is free while its output is open. Each group's point is the mean of its cells.
set spare_kinds {nand nor inv aoi oai xor buf flop}
set free [dict create]
set points [dict create]
foreach inst [insts_of_masters *] {
  if {![regexp {^(spare_g\d+)_([a-z]+)\d*$} [$inst getName] -> group kind] || $kind ni $spare_kinds} {
    continue
  }
  set output [$inst findITerm [expr {$kind eq "flop" ? "QN" : "Y"}]]
  if {[$output getNet] eq "NULL"} {
    dict lappend free $group/$kind $inst
  }
  lassign [$inst getLocation] x y
  dict lappend points $group [list $x $y]
}
dict for {group places} $points {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  dict set points $group [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_place {places} {
  if {![llength $places]} {
    error "no placed cell to anchor a cone"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]
  return [list $x $y]
}

# The free spare of a kind in the group nearest a place, taken off the free list. Where a
# group has no inverter left, a NAND or NOR gate with its inputs joined stands in.
set stand_ins {inv {inv nand nor}}

proc take_spare {kind place} {
  global free points stand_ins
  set kinds [expr {[dict exists $stand_ins $kind] ? [dict get $stand_ins $kind] : [list $kind]}]
  set best {}
  dict for {key insts} $free {
    lassign [split $key /] group group_kind
    if {$group_kind ni $kinds || ![llength $insts]} {
      continue
    }
    set reach [list [distance [dict get $points $group] $place] [lsearch $kinds $group_kind]]
    if {$best eq "" || [lindex $reach 0] < [lindex $best 0 0] || \
        ([lindex $reach 0] == [lindex $best 0 0] && [lindex $reach 1] < [lindex $best 0 1])} {
      set best [list $reach $key]
    }
  }
  if {$best eq ""} {
    error "no free spare $kind is left"
  }
  set key [lindex $best 1]
  set insts [dict get $free $key]
  dict set free $key [lrange $insts 1 end]
  return [lindex $insts 0]
}

# NETS OF THE CONE
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set touched [$net getName] $net
  }
}

proc pin_net {reference} {
  set at [string last / $reference]
  set inst [[block] findInst [string range $reference 0 [expr {$at - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for cone input $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$at + 1}] end]]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [block] [string map {\\ {} [ _ ] _ . _ / _} $reference]]
  }
  return [$iterm getNet]
}

set nets [dict create]
set places [dict create]
foreach input $eco_inputs {
  lassign $input name kind reference
  switch -- $kind {
    net {
      set net [[block] findNet $reference]
    }
    pin {
      set net [pin_net $reference]
    }
    port {
      set net [[[block] findBTerm $reference] getNet]
    }
    new - const {
      continue
    }
  }
  if {$net eq "NULL"} {
    error "cone input $reference is not in the routed partition"
  }
  dict set nets $name $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set places $name [[$driver getInst] getLocation]
  }
}

# Each gate is placed by the targets whose cones hold it, and each target by its register
# and the inputs of its cone.
set drivers [dict create]
foreach gate $eco_gates {
  dict set drivers [lindex $gate 1] $gate
}

proc cone_members {name} {
  global drivers
  if {![dict exists $drivers $name]} {
    return [list $name]
  }
  set members [list $name]
  foreach connection [lindex [dict get $drivers $name] 2] {
    lappend members {*}[cone_members [lindex $connection 1]]
  }
  return [lsort -unique $members]
}

set anchors [dict create]
foreach target $eco_targets {
  lassign $target source kind name clock
  if {$kind ne "register"} {
    error "$name is a changed output; only registers are wired from spares"
  }
  set members [cone_members $source]
  set cone_places [lmap member $members {expr {[dict exists $places $member] ? [dict get $places $member] : [continue]}}]
  set register [[block] findInst $name]
  if {$register ne "NULL"} {
    lappend cone_places [$register getLocation]
  }
  set anchor [mean_place $cone_places]
  foreach member $members {
    dict lappend anchors $member $anchor
  }
  dict set anchors target:$name $anchor
}

# SPARE FLOPS
# A new register takes the flop of the group nearest its cone.
global_route -start_incremental
set used {}
set new_flops [dict create]
foreach target $eco_targets {
  lassign $target source kind name clock
  if {[[block] findInst $name] ne "NULL"} {
    continue
  }
  set flop [take_spare flop [dict get $anchors target:$name]]
  dict set new_flops $name [list $flop $clock]
  lappend used $flop
  dict set nets new:$name/QN [odb::dbNet_create [block] eco_${eco}_[$flop getName]]
}
foreach input $eco_inputs {
  lassign $input name kind reference
  if {$kind eq "new"} {
    dict set nets $name [dict get $nets new:$reference]
  }
}

proc group_of {inst} {
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  return $group
}

# A spare is taken off its tie nets, whose hold is lifted while their pins change.
proc free_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      touch $net
      $iterm disconnect
    }
  }
}

# SPARE GATES
set gate_insts {}
foreach gate $eco_gates {
  lassign $gate kind output connections
  set anchor [mean_place [dict get $anchors $output]]
  set inst [take_spare $kind $anchor]
  lappend used $inst
  lappend gate_insts $inst
  free_spare $inst
  if {![dict exists $nets $output]} {
    dict set nets $output [odb::dbNet_create [block] eco_${eco}_$output]
  }
  [$inst findITerm Y] connect [dict get $nets $output]
  touch [dict get $nets $output]
}
foreach gate $eco_gates inst $gate_insts {
  lassign $gate kind output connections
  if {[$inst findITerm B] ne "NULL" && [llength $connections] == 1} {
    lappend connections [list B [lindex $connections 0 1]]
  }
  foreach connection $connections {
    lassign $connection pin name
    if {[string match const* $name]} {
      set net [[block] findNet [group_of $inst]_[expr {$name eq "const1" ? "high" : "low"}]]
    } elseif {[dict exists $nets $name]} {
      set net [dict get $nets $name]
    } else {
      dict set nets $name [odb::dbNet_create [block] eco_${eco}_$name]
      set net [dict get $nets $name]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# CLOCKS AND CHAINS OF THE NEW FLOPS
# The flop hangs on the leaf of the tree that clocks the register in the new netlist,
# from the leaf buffer nearest the flop, and joins the chain link whose two flops lie
# nearest it on that leaf, or else on that tree. A link into another clock domain is timed
# as a crossing in the functional mode, where it read 36 ps short of hold. The flop takes
# the link's old scan net, so that hold buffers on the link stay ahead of it.
proc clock_root {net} {
  global clock_buffers clock_delay_buffer
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master ni $clock_buffers && $master ne $clock_delay_buffer} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves [dict create]
foreach inst [insts_of_masters {DFF* SDF*}] {
  if {[is_spare $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [clock_root $net]
  }
}

set chain_file [open $base/8_cts.chains]
set chain_lines [split [string trimright [read $chain_file]] \n]
close $chain_file

dict for {name entry} $new_flops {
  lassign $entry flop clock
  set place [$flop getLocation]
  set best {}
  dict for {leaf root} $leaves {
    if {$root ne $clock} {
      continue
    }
    set driver [[[block] findNet $leaf] getFirstOutput]
    set reach [distance [[$driver getInst] getLocation] $place]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $leaf]
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree from $clock for $name"
  }
  set leaf [[block] findNet [lindex $best 1]]

  set link {}
  for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
    set first [string trim [lindex $chain_lines $index]]
    set second [string trim [lindex $chain_lines [expr {$index + 1}]]]
    if {[string match "chain *" $first] || [string match "chain *" $second]} {
      continue
    }
    set previous [[block] findInst $first]
    set next [[block] findInst $second]
    set detour [expr {[distance [$previous getLocation] $place] + [distance $place [$next getLocation]] \
      - [distance [$previous getLocation] [$next getLocation]]}]
    set rank 0
    foreach neighbour [list $previous $next] {
      set neighbour_leaf [[$neighbour findITerm CLK] getNet]
      if {[$neighbour_leaf getName] ne [$leaf getName]} {
        incr rank [expr {[dict get $leaves [$neighbour_leaf getName]] eq $clock ? 1 : 4}]
      }
    }
    set cost [list $rank $detour]
    if {$link eq "" || [lindex $cost 0] < [lindex $link 0] || \
        ([lindex $cost 0] == [lindex $link 0] && $detour < [lindex $link 1])} {
      set link [list {*}$cost $index $previous $next]
    }
  }
  lassign $link -> -> index previous next

  free_spare $flop
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  set scan_input [$next findITerm SI]
  set scan_net [$scan_input getNet]
  touch $scan_net
  $scan_input disconnect
  [$flop findITerm SI] connect $scan_net
  $scan_input connect [dict get $nets new:$name/QN]
  [$flop findITerm QN] connect [dict get $nets new:$name/QN]
  foreach pin {CLK SE SI QN} {
    touch [[$flop findITerm $pin] getNet]
  }
  set chain_lines [linsert $chain_lines [expr {$index + 1}] "  [$flop getName]"]
  puts "ECO $name on [$flop getName], clock leaf [$leaf getName], chain link [$previous getName] -> [$next getName]"
}

# CHANGED REGISTERS
# The old cone stays in place and drives nothing.
foreach target $eco_targets {
  lassign $target source kind name clock
  set register [[block] findInst $name]
  if {$register eq "NULL"} {
    set register [lindex [dict get $new_flops $name] 0]
  }
  set data [$register findITerm D]
  touch [$data getNet]
  $data disconnect
  $data connect [dict get $nets $source]
  touch [dict get $nets $source]
}

foreach group [dict keys $points] {
  foreach level {high low} {
    set net [[block] findNet ${group}_$level]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# Chain lengths follow the flops that each chain now holds.
set file [open $out/8_cts.chains w]
set count 0
set header {}
foreach line [concat $chain_lines [list "chain end"]] {
  if {[string match "chain *" $line]} {
    if {$header ne ""} {
      regsub {length \d+} $header "length $count" header
      puts $file $header
      puts $file [join $body \n]
    }
    set header $line
    set body {}
    set count 0
  } else {
    lappend body $line
    incr count
  }
}
close $file

# ROUTING OF THE CHANGED NETS
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $touched] nets to route again"
global_route -end_incremental

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1 {*}[tool_options detailed_route]
check_placement -verbose
set violations [detailed_route_violations $out/eco.drc.rpt]
puts "ROUTE $violations violations after the change"

check_clock_muxes
write_db $out/final.odb
write_def $out/final.def
if {$violations > 0 && ![accept_route_violations $violations]} {
  error "the change left $violations routing violations, see $out/eco.drc.rpt"
}

# TIMING
# The views read the level's parasitics under the name of its last stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/12_eco.spef
report_closing final $out/12_eco.spef

set file [open $out/eco.figures w]
set cells {}
foreach inst [lsort -unique $used] {
  lappend cells [$inst getName]
}
puts $file "eco $eco"
puts $file "cells_used [llength $cells] [join $cells ,]"
puts $file "nets_rerouted [dict size $touched]"
set figures [open $out/final.figures]
set timing [read $figures]
close $figures
foreach scene [scenes] {
  regexp "setup_${scene}_ps (\\S+)" $timing -> setup
  regexp "hold_${scene}_ps (\\S+)" $timing -> hold
  puts $file [format "slack %-14s setup %7.1f ps  hold %7.1f ps" $scene $setup $hold]
}
close $file
puts [exec cat $out/eco.figures]
