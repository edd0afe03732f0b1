source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl

set mode $::env(FLOW_HANDOFF_MODE)
set database $::env(FLOW_HANDOFF_ODB)
set parasitics $::env(FLOW_HANDOFF_SPEF)
set run $::env(FLOW_HANDOFF_RUN)
set source_sdc constraints/${design}_$mode.sdc

# ROUTED LAYOUT
# The reference pins must hold at every corner of the hand-off views, so the typical one is
# read beside the flow's two. A mode written per corner reads that corner alone.
set corners {slow SS typical TT fast FF}
set corner_only [env_list FLOW_HANDOFF_CORNER]
if {$corner_only eq ""} {
  set target $::env(FLOW_HANDOFF_SDC_DIR)/${design}_$mode.sdc
} else {
  set corners [dict filter $corners value $corner_only]
  set target $::env(FLOW_HANDOFF_SDC_DIR)/${design}_${mode}_$corner_only.sdc
}
read_corner_views
read_db $database
read_spef $parasitics
set ::clock_tree_built 1

# SOURCE COMMANDS
# The project's file is cut into its top-level commands, each with the comment lines and
# blank lines above it.
set file [open $flow_root/$source_sdc]
set source_text [read $file]
close $file

set units {}
set comments {}
set blank 0
set command ""
foreach line [split $source_text \n] {
  if {$command eq "" && [regexp {^\s*$} $line]} {
    set blank 1
    continue
  }
  if {$command eq "" && [regexp {^\s*#} $line]} {
    if {$blank} {
      lappend comments ""
    }
    lappend comments [string trim $line]
    set blank 0
    continue
  }
  if {$command eq "" && $blank} {
    lappend comments ""
  }
  set blank 0
  append command $line \n
  if {[string index $line end] ne "\\" && [info complete $command]} {
    lappend units [dict create comments $comments command $command]
    set comments {}
    set command ""
  }
}
if {$command ne ""} {
  error "$source_sdc ends inside a command"
}

# Procs that the file defines itself, whose SDC commands are its own.
set sdc_procs {}
foreach unit $units {
  if {[regexp {^\s*proc\s+(\S+)} [dict get $unit command] -> name]} {
    lappend sdc_procs $name
  }
}

# A call belongs to the file when it comes from its top level or from one of its procs, and
# not from the helper that it sources.
proc called_by_file {} {
  global sdc_procs
  set depth [expr {[info level] - 1}]
  return [expr {$depth == 1 || [lindex [info level 1] 0] in $sdc_procs}]
}

# OBJECT NAMES
set all_port_names [lmap bterm [[block] getBTerms] {$bterm getName}]

proc bus_width {bus} {
  global all_port_names
  return [llength [lsearch -all -glob $all_port_names "$bus\\\[*\\\]"]]
}

# Whole buses are written as BUS[*], and every other port by its name.
proc port_names {ports} {
  set names {}
  set bits {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $name
    } else {
      lappend names $name
    }
  }
  dict for {bus members} $bits {
    if {[llength [lsort -unique $members]] == [bus_width $bus]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  return $names
}

set object_queries {
  Port get_ports
  Pin get_pins
  Instance get_cells
  Net get_nets
  Clock get_clocks
  LibertyCell get_lib_cells
  LibertyPort get_lib_pins
}

proc object_kind {value} {
  set kinds {}
  foreach word $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} {
      return ""
    }
    lappend kinds $kind
  }
  return [lsort -unique $kinds]
}

proc same_objects {first second} {
  return [expr {[lsort -unique $first] eq [lsort -unique $second]}]
}

# A list of objects becomes one query by explicit names. The query is run again here and
# must give back exactly the same objects.
proc object_text {objects} {
  global object_queries
  set kind [object_kind $objects]
  if {[llength $kind] != 1 || ![dict exists $object_queries $kind]} {
    error "cannot write objects of kind '$kind': $objects"
  }
  foreach {query kind_of_query} {all_inputs Port all_outputs Port all_clocks Clock} {
    if {$kind eq $kind_of_query && [same_objects $objects [$query]]} {
      return "\[$query\]"
    }
  }
  set query [dict get $object_queries $kind]
  if {$kind eq "Port"} {
    set names [port_names $objects]
  } else {
    set names [lmap object $objects {get_full_name $object}]
  }
  set names [lsort -dictionary -unique $names]
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      error "$query: the name '$name' cannot stand in braces"
    }
  }
  if {![same_objects [plain_$query $names] $objects]} {
    error "$query {$names} does not give back the objects that the constraints named"
  }
  set text [join $names " "]
  if {[llength $names] == 1 && [regexp {^[\w.:/]+$} $text]} {
    return "\[$query $text\]"
  }
  return "\[$query {$text}\]"
}

