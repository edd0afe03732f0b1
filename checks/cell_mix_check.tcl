set root $::env(FLOW_ROOT)
source $root/flow/kit.tcl
set top_def $::env(CHECK_TOP_DEF)
set partition_def $::env(CHECK_PARTITION_DEF)

set slvt_limit 0.32           ;# share of cells
set hold_limit 0.08           ;# share of cell area, exclusive

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# CELL SIZES
set sizes {}
foreach lef [cell_lefs] {
  if {![file readable $lef]} {
    fail "cannot read $lef"
  }
  set file [open $lef]
  set master {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {$master ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set sizes $master [expr {$width * $height}]
      set master {}
    }
  }
  close $file
}

# Counts of one placed DEF. Buffers that hold repair inserts carry its name prefix.
proc level_figures {def} {
  global sizes
  if {![file readable $def]} {
    fail "cannot read $def"
  }
  set figures [dict create design {} cells 0 slvt 0 area 0.0 hold_area 0.0 hold_cells 0 blocks {} \
    spare_cells 0 spare_area 0.0]
  set file [open $def]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^DESIGN\s+(\S+)\s*;} $line -> design]} {
      dict set figures design $design
    } elseif {[regexp {^COMPONENTS\s} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      if {![dict exists $sizes $master]} {
        dict lappend figures blocks $master
        continue
      }
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
      }
      set area [dict get $sizes $master]

      # Spare cells serve no function until a change wires them in, so neither share counts them.
      if {[string match spare_* $name]} {
        dict incr figures spare_cells
        dict set figures spare_area [expr {[dict get $figures spare_area] + $area}]
        continue
      }
      dict incr figures cells
      dict set figures area [expr {[dict get $figures area] + $area}]
      if {[string match *_ASAP7_75t_SL $master]} {
        dict incr figures slvt
      }
      if {[string match hold* $name]} {
        dict incr figures hold_cells
        dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
      }
    }
  }
  close $file
  if {[dict get $figures cells] == 0} {
    fail "no standard cell in $def"
  }
  return $figures
}

set top [level_figures $top_def]
set partition [level_figures $partition_def]
set master [dict get $partition design]
set copies [llength [lsearch -all -exact [dict get $top blocks] $master]]
if {$copies == 0} {
  fail "no instance of $master in $top_def"
}

# WHOLE DESIGN
# The top's own cells, and each partition's once per instance.
foreach key {cells slvt area hold_area hold_cells} {
  set total($key) [expr {[dict get $top $key] + $copies * [dict get $partition $key]}]
}
foreach level [list $top $partition] {
  puts [format "NOTE  %-12s %6d cells, %5.1f%% SLVT, %8.1f um2, %4d hold buffers of %6.1f um2, %4d spare cells of %5.1f um2 apart" \
    [dict get $level design] [dict get $level cells] \
    [expr {100.0 * [dict get $level slvt] / [dict get $level cells]}] [dict get $level area] \
    [dict get $level hold_cells] [dict get $level hold_area] \
    [dict get $level spare_cells] [dict get $level spare_area]]
}

set failures 0
set slvt_share [expr {double($total(slvt)) / $total(cells)}]
set hold_share [expr {$total(hold_area) / $total(area)}]
set summary "whole design with $copies x $master"
if {$slvt_share <= $slvt_limit} {
  puts [format "PASS  SLVT share %.4f of %d cells, %s, at most %.2f" $slvt_share $total(cells) $summary $slvt_limit]
} else {
  incr failures
  puts [format "FAIL  SLVT share %.4f of %d cells, %s, at most %.2f" $slvt_share $total(cells) $summary $slvt_limit]
}
if {$hold_share < $hold_limit} {
  puts [format "PASS  hold buffer share %.4f of %.1f um2 cell area, %s, under %.2f" $hold_share $total(area) $summary $hold_limit]
} else {
  incr failures
  puts [format "FAIL  hold buffer share %.4f of %.1f um2 cell area, %s, under %.2f" $hold_share $total(area) $summary $hold_limit]
}
puts "[expr {2 - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
