source $::env(FLOW_ROOT)/flow/common.tcl
load_netlist $out/1_synth.v
flow_hook floorplan_start

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Cell area of the netlist once every flop is its scan twin.
proc scan_netlist_area {} {
  global scan_twin
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> base suffix]} {
      set master [dict get $scan_twin $base]$suffix
    }
    lassign [master_size $master] width height
    set area [expr {$area + $width * $height}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [area_of $inst]}]
    }
  }
  return $area
}

# PIN ROWS
proc layer_pitch {name} {
  return [um [[[[ord::get_db] getTech] findLayer $name] getPitch]]
}

proc edge_point {edge along} {
  set die [[block] getDieArea]
  switch $edge {
    north {return [list $along [um [$die dy]]]}
    south {return [list $along 0]}
    east  {return [list [um [$die dx]] $along]}
    west  {return [list 0 $along]}
  }
}

proc edge_length {edge} {
  set die [[block] getDieArea]
  return [um [expr {$edge in {north south} ? [$die dx] : [$die dy]}]]
}

# Pins go on the die edge, centred at the given place along it, one every few tracks.
proc place_pin_row {bterms edge centre layer} {
  global pin_pitch_tracks
  set pitch [expr {$pin_pitch_tracks * [layer_pitch $layer]}]
  set span [expr {([llength $bterms] - 1) * $pitch}]
  set start [expr {max(1.0, min($centre - $span / 2.0, [edge_length $edge] - 1.0 - $span))}]
  set index 0
  foreach bterm $bterms {
    place_pin -pin_name [$bterm getName] -layer $layer \
      -location [edge_point $edge [expr {$start + $index * $pitch}]] -force_to_die_boundary
    incr index
  }
}

# Pins spread evenly over a stretch of an edge.
proc spread_pin_row {bterms edge from to layer} {
  set step [expr {($to - $from) / double(max(1, [llength $bterms]))}]
  set index 0
  foreach bterm $bterms {
    place_pin -pin_name [$bterm getName] -layer $layer \
      -location [edge_point $edge [expr {$from + ($index + 0.5) * $step}]] -force_to_die_boundary
    incr index
  }
}

