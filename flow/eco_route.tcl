source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl
source $flow_root/flow/eco_wires.tcl

# The ECO stage writes the layout, the guides of its global route and the nets to route
# before it calls this session, and reads their wires back from it. The layout is read
# from DEF: held nets made special in a session read from the database crashed the router.
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
foreach lef [env_list FLOW_VIEW_LEFS] {
  read_lef $lef
}
read_def $out/eco_route.def
read_guides $out/eco_route.guide
flow_hook eco_route_start

# NETS TO ROUTE
set file [open $out/eco_route.nets]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# HELD NETS
# The router moves the wires of other nets to make way, and a wire type of FIXED or
# dont_touch does not stop it. Every net that is not to be routed therefore becomes a
# special net, with each shape of its wire as a special wire, which the router keeps as
# fixed metal. Each held wire is kept as text, so that it can be given back.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set held_boxes {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict set held [$net getName] {}
  } else {
    dict set held [$net getName] [wire_steps $wire]
    set box [$wire getBBox]
    dict set held_boxes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set unguided {}
dict for {name _} $changed {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route is not in the layout"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "nets to route without guides: $unguided"
}
puts "ECO ROUTE [dict size $held] nets held, [dict size $changed] to route"

# DETAILED ROUTE
# A held wire can stand where a new cell now needs its pins reached, or leave the new
# wires too little room. Where violations are left, the held signal nets that they name,
# and those with metal within a margin of them, get their wires back as ordinary wires,
# which the router may then move, and it routes again. Clock nets stay held. Cells that
# the router might add, as for antennas, would not reach the ECO's database.
set passes 4
set release_margin [expr {round(0.1 * [dbu])}]

proc held_nets_near {box} {
  global held_boxes
  lassign $box x1 y1 x2 y2
  set found {}
  dict for {name extent} $held_boxes {
    lassign $extent xmin ymin xmax ymax
    if {$xmin > $x2 || $xmax < $x1 || $ymin > $y2 || $ymax < $y1} {
      continue
    }
    foreach special [[[block] findNet $name] getSWires] {
      foreach shape [$special getWires] {
        if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
          lappend found $name
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}

set cells [llength [[block] getInsts]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set released {}
for {set pass 1} {1} {incr pass} {
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $out/eco_route.drc.rpt -droute_end_iter 64 -verbose 1 {*}[tool_options detailed_route]
  if {[llength [[block] getInsts]] != $cells} {
    error "the router added [expr {[llength [[block] getInsts]] - $cells}] cells"
  }
  set violations [detailed_route_violations $out/eco_route.drc.rpt]
  if {!$violations || $pass == $passes} {
    break
  }
  set file [open $out/eco_route.drc.rpt]
  set report [read $file]
  close $file
  set candidates [lmap source [regexp -all -inline {net:\S+} $report] {string range $source 4 end}]
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    set window [lmap value [list $x1 $y1 $x2 $y2] sign {-1 -1 1 1} {
      expr {round($value * [dbu]) + $sign * $release_margin}
    }]
    lappend candidates {*}[held_nets_near $window]
  }
  set release {}
  foreach name [lsort -unique $candidates] {
    if {[dict exists $held $name] && ![dict exists $released $name] &&
        [[[block] findNet $name] getSigType] eq "SIGNAL"} {
      lappend release $name
    }
  }
  puts "ECO ROUTE pass $pass: $violations violations, [llength $release] held nets at them released"
  if {![llength $release]} {
    break
  }
  foreach name $release {
    set net [[block] findNet $name]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[llength [dict get $held $name]]} {
      build_wire $net [dict get $held $name]
    }
    dict set released $name 1
  }
}

# WIRES OF THE ROUTED NETS
# A released net whose wire the router left as it was is not written.
set file [open $out/eco_route.wires w]
set moved {}
dict for {name _} [dict merge $changed $released] {
  set wire [[[block] findNet $name] getWire]
  set steps [expr {$wire eq "NULL" ? {} : [wire_steps $wire]}]
  if {[dict exists $released $name]} {
    if {$steps eq [dict get $held $name]} {
      continue
    }
    lappend moved $name
  }
  puts $file [list $name $steps]
}
close $file
puts "ECO ROUTE $violations violations, [dict size $released] held nets released, [llength $moved] of them moved: $moved"

set file [open $out/eco_route.figures w]
puts $file "violations $violations"
puts $file "released [dict size $released]"
puts $file "moved [llength $moved]"
close $file
