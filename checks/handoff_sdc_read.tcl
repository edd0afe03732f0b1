# READ WITHOUT THE HELPER
foreach lib $::env(SDC_READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_READ_NETLIST)
link_design $::env(SDC_READ_DESIGN)

set sdc $::env(SDC_READ_FILE)
set name [file tail $sdc]
puts "SDC READ BEGIN $name"
flush stdout
sta::fflush

# PLAIN SDC
# Each command must be a standard SDC command, and brackets may hold only object queries.
# Loops, variables, procs and sources are reported by line.
set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_multicycle_path set_output_delay set_propagated_clock set_case_analysis set_drive
  set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc set_logic_one
  set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
  set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance
  set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group set_sdc_version
}
set sdc_queries {
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  all_clocks all_inputs all_outputs all_registers
}
set file [open $sdc]
set text [read $file]
close $file
set command ""
set first 0
set number 0
foreach line [split $text \n] {
  incr number
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {$command eq ""} {
    set first $number
  }
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$word ni $sdc_commands} {
    puts "Error: $name line $first: $word is not an SDC command"
  }
  # Names may hold a dollar sign inside braces, so variables are looked for outside them.
  set bare $command
  while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
  if {[string first "\$" $bare] >= 0} {
    puts "Error: $name line $first: a variable in $word"
  }
  if {[string first ";" $bare] >= 0} {
    puts "Error: $name line $first: more than one command"
  }
  foreach {match query} [regexp -all -inline {\[\s*([^\s\[\]]+)} $bare] {
    if {$query ni $sdc_queries} {
      puts "Error: $name line $first: \[$query\] is not an SDC object query"
    }
  }
  if {[regexp -- {-quiet} $command]} {
    puts "Error: $name line $first: a query with -quiet"
  }
  set command ""
}
if {$command ne ""} {
  puts "Error: $name line $first: the last command is not complete"
}

# A source of any file fails, whether or not the file is installed here.
rename source {}
proc source {args} {
  error "source $args: the file must stand alone"
}

# Every error is reported, not only the first.
set sta_continue_on_error 1
if {[catch {read_sdc $sdc} message]} {
  puts "Error: $name: $message"
}
flush stdout
sta::fflush
puts "SDC READ END $name"