proc edge_layer {edge} {
  global pin_layer_vertical pin_layer_horizontal
  return [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
}

proc group_ports {edge} {
  global pin_groups
  return [ports_matching [dict get $pin_groups $edge]]
}

# PARTITION
proc partition_floorplan {} {
  global outline_width outline_height target_utilization placement_growth outline_width_grid
  global site row_height tap_master tap_distance memory_pair_fraction memory_halo
  global macro_masters platform_dir out symbol_pin_offset

  # The outline is a setting. The width that the scan netlist, its growth through placement
  # repair, the memories and the taps would give at the target utilization is written beside
  # it for comparison, and the floorplan check judges the placed utilization.
  set cells [scan_netlist_area]
  set memories [macro_area]
  lassign [master_size $tap_master] tap_width tap_height
  set rows [expr {int($outline_height / $row_height)}]
  set width [expr {($cells * (1 + $placement_growth) + $memories) / ($target_utilization * $outline_height)}]
  set taps [expr {$rows * (ceil($width / $tap_distance) + 2) * $tap_width * $tap_height}]
  set width [expr {($cells * (1 + $placement_growth) + $memories + $taps) / ($target_utilization * $outline_height)}]
  set derived [snap_up $width $outline_width_grid]
  set width $outline_width
  set file [open $out/2_floorplan.outline w]
  puts $file "scan_cell_area_um2 [format %.1f $cells]"
  puts $file "placement_growth $placement_growth"
  puts $file "macro_area_um2 [format %.1f $memories]"
  puts $file "tap_area_um2 [format %.1f $taps]"
  puts $file "target_utilization $target_utilization"
  puts $file "derived_width_um [format %.3f $derived]"
  puts $file "outline_um [format %.3f $width] [format %.3f $outline_height]"
  close $file
  puts "OUTLINE $width x $outline_height, derived width $derived from $cells um2 of scan cells and $memories um2 of memory"

  initialize_floorplan -die_area [list 0 0 $width $outline_height] \
    -core_area [list 0 0 $width $outline_height] -site $site
  source $platform_dir/openRoad/make_tracks.tcl

  # MEMORIES
  # The pair's seam lies on the common grid of sites and vertical tracks, and the bottom
  # on the M4 pitch, which puts every memory pin on a track.
  set memories [insts_of_masters $macro_masters]
  if {[llength $memories] != 2} {
    error "expected two memories, found [llength $memories]"
  }
  lassign [master_size [lindex $macro_masters 0]] memory_width memory_height
  set centre [snap_down [expr {$memory_pair_fraction * $width}] 0.432]
  set bottom [snap_down [expr {$outline_height - $memory_height}] 0.048]
  place_macro -macro_name [[lindex $memories 0] getName] \
    -location [list [expr {$centre - $memory_width}] $bottom] -orientation R0 -exact
  place_macro -macro_name [[lindex $memories 1] getName] \
    -location [list $centre $bottom] -orientation MY -exact

  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $memory_halo -halo_width_y $memory_halo

  # PINS
  set symbol_centre [expr {$centre - $memory_width - $symbol_pin_offset}]
  place_pin_row [group_ports north] north $symbol_centre [edge_layer north]
  spread_pin_row [group_ports east] east 1.0 [expr {$outline_height - 1.0}] [edge_layer east]
  place_pin_row [group_ports south] south [expr {$width / 2.0}] [edge_layer south]
}

# Rows inside a box, in um, are cut out. What stays of a row on either side remains a row.
proc remove_rows {west east south north} {
  set dbu_per_um [dbu]
  set west [expr {round($west * $dbu_per_um)}]
  set east [expr {round($east * $dbu_per_um)}]
  set south [expr {round($south * $dbu_per_um)}]
  set north [expr {round($north * $dbu_per_um)}]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $south || [$box yMax] > $north || [$box xMax] <= $west || [$box xMin] >= $east} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set before [expr {($west - $x) / $step}]
    if {$before > 0} {
      odb::dbRow_create [block] ${name}_west $site $x $y $orient HORIZONTAL $before $step
    }
    set start [expr {$x + int(ceil(double($east - $x) / $step)) * $step}]
    set after [expr {$sites - ($start - $x) / $step}]
    if {$after > 0} {
      odb::dbRow_create [block] ${name}_east $site $start $y $orient HORIZONTAL $after $step
    }
  }
}

