set root $::env(FLOW_ROOT)
source $root/flow/kit.tcl
set netlist $::env(SCAN_NETLIST)
set out $::env(SCAN_OUT)
file mkdir $out

source $root/checks/scan_chains.tcl

# A level runs either from the flow's stitched chains, with each partition given as its
# netlist and chains, or from a hand-off chain definition, which already holds the
# partitions' chains, with the partitions given by their netlists alone.
set chains_file [env_value SCAN_CHAINS]
set definition_file [env_value SCAN_DEFINITION]
set partitions [env_value SCAN_PARTITIONS]
set partition_netlists [env_value SCAN_PARTITION_NETLISTS]

# LEVEL CHAINS
# Each entry is {label length in_bit out_bit phase inverted} on the level's scan ports.
set netlist_text [read_file $netlist]
set level [module_name $netlist_text]
set chains {}
set files {}
if {$definition_file ne ""} {
  foreach chain [read_definition $definition_file] {
    set label "$level chain [dict get $chain index]"
    if {[dict exists $chain partition]} {
      append label " ([dict get $chain partition] chain [dict get $chain partition_chain])"
    }
    lassign [port_bit [dict get $chain in]] scan_in_port in_bit
    lassign [port_bit [dict get $chain out]] scan_out_port out_bit
    set phase [port_phase [dict get $chain clock]]
    if {$phase < 0} {
      fail "$label shifts on [dict get $chain clock], which the testbench does not drive"
    }
    lappend chains [list $label [dict get $chain length] $in_bit $out_bit $phase \
      [expr {[dict get $chain polarity] eq "inverted"}]]
  }
  set files $partition_netlists
} else {
  foreach chain [read_chains $chains_file $netlist $netlist_text] {
    lassign $chain index length scan_in_port in_bit scan_out_port out_bit
    lappend chains [list "$level chain $index" $length $in_bit $out_bit 0 [expr {$length % 2}]]
  }
  set next_bit [expr {[tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 2}]] + 1}]

  # Partition chains follow the level's own on the scan ports, instance by instance in
  # name order, and are run on the partitions' netlists. Their phase is known where the
  # instance takes its shift clock straight from a port.
  foreach {partition_netlist partition_chains} $partitions {
    set text [read_file $partition_netlist]
    set master [module_name $text]
    set own [read_chains $partition_chains $partition_netlist $text]
    set instances [lsort -dictionary [lmap {-> name} \
      [regexp -all -inline -line "^\\s*$master\\s+\\\\?(\\S+)\\s+\\(" $netlist_text] {set name}]]
    if {[llength $instances] == 0} {
      fail "no instance of $master in $netlist"
    }
    foreach instance $instances {
      set start [string first " $instance (" $netlist_text]
      set connections [string range $netlist_text $start [string first ";" $netlist_text $start]]
      set phase -1
      if {[regexp {\.shift_clk\(\s*(\w+)\s*\)} $connections -> port]} {
        set phase [port_phase $port]
      }
      if {$phase < 0} {
        puts "NOTE  the phase of $instance is not checked, its shift clock does not come straight from a port"
      }
      foreach chain $own {
        lassign $chain index length
        lappend chains [list "$level chain $next_bit ($instance chain $index)" $length $next_bit $next_bit \
          $phase [expr {$length % 2}]]
        incr next_bit
      }
    }
    lappend files $partition_netlist
  }
}

# MEMORIES
# Every memory model is filled with random words, so that its read data and the logic
# behind it are known in shift.
set memory_masters [memory_masters]
set memories [lmap name [memory_instances $netlist_text $memory_masters] {string cat "dut." [scope $name]}]
foreach partition_netlist $files {
  set text [read_file $partition_netlist]
  set master [module_name $text]
  set inner [memory_instances $text $memory_masters]
  set instances [lmap {-> name} [regexp -all -inline -line "^\\s*$master\\s+\\\\?(\\S+)\\s+\\(" $netlist_text] {set name}]
  foreach instance [lsort -dictionary $instances] {
    foreach name $inner {
      lappend memories "dut.[scope $instance].[scope $name]"
    }
  }
}
lappend files $netlist

# CELL MODELS
set cell_files [cell_models $out $files]

# LEVEL HOOKUP
set ports [module_ports $netlist_text]
set lengths [lmap chain $chains {lindex $chain 1}]
set text "localparam int CHAINS = [llength $chains];\n"
append text "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
append text "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];\n"
append text "localparam string NAME \[CHAINS\] = '{[join [lmap chain $chains {format {"%s"} [lindex $chain 0]}] {, }]};\n"
append text "localparam int PHASE \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 4}] {, }]};\n"
append text "localparam bit INVERTED \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 5}] {, }]};\n"
append text "logic \[CHAINS-1:0\] chain_in;\n"
append text "wire \[CHAINS-1:0\] chain_out;\n"

set connections {}
foreach port $ports {
  lassign $port direction name msb lsb
  set width [expr {$msb eq "" ? 1 : $msb - $lsb + 1}]
  set low [expr {$msb eq "" ? 0 : $lsb}]
  append text "wire \[[expr {$width - 1}]:0\] port_$name;\n"
  lappend connections "  .$name\(port_$name\)"
  for {set bit 0} {$bit < $width} {incr bit} {
    set value {}
    if {$direction eq "input"} {
      set value 1'b0
      if {[regexp {^shift_clk(?:_ph(\d))?$} $name -> phase]} {
        set value "phase_clock\[[expr {$phase eq "" ? 0 : $phase}]\]"
      } elseif {$name in {scan_en test_mode}} {
        set value 1'b1
      }
    }
    set index 0
    foreach chain $chains {
      lassign $chain label length in_bit out_bit
      if {$name eq $scan_in_port && $in_bit == $bit + $low} {
        set value "chain_in\[$index\]"
      }
      if {$name eq $scan_out_port && $out_bit == $bit + $low} {
        append text "assign chain_out\[$index\] = port_$name\[$bit\];\n"
      }
      incr index
    }
    if {$value ne ""} {
      append text "assign port_$name\[$bit\] = $value;\n"
    }
  }
}
append text "$level dut (\n[join $connections ",\n"]\n);\n"

append text "\ntask automatic fill_memories();\n"
foreach memory $memories {
  append text "  foreach ($memory.memory\[address\]) $memory.memory\[address\] = {\$urandom, \$urandom};\n"
}
append text "endtask\n"
append text "localparam int MEMORIES = [llength $memories];\n"
write_file $out/level.svh $text

# FILE LIST
set list [lmap file [concat $cell_files $files] {file normalize $file}]
lappend list "-y [file normalize $root/tb/macros]" "+libext+.sv" "+incdir+[file normalize $out]"
lappend list [file normalize $root/checks/scan_shift_tb.sv]
write_file $out/files.f "[join $list \n]\n"
puts "$level: [llength $chains] chains of [lsort -unique -integer $lengths] flops, [llength $memories] memories, files in $out"
