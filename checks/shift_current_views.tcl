source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl

set kit_corner $::env(CURRENT_CORNER)
set database $::env(CURRENT_DATABASE)
set parasitics $::env(CURRENT_SPEF)
set work $::env(CURRENT_OUT)
file mkdir $work

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach input [list $database $parasitics] {
  if {![file readable $input]} {
    fail "$design: cannot read $input"
  }
}

# DESIGN IN SHIFT
set corners [list current $kit_corner]
set closing_modes {shift}
read_corner_views
read_db $database
read_mode_constraints
read_spef $parasitics
set scene [sta::cmd_scene]

# The simulation takes plain delays, so the derates of the sign-off modes are removed.
unset_timing_derate

# DELAYS
# Arcs that the shift constants turn off get delays too, for the file alone, so that a
# pin the simulation does toggle never runs with a zero delay.
write_sdf -scene [$scene name] -digits 4 -compute_unused_arcs $work/$design.sdf

# LIBRARIES
set file [open $work/$design.libs w]
foreach lib [corner_libs $kit_corner] {
  puts $file $lib
}
close $file

# NETS
# Wire capacitance from the SPEF in fF, and the slowest rise and fall at a driver in ps.
set file [open $work/$design.nets.tsv w]
puts $file "net\twire_ff\tslew_rise_ps\tslew_fall_ps"
set nets 0
set wired 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set timed [sta::db_net_to_sta $net]
  set wire [expr {[sta::Net_wire_capacitance $timed $scene max] * 1e15}]
  set rise 0.0
  set fall 0.0
  foreach pin [sta::net_driver_pins $timed] {
    set rise [expr {max($rise, [$pin slew rise max] * 1e12)}]
    set fall [expr {max($fall, [$pin slew fall max] * 1e12)}]
  }
  puts $file [format "%s\t%.5f\t%.3f\t%.3f" [$net getName] $wire $rise $fall]
  incr nets
  if {$wire > 0} {
    incr wired
  }
}
close $file

# A SPEF that belongs to another layout leaves most nets without wire.
if {$wired < 0.9 * $nets} {
  fail "$design: only $wired of $nets nets have wire capacitance from $parasitics"
}

# CELLS AND PORTS
# One line per instance: name, master and its type (CORE or BLOCK), then pin, direction and
# net for each connected pin.
set file [open $work/$design.cells.tsv w]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set fields [list [$inst getName] [$master getName] [$master getType]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend fields "[[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
  puts $file [join $fields \t]
}
close $file

set file [open $work/$design.ports.tsv w]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $file "[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
close $file

puts "PASS  $design: delays and $nets nets at $kit_corner written to $work"