# TOP
# Lay out the partitions west to east, with the centre column between the pairs.
proc top_floorplan {} {
  global die_width die_height corridor_height channel_width edge_margin
  global site partition_master partition_instances macro_masters memory_halo memory_edge memory_edge_gap
  global memory_east_margin
  global tap_master tap_distance platform_dir out mouth_keepout west_port_strip

  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
  source $platform_dir/openRoad/make_tracks.tcl

  lassign [master_size $partition_master] partition_width partition_height
  set centre_west [expr {$edge_margin + 2 * $partition_width + $channel_width}]
  set centre_east [expr {$die_width - $centre_west}]

  # The output memories stand side by side in the centre column, with room for their pins.
  lassign [master_size [lindex $macro_masters 0]] memory_width memory_height
  set needed [expr {4 * $memory_width + 3 * 2 * $memory_halo + 2 * 2.0}]
  if {$centre_east - $centre_west < $needed} {
    error [format "partitions %.3f um wide leave a centre column of %.3f um, and the output memories need %.3f um" \
      $partition_width [expr {$centre_east - $centre_west}] $needed]
  }

  set places [list \
    $edge_margin \
    [expr {$edge_margin + $partition_width + $channel_width}] \
    $centre_east \
    [expr {$centre_east + $partition_width + $channel_width}]]
  set index 0
  foreach {name orientation} $partition_instances {
    place_macro -macro_name $name -location [list [lindex $places $index] $corridor_height] \
      -orientation $orientation
    incr index
  }
  set file [open $out/2_floorplan.outline w]
  puts $file "die_um $die_width $die_height"
  puts $file "partition_um $partition_width $partition_height"
  puts $file "corridor_um $corridor_height"
  puts $file "channel_um $channel_width"
  puts $file "centre_column_um [format %.3f $centre_west] [format %.3f $centre_east]"
  close $file

  # OUTPUT MEMORIES
  # A row along one edge of the centre column, all unmirrored, so that each pin column faces
  # a gap of its own and every pin lies on the M4 and M5 tracks. Mirrored copies put their
  # pins off the M5 grid, and two pin columns facing one gap left the router short of tracks.
  set memories [insts_of_masters $macro_masters]
  set centre [expr {($centre_west + $centre_east) / 2.0}]
  set gap [expr {($centre_east - $centre_west - [llength $memories] * $memory_width - $memory_east_margin) / \
    double([llength $memories])}]
  if {$memory_edge eq "north"} {
    set bottom [snap_down [expr {$die_height - $memory_edge_gap - $memory_height}] 0.048]
  } else {
    set bottom [snap_down $memory_edge_gap 0.048]
  }
  set index 0
  foreach inst $memories {
    set x [snap_down [expr {$centre_west + $gap + $index * ($memory_width + $gap)}] 0.432]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation R0 -exact
    incr index
  }

  # CHANNELS
  # The channels carry the end partitions' ports to the corridor, so their rows are cut out
  # before the taps go in, and no cell can stand in them or where they turn into the corridor.
  foreach west [list [expr {$edge_margin + $partition_width}] [expr {$centre_east + $partition_width}]] {
    remove_rows $west [expr {$west + $channel_width}] $corridor_height $die_height
    remove_rows [expr {$west - $mouth_keepout}] [expr {$west + $channel_width + $mouth_keepout}] 0 $corridor_height
  }

  # The corridor under the end partitions takes no cells either. Logic placed there talks to
  # the centre column over the corridor under the inner partitions, whose horizontal tracks
  # the end partitions' ports already fill. A strip at the west edge is left for the buffers
  # of the ring and scan ports.
  set channel_west [expr {$edge_margin + $partition_width}]
  set channel_east [expr {$centre_east + $partition_width + $channel_width}]
  remove_rows $west_port_strip [expr {$channel_west - $mouth_keepout}] 0 $corridor_height
  remove_rows [expr {$channel_east + $mouth_keepout}] $die_width 0 $corridor_height

  # BUFFER-ONLY ROWS
  # The corridor under the inner partitions carries the end partitions' ports, and the rows
  # above the partitions the symbol inputs, so both take only the buffers that repair puts
  # on those wires. Soft blockages keep the placer's logic out of them.
  set dbu_per_um [dbu]
  set partition_top [expr {$corridor_height + $partition_height}]
  set buffer_areas [list \
    [expr {$channel_west + $channel_width + $mouth_keepout}] 0 $centre_west $corridor_height \
    $centre_east 0 [expr {$channel_east - $channel_width - $mouth_keepout}] $corridor_height \
    0 $partition_top $die_width $die_height]
  foreach {west south east north} $buffer_areas {
    set blockage [odb::dbBlockage_create [block] [expr {round($west * $dbu_per_um)}] \
      [expr {round($south * $dbu_per_um)}] [expr {round($east * $dbu_per_um)}] [expr {round($north * $dbu_per_um)}]]
    $blockage setSoft
  }

  # The three rows above the partitions hold the buffers of the symbol inputs, whose pins
  # lie right over the partitions' own.
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $memory_halo -halo_width_y $memory_halo

  # PINS
  # Each symbol lane lands straight over the partition pin that it feeds.
  foreach bterm [ports_matching {fe_data*}] {
    set target {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      error "[$bterm getName] reaches no partition"
    }
    set box [$target getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [$bterm getName] -layer [edge_layer north] -location [list $x $die_height] \
      -force_to_die_boundary
  }
  set centre_ports [lmap bterm [group_ports north] {
    expr {[string match fe_data* [$bterm getName]] ? [continue] : $bterm}
  }]
  place_pin_row $centre_ports north $centre [edge_layer north]
  spread_pin_row [group_ports south] south [expr {$centre_west + 2.0}] [expr {$centre_east - 2.0}] \
    [edge_layer south]
  spread_pin_row [group_ports west] west 0.5 [expr {$corridor_height - 0.5}] [edge_layer west]
}

if {$role eq "partition"} {
  partition_floorplan
} else {
  top_floorplan
}

# MACRO CHECK
# Each macro must be fixed, inside the core and clear of every other macro.
set macros [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core [[block] getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# KEEP-OUTS
# A hard blockage over each macro and its halo keeps the placer's cells clear of the
# pins from the first global placement on.
set halo [expr {round($memory_halo * [dbu])}]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

flow_hook floorplan_end
save_stage 2_floorplan
report_stage 2_floorplan 0
