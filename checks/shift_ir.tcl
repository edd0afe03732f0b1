source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl

set database $::env(IR_DATABASE)
set parasitics [env_list IR_SPEF]
set limit_pct $::env(IR_LIMIT_PCT)          ;# level's share at the measured power
set peak_factor $::env(IR_PEAK_FACTOR)
set memory_power [expr {$::env(IR_MEMORY_MW) * 1e-3}]
set phase_count 5                           ;# shift phases of the strip, 1 ns apart
set failures 0
set passes 0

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

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# DESIGN IN SHIFT
# Power is taken at the typical corner, as the sign-off takes it for the functional
# workload, in the shift mode alone.
set corners {typical TT}
set closing_modes {shift}
read_corner_views
read_db [readable $database]
read_mode_constraints
set scene_name shift_typical
set scene [sta::cmd_scene]
if {[$scene name] ne $scene_name} {
  error "timing scene is [$scene name], not $scene_name"
}
if {$parasitics ne ""} {
  read_spef [readable $parasitics]
} else {
  estimate_parasitics -placement
  puts "NOTE  $design: no SPEF given, so wire loads are estimated from the placement"
}

# M8 and M9 take the resistance of the kit's extraction rules at their minimum width,
# since the platform's RC script stops at M7 and the solver refuses a layer without one.
set layer_rc [list "source $platform_dir/setRC.tcl" \
  "set_layer_rc -layer M8 -resistance 0.00844656" \
  "set_layer_rc -layer M9 -resistance 0.00889465"]
foreach command [lrange $layer_rc 1 end] {
  eval $command
}

set periods [lsort -unique -real [lmap clock [all_clocks] {get_property $clock period}]]
if {[llength $periods] != 1} {
  error "shift clocks with different periods: $periods"
}
set shift_period [lindex $periods 0]
set supply [sta::OperatingConditions_voltage [[lindex [get_libs *] 0] default_operating_conditions]]

# SHIFT ACTIVITY
# Random scan data toggles every register output and scan input in half of the shift
# cycles, and the logic behind them follows by propagation. The tester holds the other
# inputs. The outputs of partitions are counted as random too.
set memory_cells [lmap inst [get_cells *] {
  expr {[get_property $inst ref_name] in $macro_masters ? $inst : [continue]}
}]

# Spare flops have their clocks tied low and never toggle, so they are counted apart.
set spare_flops 0
set sources {}
foreach inst [all_registers -edge_triggered] {
  if {[get_property $inst ref_name] in $macro_masters} {
    continue
  }
  if {[string match spare_* [get_name $inst]]} {
    incr spare_flops
  } else {
    lappend sources $inst
  }
}
puts "NOTE  $design: $spare_flops spare flops counted apart, held still"
if {$role eq "top"} {
  lappend sources {*}[get_cells -filter "ref_name==$partition_master" *]
}
set outputs {}
foreach inst $sources {
  lappend outputs {*}[get_pins -of_objects $inst -filter "direction==output"]
}
set_power_activity -input -activity 0
set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5
set_power_activity -pins $outputs -activity 0.5 -duty 0.5

# READ DATA OF THE MEMORIES
# The memories hold random words, as in the shift simulation, and their clocks run, since
# each gate's test enable is scan_en. Read data takes a new word at each read and holds
# between reads, so a bit toggles in half of the cycles with a read. The chance of a read
# is the product of the propagated duties of the model's enables, taken as independent.
set read_enables {
  fakeram7_256x32    {ce_in 1 we_in 0}
  fakeregfile_128x64 {ren_in 1}
}
set read_activities {}
foreach memory $memory_cells {
  set master [get_property $memory ref_name]
  if {![dict exists $read_enables $master]} {
    error "no read enables known for $master"
  }
  set chance 1.0
  foreach {pin level} [dict get $read_enables $master] {
    set duty [lindex [get_property [get_pins [get_full_name $memory]/$pin] activity] 1]
    set chance [expr {$chance * ($level ? $duty : 1.0 - $duty)}]
  }
  set activity [expr {0.5 * $chance}]
  set_power_activity -pins [get_pins -of_objects $memory -filter "direction==output"] \
    -activity $activity -duty 0.5
  lappend read_activities $activity
}
if {[llength $read_activities]} {
  puts [format "NOTE  %s: read data of %d memories toggles %.3f to %.3f times a shift cycle" $design \
    [llength $read_activities] [tcl::mathfunc::min {*}$read_activities] [tcl::mathfunc::max {*}$read_activities]]
}

