source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 2_floorplan
flow_hook pdn_start

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ROWS AND LOCAL MESH
# Rails on M1 and M2 under every row, M5 and M6 straps over the logic.
proc cell_grid {grid} {
  global cell_strap_pitch
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $cell_strap_pitch -offset 1.08
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $cell_strap_pitch -offset 1.08
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# The memories bring their supply on M4 bars, which the M5 straps cross.
proc memory_grid {masters} {
  global memory_halo memory_strap_pitch
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $masters \
    -halo [lrepeat 4 $memory_halo]
  # Where a memory draws more than the cell grid's two straps of each net can carry, it
  # gets straps of its own. They start 0.5 um inside its edge, clear of the pin column.
  if {$memory_strap_pitch ne ""} {
    add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 \
      -pitch $memory_strap_pitch -offset 0.5
    add_pdn_connect -grid memories -layers {M5 M6}
  }
  add_pdn_connect -grid memories -layers {M4 M5}
}

if {$role eq "partition"} {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  cell_grid core
  memory_grid $macro_masters
} else {
  # UPPER MESH
  # M9 and M8 carry the supply alone, so each is covered with straps of the widest size
  # that the rules allow, VDD and VSS alternating at half the pitch, and each bump lands
  # on the nearest strap of its net. Pairs of 1.6 um straps at the bump columns and rows
  # dropped 9 to 11% at the first sign-off runs of the top (runs/, record 10). The offset
  # places the centre of the first strap.
  set strap_pitch $mesh_upper_pitch
  set strap_spacing [expr {$strap_pitch / 2.0 - $mesh_upper_width}]
  set strap_offset [expr {$mesh_upper_width / 2.0 + $mesh_upper_edge}]
  set first_column [expr {($die_width - floor($die_width / $bump_pitch) * $bump_pitch) / 2.0}]
  set first_row [expr {($die_height - $bump_pitch) / 2.0}]

  define_pdn_grid -name core -voltage_domains CORE
  cell_grid core
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch $mesh_m7_pitch -offset 2.16
  # They run to the die's edges: trimmed to their last crossing, a strap ended 0.8 um short
  # of the bump row or column beside it, and the bump centre lay on no metal of its net.
  add_pdn_stripe -grid core -layer M8 -width $mesh_upper_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width $mesh_upper_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
  # Wider cut pitches keep the stacked vias apart by the V6 and V8 spacing rules.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The partitions bring their supply on M6, which the M7 straps cross.
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
  memory_grid $macro_masters
}

pdngen
flow_hook pdn_end

# SUPPLY CHECK
# Every supply pin must sit on its net, and each net must be one connected grid.
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not one connected grid"
  }
}

# BUMPS
# Bumps sit on a square grid and alternate between the rails in both directions. The pad
# of each bump joins every M9 strap of its net that lies wholly under it, so the table
# lists feed points 2 um apart along each of those straps, within the pad. With one point
# at each bump the whole current entered one 2 um strap, and that spread alone cost 8 mV
# of the top's drop (runs/, record 11).
proc strap_centres {net_name layer_name} {
  set centres {}
  set net [[block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

if {$role eq "top"} {
  set columns [expr {int(floor(($die_width - 2 * $first_column) / $bump_pitch)) + 1}]
  set rows [expr {int(floor(($die_height - 2 * $first_row) / $bump_pitch)) + 1}]
  set point_step $mesh_upper_width
  set points_along [expr {int(floor($bump_pad / $point_step))}]
  set file [open $out/bumps.tsv w]
  puts $file "net\tlayer\tx_um\ty_um\tbump_x_um\tbump_y_um"
  foreach net {VDD VSS} {
    set straps($net) [strap_centres $net M9]
  }
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$first_column + $column * $bump_pitch}]
      set y [expr {$first_row + $row * $bump_pitch}]
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set under 0
      foreach centre $straps($net) {
        if {abs($centre - $x) + $mesh_upper_width / 2.0 > $bump_pad / 2.0} {
          continue
        }
        incr under
        for {set point 0} {$point < $points_along} {incr point} {
          set point_y [expr {$y - $bump_pad / 2.0 + ($point + 0.5) * $point_step}]
          puts $file [format "%s\tM9\t%.3f\t%.3f\t%.3f\t%.3f" $net $centre $point_y $x $y]
        }
      }
      if {!$under} {
        error "no M9 strap of $net lies under the bump at ($x, $y)"
      }
    }
  }
  close $file
}

save_stage 3_pdn
report_stage 3_pdn 0