proc word_text {value} {
  if {[object_kind $value] ne ""} {
    return [object_text $value]
  }
  if {$value eq ""} {
    error "an empty argument"
  }
  if {[regexp {^[-+\w.:/*]+$} $value]} {
    return $value
  }
  if {[regexp {[{}\\]} $value]} {
    error "the argument '$value' cannot stand in braces"
  }
  return "{$value}"
}

# Long lines are broken between words, inside braces too, where Tcl reads the break as a space.
proc wrap_line {line} {
  set lines {}
  set current ""
  foreach word [split $line " "] {
    if {$current ne "" && [string length "$current $word"] > 100} {
      lappend lines "$current \\"
      set current "    $word"
    } elseif {$current eq ""} {
      set current $word
    } else {
      append current " $word"
    }
  }
  lappend lines $current
  return [join $lines \n]
}

# COMMAND RECORD
# Every SDC command that the file runs is written again as run, its objects by name.
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
  set_load set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout
  set_max_time_borrow set_max_transition set_min_delay set_multicycle_path set_output_delay
  set_propagated_clock set_sense set_timing_derate
}
foreach {match name} [regexp -all -inline -line {(?:^|[\[;\{])\s*((?:set|create|remove|reset|group)_\w+)} $source_text] {
  if {$name ni $sdc_commands} {
    error "$source_sdc uses $name, which this script does not write"
  }
}

set recorded {}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::plain_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set own [called_by_file]
    if {$own && "COMMAND" in {set_input_delay set_output_delay}} {
      set args [port_delay_words COMMAND $args]
    }
    set result [plain_COMMAND {*}$args]
    if {$own} {
      lappend ::recorded [wrap_line [join [concat COMMAND [lmap word $args {word_text $word}]]]]
    }
    return $result
  }]
}

# The tree is built, so every clock is propagated as soon as it is made, as sign-off does.
rename ::plain_create_clock ::clock_without_tree
proc ::plain_create_clock {args} {
  global clock_rise
  set result [clock_without_tree {*}$args]
  plain_set_propagated_clock [all_clocks]
  set waveform [lsearch -exact $args -waveform]
  set rise [expr {$waveform < 0 ? 0.0 : [lindex $args $waveform+1 0]}]
  dict set clock_rise [lindex $args [lsearch -exact $args -name]+1] $rise
  return $result
}

# PORT BUDGETS
# A budget keeps the register pin that the helper chose as its reference. A clock that
# clocks only partitions here, as each shift phase but the first at the top, has no such
# pin at this level. Its budget then counts from the mean arrival at the partitions'
# registers, which is the arrival at their clock pins plus the insertion that their timing
# view states, and is written as a number at each corner.
set references {}
set partition_arrivals {}

proc port_delay_words {command words} {
  global references partition_arrivals corner_only design
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    dict set references $clock [lindex $words $at+1]
    return $words
  }
  if {$corner_only eq ""} {
    error "$clock reaches no register of $design itself, so its port budgets need a number at each corner: write this mode per corner"
  }
  if {![dict exists $partition_arrivals $clock]} {
    dict set partition_arrivals $clock [partition_arrival $clock]
  }
  set arrival [lindex [dict get $partition_arrivals $clock] 0]
  set at [first_number $words]
  set budget [lindex $words $at]
  set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
  return [lreplace $words $at $at [format %.1f $delay]]
}

# Index of the delay, the first word that is neither an option nor its value.
proc first_number {words} {
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin}} {
      incr index
    } elseif {[string is double -strict $word]} {
      return $index
    }
  }
  error "no delay in $words"
}

# {arrival pins}: the mean arrival in ps after the clock's edge, and for each partition clock
# pin that the clock reaches, its name, the arrival at the pin and the insertion inside.
proc partition_arrival {clock} {
  global partition_instances corners clock_rise
  lassign $corners corner kit_corner
  set view [lindex [env_list FLOW_VIEW_LIBS_$kit_corner] 0]
  set rise [dict get $clock_rise $clock]
  set pins {}
  set total 0.0
  foreach instance [expr {[info exists partition_instances] ? [dict keys $partition_instances] : {}}] {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      if {![get_property $pin is_clock] || $clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
        continue
      }
      set early [mean_latency $clock $corner [list $pin] early]
      set late [mean_latency $clock $corner [list $pin] late]
      set at_pin [expr {($early + $late) / 2 - $rise}]
      set inside [partition_insertion $view [get_name $pin]]
      lappend pins [list [get_full_name $pin] $at_pin $inside]
      set total [expr {$total + $at_pin + $inside}]
    }
  }
  if {![llength $pins]} {
    error "$clock reaches no register and no partition clock pin"
  }
  return [list [expr {$total / [llength $pins]}] $pins]
}

# A query of the file that matches nothing stops the script, as in the flow.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query ::plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args && [called_by_file]} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}

# EVALUATION
# Each command runs at the global level as in read_sdc, and keeps what it wrote.
set here [pwd]
cd $flow_root
set written {}
foreach unit $units {
  set recorded {}
  if {[catch {uplevel #0 [dict get $unit command]} message]} {
    error "$source_sdc: $message\nin: [string trim [dict get $unit command]]"
  }
  lappend written [dict merge $unit [dict create lines $recorded]]
}
cd $here

# REFERENCE FIGURES
# The arrival at each reference pin and the mean arrival at its clock's registers, both
# midway between early and late, at each corner.
set figures {}
foreach clock [lsort [dict keys $references]] {
  set pin [dict get $references $clock]
  set line [format "#   %-14s %s" $clock [get_full_name $pin]]
  foreach corner [dict keys $corners] {
    set early [mean_latency $clock $corner [list $pin] early]
    set late [mean_latency $clock $corner [list $pin] late]
    set rise [dict get $clock_rise $clock]
    append line [format "  %.1f (%.1f)" [expr {($early + $late) / 2 - $rise}] [mean_clock_arrival $clock $corner]]
  }
  lappend figures $line
}
set partition_figures {}
foreach clock [lsort [dict keys $partition_arrivals]] {
  lassign [dict get $partition_arrivals $clock] arrival pins
  foreach pin $pins {
    lassign $pin name at_pin inside
    lappend partition_figures [format "#   %-14s %s  %.1f + %.1f inside" $clock $name $at_pin $inside]
  }
  lappend partition_figures [format "#   %-14s mean %.1f" $clock $arrival]
}

# OUTPUT
# The comments of a command that writes nothing go to the next command that does. Across a
# blank line only the section headings go on.
set kit_corners [join [dict values $corners] ", "]
set output {}
lappend output "# Generated by flow/handoff_sdc.tcl from $source_sdc. Do not edit."
lappend output "# Every query, loop and port budget of that file is resolved at $kit_corners on the routed"
lappend output "# layout $database with $parasitics,"
lappend output "# from $run."
if {[llength $figures]} {
  lappend output "#"
  lappend output "# Port budgets count from the register clock pin whose arrival is nearest the mean"
  lappend output "# arrival of its clock at [expr {$corner_only eq "" ? "every corner" : $corner_only}]. Arrival at the pin, and the mean in"
  lappend output "# parentheses, in ps at $kit_corners:"
  lappend output {*}$figures
}
if {[llength $partition_figures]} {
  lappend output "#"
  lappend output "# Clocks that reach only partitions count their budgets from the mean arrival at the"
  lappend output "# partitions' registers, added to each input delay and taken from each output delay."
  lappend output "# Arrival at the partition's clock pin and its insertion inside, from its timing view, in ps:"
  lappend output {*}$partition_figures
}
lappend output ""
set last_clock_unit -1
for {set index 0} {$index < [llength $written]} {incr index} {
  if {[lsearch -regexp [dict get [lindex $written $index] lines] {^create_(generated_)?clock }] >= 0} {
    set last_clock_unit $index
  }
}
set pending {}
for {set index 0} {$index < [llength $written]} {incr index} {
  set unit [lindex $written $index]
  set lines [dict get $unit lines]
  set unit_comments [dict get $unit comments]
  if {[llength $unit_comments] && [lindex $unit_comments 0] eq ""} {
    set pending [lsearch -all -inline -regexp $pending {^(# [A-Z][A-Z0-9 ,/()-]*)?$}]
    if {[llength $pending] && [lindex $pending end] ne ""} {
      set unit_comments [lrange $unit_comments 1 end]
    }
  }
  lappend pending {*}$unit_comments
  if {![llength $lines]} {
    continue
  }
  # Blank lines are kept between paragraphs, and never doubled.
  foreach line $pending {
    if {$line ne "" || [lindex $output end] ne ""} {
      lappend output $line
    }
  }
  set pending {}
  lappend output {*}$lines
  if {$index == $last_clock_unit} {
    lappend output "# The layout is routed, so every clock is timed through its tree."
    lappend output "set_propagated_clock \[all_clocks\]"
  }
}

file mkdir [file dirname $target]
set file [open $target w]
puts $file [join $output \n]
close $file
set count [tcl::mathop::+ {*}[lmap unit $written {llength [dict get $unit lines]}]]
puts "HANDOFF SDC $target: $count commands"
foreach line [concat $figures $partition_figures] {
  puts "HANDOFF SDC [string trim [string range $line 1 end]]"
}