# Propagated densities add up the toggles of every input, where a zero-delay count of
# random data gives any net at most 0.5 a cycle, so deep arithmetic makes the power high.
set cell_outputs 0
set busy_outputs 0
foreach pin [get_pins -hierarchical */* -filter "direction==output"] {
  incr cell_outputs
  if {[lindex [get_property $pin activity] 0] * $shift_period * 1e-12 > 1.0} {
    incr busy_outputs
  }
}

# POWER AT THE PEAK
# Every instance is handed to the solver at the peak factor times its own power. SRAMs
# count at their shift figure and partitions at their own shift run's power, since the
# partition's timing view carries no power at all.
set partition_power 0.0
set partition_leakage 0.0
if {$role eq "top"} {
  set file [open [readable $::env(IR_PARTITION_FIGURES)]]
  set partition_figures [dict create {*}[read $file]]
  close $file
  set partition_power [expr {[dict get $partition_figures power_mw] * 1e-3}]
  set partition_leakage [expr {[dict get $partition_figures leakage_mw] * 1e-3}]
}

set peak_powers {}
set cell_dynamic 0.0
set cell_leakage 0.0
set memories 0
set partitions {}
set partition_timer_power 0.0
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set master [get_property $inst ref_name]
  if {$master in $macro_masters} {
    set power $memory_power
    incr memories
  } elseif {$role eq "top" && $master eq $partition_master} {
    set power $partition_power
    lappend partitions [get_full_name $inst]
    set partition_timer_power [expr {$partition_timer_power + $total}]
  } else {
    set power $total
    set cell_dynamic [expr {$cell_dynamic + $internal + $switching}]
    set cell_leakage [expr {$cell_leakage + $leakage}]
  }
  if {$power > 0} {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$peak_factor * $power}] \
      -corner $scene_name
    lappend peak_powers [get_full_name $inst] [expr {$peak_factor * $power}]
  }
}
set memory_total [expr {$memories * $memory_power}]
set partition_total [expr {[llength $partitions] * $partition_power}]
set power [expr {$cell_dynamic + $cell_leakage + $memory_total + $partition_total}]

puts [format "NOTE  %s: the peak is the average over the %.1f ns shift cycle, the usual figure\
  for a static solve, since the decoupling capacitance carries the pulses of single phases" \
  $design [expr {$shift_period / 1000.0}]]
set parts [format "cells %.2f, %d SRAMs at %.2f" [expr {($cell_dynamic + $cell_leakage) * 1e3}] \
  $memories [expr {$memory_power * 1e3}]]
if {[llength $partitions]} {
  append parts [format ", %d partitions at %.2f" [llength $partitions] [expr {$partition_power * 1e3}]]
}
puts [format "NOTE  %s: shift power %.2f mW (%s), solved at %.2f x, %.2f mW" $design \
  [expr {$power * 1e3}] $parts $peak_factor [expr {$peak_factor * $power * 1e3}]]
puts [format "NOTE  %s: %d of %d cell outputs toggle more than once a shift cycle by\
  propagation, so the power is an upper bound" $design $busy_outputs $cell_outputs]
set slot_power [expr {$phase_count * $cell_dynamic + $cell_leakage + $memory_total \
  + [llength $partitions] * $partition_leakage}]
puts [format "NOTE  %s: its own cells switch within one phase of %.1f ns, and over that phase\
  the level draws about %.2f mW" $design [expr {$shift_period / 1000.0 / $phase_count}] \
  [expr {$slot_power * 1e3}]]
if {$role eq "top"} {
  puts [format "NOTE  %s: the timer gives the %d partitions %.3f mW in all, only the switching\
    of their input pins, and each is counted at its own run's %.2f mW instead, drawn over its\
    M6 supply pins" $design [llength $partitions] [expr {$partition_timer_power * 1e3}] \
    [expr {$partition_power * 1e3}]]
}

# SUPPLY SOURCES
# A partition is fed over its supply pins on their own layer, at points 1 um apart
# along each pin shape. The top is fed at the points of its bump table, on the M9 straps
# under each bump's pad, as the sign-off feeds it.
proc pin_sources {net layer_name voltage file_name} {
  set file [open $file_name w]
  set count 0
  foreach bterm [[[block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set length [um [expr {max([$box getDX], [$box getDY])}]]
        set width [um [expr {min([$box getDX], [$box getDY])}]]
        set points [expr {max(1, int(ceil($length)))}]
        set step [expr {$length / $points}]
        for {set point 0} {$point < $points} {incr point} {
          set along [expr {($point + 0.5) * $step}]
          if {[$box getDX] >= [$box getDY]} {
            set x [expr {[um [$box xMin]] + $along}]
            set y [um [$box yCenter]]
          } else {
            set x [um [$box xCenter]]
            set y [expr {[um [$box yMin]] + $along}]
          }
          puts $file [format "%.4f, %.4f, %.4f, %.3f" $x $y [expr {max($step, $width)}] $voltage]
          incr count
        }
      }
    }
  }
  close $file
  return $count
}

proc bump_sources {net size voltage bumps_file file_name} {
  set bumps [open $bumps_file]
  gets $bumps
  set file [open $file_name w]
  set count 0
  while {[gets $bumps line] >= 0} {
    lassign [split $line \t] bump_net layer x y
    if {$bump_net eq $net} {
      puts $file [format "%.4f, %.4f, %.4f, %.3f" $x $y $size $voltage]
      incr count
    }
  }
  close $bumps
  close $file
  return $count
}

# SOLVE OF THE TOP
# The router's solver hands all of a partition's current to one node of its supply pins, and
# read 92 to 108 mV at the partitions of the routed top in the functional workload, where
# the sign-off's solver, fed the same powers and sources, read 8 to 10 mV (runs/, record 11).
# So the top is solved by the sign-off's solver from its DEF, in a run of its own.
proc solve_apart {net voltage sources_file voltage_file} {
  global out peak_powers layer_rc tech_lef macro_masters database supply
  set power_file $out/peak_power.tsv
  if {![file exists $power_file]} {
    set file [open $power_file w]
    foreach {name power} $peak_powers {
      puts $file "$name\t$power"
    }
    close $file
    set file [open $out/layer_rc.tcl w]
    puts $file [join $layer_rc \n]
    close $file
  }
  set lefs [list $tech_lef {*}[cell_lefs]]
  foreach master $macro_masters {
    lappend lefs [macro_lef $master]
  }
  lappend lefs {*}[env_list FLOW_VIEW_LEFS]
  set ::env(IR_LEFS) $lefs
  set ::env(IR_DEF) [readable [file rootname $database].def]
  set ::env(IR_LAYER_RC) $out/layer_rc.tcl
  set ::env(IR_LIBERTY) [macro_lib [lindex $macro_masters 0]]
  set ::env(IR_POWER) $power_file
  set ::env(IR_NET) $net
  set ::env(IR_SUPPLY) $supply
  set ::env(IR_VSRC) $sources_file
  set ::env(IR_VOLTAGE_FILE) $voltage_file
  set log $out/$net.solve.log
  if {[catch {exec $::env(IR_SOLVER) -no_splash -no_init -threads 1 -exit \
      $::env(FLOW_ROOT)/checks/shift_ir_solve.tcl > $log 2>@1} message]} {
    error "the solve of $net stopped, see $log: $message"
  }
  if {![file exists $voltage_file]} {
    error "the solve of $net wrote no voltages, see $log"
  }
}

# DROP PER RAIL
# The worst drop is read from the voltage at every instance pin. At the top the
# partitions' own pins are listed apart, since their drop adds to the partition's.
proc read_drops {file_name net supply} {
  set file [open $file_name]
  gets $file
  set drops {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    dict set drops $instance [list $drop $x $y]
  }
  close $file
  return $drops
}

set limit_mv [expr {$peak_factor * $limit_pct / 100.0 * $supply * 1e3}]
set figures [dict create power_mw [format %.4f [expr {$power * 1e3}]] \
  leakage_mw [format %.4f [expr {$cell_leakage * 1e3}]] \
  peak_power_mw [format %.4f [expr {$peak_factor * $power * 1e3}]] \
  supply_v [format %.3f $supply] limit_mv [format %.3f $limit_mv]]

foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources_file $out/$net.vsrc
  if {$role eq "top"} {
    set count [bump_sources $net $mesh_upper_width $voltage [readable $::env(IR_BUMPS)] $sources_file]
    set fed "$count points under its bumps"
  } else {
    set count [pin_sources $net $supply_pin_layer $voltage $sources_file]
    set fed "[expr {$count == 1 ? "1 point" : "$count points"}] of its $supply_pin_layer pins"
  }
  if {!$count} {
    error "no supply source for $net"
  }
  if {$role eq "top"} {
    solve_apart $net $voltage $sources_file $out/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -corner $scene_name -vsrc $sources_file \
      -voltage_file $out/$net.voltage.csv
  }

  set drops [read_drops $out/$net.voltage.csv $net $supply]
  set worst {}
  set worst_drop -1.0
  dict for {instance entry} $drops {
    if {[lindex $entry 0] > $worst_drop} {
      set worst_drop [lindex $entry 0]
      set worst $instance
    }
  }
  lassign [dict get $drops $worst] drop x y
  set drop_mv [expr {$drop * 1e3}]
  verdict [expr {$drop_mv <= $limit_mv}] [format "%s %s drop %.2f mV (%.3f%% of %.2f V) at %.2f x\
    shift power against %.2f mV (%.2f%%), worst at %s (%.1f, %.1f um), fed at %s" \
    $design $net $drop_mv [expr {100.0 * $drop / $supply}] $supply $peak_factor $limit_mv \
    [expr {$peak_factor * $limit_pct}] $worst $x $y $fed]
  dict set figures ${net}_drop_mv [format %.3f $drop_mv]
  dict set figures ${net}_drop_pct [format %.4f [expr {100.0 * $drop / $supply}]]
  dict set figures ${net}_worst "$worst $x $y"

  if {$role eq "top"} {
    set own_drop -1.0
    dict for {instance entry} $drops {
      if {$instance ni $partitions && [lindex $entry 0] > $own_drop} {
        lassign $entry own_drop own_x own_y
        set own_worst $instance
      }
    }
    puts [format "NOTE  %s %s worst drop of the top's own cells %.2f mV (%.3f%%) at %s (%.1f, %.1f um)" \
      $design $net [expr {$own_drop * 1e3}] [expr {100.0 * $own_drop / $supply}] $own_worst $own_x $own_y]

    # The partition's own drop adds to the drop at its pins, against the whole limit.
    set inner_mv [dict get $partition_figures ${net}_drop_mv]
    set whole_limit_mv [expr {$limit_mv + [dict get $partition_figures limit_mv]}]
    foreach partition $partitions {
      set pin_mv [expr {[lindex [dict get $drops $partition] 0] * 1e3}]
      set sum_mv [expr {$pin_mv + $inner_mv}]
      puts [format "NOTE  %s %s drop at the pins of %s %.2f mV, and %.2f mV with the partition's\
        own %.2f mV (%.3f%%) against %.2f mV" $design $net $partition $pin_mv $sum_mv $inner_mv \
        [expr {0.1 * $sum_mv / $supply}] $whole_limit_mv]
    }
  }
}

# OUTLINE FOR THE MAPS
set file [open $out/outline.tsv w]
set die [[block] getDieArea]
puts $file [format "die\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $design [um [$die xMin]] [um [$die yMin]] \
  [um [$die xMax]] [um [$die yMax]]]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [format "block\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [um [$box xMin]] \
      [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $file

set file [open $out/shift_ir.figures w]
dict for {key value} $figures {
  puts $file "$key {$value}"
}
close $file
puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
