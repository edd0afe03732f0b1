# SPARE GROUPS
# One group stands at each point of a level's grid. A point that falls on a memory or its
# halo moves to the nearest side of it. The cells of a group go side by side in rows
# around the point, and the detailed placement that follows makes them legal.
set spare_mix {
  flop  SDFHx1   1
  nand  NAND2xp5 2
  nor   NOR2xp33 2
  inv   INVx1    2
  aoi   AOI22xp5 1
  oai   OAI22xp5 1
  xor   XOR2xp5  1
  buf   BUFx4f   1
  tiehi TIEHIx1  1
  tielo TIELOx1  1
}
set spare_flavour R
set spare_row_width 3.0             ;# um of cells in one row of a group
set spare_macro_clearance 1.5       ;# um past a memory's halo

# Inputs of the NAND and AOI gates go high and all others low, so that every group's
# outputs rest at known levels.
set spare_high_inputs {nand aoi}

set db [ord::get_db]
set dbu_per_um [dbu]
set row_height [um [[[lindex [[block] getRows] 0] getSite] getHeight]]

set blocked {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set box [$inst getBBox]
    set margin [expr {$memory_halo + $spare_macro_clearance}]
    lappend blocked [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
      [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
  }
}

# Memories that stand together, such as the partition's back-to-back pair, block as one, so
# that a point never moves onto the next one.
set merged 1
while {$merged} {
  set merged 0
  set boxes $blocked
  set blocked {}
  while {[llength $boxes]} {
    set box [lindex $boxes 0]
    set boxes [lrange $boxes 1 end]
    set rest {}
    foreach other $boxes {
      lassign $box west south east north
      lassign $other other_west other_south other_east other_north
      if {$other_west <= $east && $other_east >= $west && $other_south <= $north && $other_north >= $south} {
        set box [list [expr {min($west, $other_west)}] [expr {min($south, $other_south)}] \
          [expr {max($east, $other_east)}] [expr {max($north, $other_north)}]]
        set merged 1
      } else {
        lappend rest $other
      }
    }
    lappend blocked $box
    set boxes $rest
  }
}

proc spare_point {x y blocked} {
  global spare_row_width
  foreach box $blocked {
    lassign $box west south east north
    if {$x > $west && $x < $east && $y > $south && $y < $north} {
      set moves [list [list [expr {$x - $west}] $west $y] [list [expr {$east - $x}] $east $y] \
        [list [expr {$y - $south}] $x $south] [list [expr {$north - $y}] $x $north]]
      lassign [lindex [lsort -real -index 0 $moves] 0] -> x y

      # In a narrow gap between two memories the group stands in the middle, off the
      # pin column of either.
      foreach other $blocked {
        lassign $other other_west other_south other_east other_north
        if {$other_south >= $north || $other_north <= $south} {
          continue
        }
        if {$x == $west && $other_east <= $west && $west - $other_east < $spare_row_width * 2} {
          set x [expr {($west + $other_east) / 2.0}]
        } elseif {$x == $east && $other_west >= $east && $other_west - $east < $spare_row_width * 2} {
          set x [expr {($east + $other_west) / 2.0}]
        }
      }
    }
  }
  return [list $x $y]
}

set group 0
set placed_cells 0
foreach {area grid} $spare_areas {
  lassign $grid west south east north columns rows
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$west + ($column + 0.5) * ($east - $west) / $columns}]
      set y [expr {$south + ($row + 0.5) * ($north - $south) / $rows}]
      lassign [spare_point $x $y $blocked] x y
      set prefix [format spare_g%02d $group]

      # Tie cells first, then the gates and the flop on their nets
      set nets {}
      foreach {level function} {high tiehi low tielo} {
        dict set nets $level [odb::dbNet_create [block] ${prefix}_$level]
      }
      set cells {}
      set extra [expr {[info exists spare_extra] && [dict exists $spare_extra $area] ? [dict get $spare_extra $area] : {}}]
      foreach {function base count} $spare_mix {
        if {[dict exists $extra $function]} {
          incr count [dict get $extra $function]
        }
        set master [$db findMaster ${base}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} {
          error "no cell ${base}_ASAP7_75t_$spare_flavour for the spare groups"
        }
        for {set index 0} {$index < $count} {incr index} {
          set name [expr {$count > 1 ? "${prefix}_$function$index" : "${prefix}_$function"}]
          set inst [odb::dbInst_create [block] $master $name]
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
              continue
            }
            if {$function eq "tiehi" && [$iterm isOutputSignal]} {
              $iterm connect [dict get $nets high]
            } elseif {$function eq "tielo" && [$iterm isOutputSignal]} {
              $iterm connect [dict get $nets low]
            } elseif {[$iterm isInputSignal]} {
              $iterm connect [dict get $nets [expr {$function in $spare_high_inputs ? "high" : "low"}]]
            }
          }

          # A flop that cannot be touched stops the tree builder, so the flop is held by
          # its fixed place alone.
          if {$function ne "flop"} {
            $inst setDoNotTouch 1
          }
          lappend cells $inst
        }
      }

      dict for {level net} $nets {
        $net setDoNotTouch 1
      }

      set cursor 0.0
      set line 0
      foreach inst $cells {
        set width [um [[$inst getMaster] getWidth]]
        if {$cursor > 0 && $cursor + $width > $spare_row_width} {
          set cursor 0.0
          incr line
        }
        set cell_x [expr {$x - $spare_row_width / 2.0 + $cursor}]
        set cell_y [expr {$y + ($line - 1) * $row_height}]
        $inst setLocation [expr {round($cell_x * $dbu_per_um)}] [expr {round($cell_y * $dbu_per_um)}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
        incr placed_cells
      }
      incr group
    }
  }
}
global_connect
puts "SPARES $group groups, $placed_cells cells"
