set root $::env(FLOW_ROOT)
source $root/flow/kit.tcl
source $root/checks/scan_chains.tcl
set netlist $::env(CAPTURE_NETLIST)
set out $::env(CAPTURE_OUT)
file mkdir $out

# LEVEL CHAINS
# Each entry is {label length in_bit out_bit phase inverted cells}, from the hand-off
# definition, which also holds the partitions' chains at the top.
set netlist_text [read_file $netlist]
set level [module_name $netlist_text]
set definition [read_definition $::env(CAPTURE_DEFINITION)]
set chains {}
foreach chain $definition {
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
  set cells [dict get $chain cells]
  if {[llength $cells] != [dict get $chain length]} {
    fail "$label lists [llength $cells] cells against its length [dict get $chain length]"
  }
  lappend chains [list $label [dict get $chain length] $in_bit $out_bit $phase \
    [expr {[dict get $chain polarity] eq "inverted"}] $cells]
}
set scan_enable [lsort -unique [lmap chain $definition {dict get $chain enable}]]
if {[llength $scan_enable] != 1} {
  fail "the chains of $::env(CAPTURE_DEFINITION) name the scan enables {$scan_enable}"
}
set files [concat [env_value CAPTURE_PARTITION_NETLISTS] [list $netlist]]

# CELL MODELS
set cell_files [cell_models $out $files]

# MEMORIES
# Every memory model is filled with random words before the load, so that a capture
# through a read port takes known data. The instances are found in each netlist by the
# masters that tb/macros models, and under every instance of a partition at the top.
set memory_masters [memory_masters]

set partition_instances {}
set memories [lmap name [memory_instances $netlist_text $memory_masters] {string cat "dut." [scope $name]}]
foreach partition_netlist [env_value CAPTURE_PARTITION_NETLISTS] {
  set text [read_file $partition_netlist]
  set master [module_name $text]
  set inner [memory_instances $text $memory_masters]
  set instances [lmap {-> name} [regexp -all -inline -line "^\\s*$master\\s+(\\S+)\\s+\\(" $netlist_text] {set name}]
  if {[llength $instances] == 0} {
    fail "no instance of $master in $netlist"
  }
  foreach instance [lsort -dictionary $instances] {
    set instance [string trimleft $instance \\]
    lappend partition_instances $instance $master
    foreach name $inner {
      lappend memories "dut.[scope $instance].[scope $name]"
    }
  }
}

# DELAY FILES
# One list a corner of the SDF files and the scopes that they annotate, below the SDF
# folder: the level's own, LEVEL/LEVEL_CORNER.sdf, and each partition instance's, which
# also holds the level's wires into its pins, LEVEL/MASTER_INSTANCE_CORNER.sdf.
set sdf_root [env_value CAPTURE_SDF_ROOT]
foreach corner [env_value CAPTURE_CORNERS] {
  set annotations [list "capture_tb.dut=[file normalize $sdf_root/$level/${level}_$corner.sdf]"]
  foreach {instance master} $partition_instances {
    set instance_sdf $sdf_root/$level/${master}_${instance}_$corner.sdf
    lappend annotations "capture_tb.dut.[scope $instance]=[file normalize $instance_sdf]"
  }
  foreach annotation $annotations {
    if {![file readable [lindex [split $annotation =] end]]} {
      fail "no delay file [lindex [split $annotation =] end]"
    }
  }
  write_file $out/sdf_$corner.txt "[join $annotations \n]\n"
}

# LEVEL HOOKUP
# Clocks, scan enable and test mode come from the testbench. Every other input holds a
# random value through the whole test, the same in every run of one seed.
set ports [module_ports $netlist_text]
set port_names [lmap port $ports {lindex $port 1}]
foreach name [list core_clk test_mode $scan_enable] {
  if {$name ni $port_names} {
    fail "$level has no port $name"
  }
}
set lengths [lmap chain $chains {lindex $chain 1}]
set text "localparam int CHAINS = [llength $chains];\n"
append text "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
append text "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];\n"
append text "localparam string NAME \[CHAINS\] = '{[join [lmap chain $chains {format {"%s"} [lindex $chain 0]}] {, }]};\n"
append text "localparam int PHASE \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 4}] {, }]};\n"
append text "localparam bit INVERTED \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 5}] {, }]};\n"
append text "logic \[CHAINS-1:0\] chain_in;\n"
append text "wire \[CHAINS-1:0\] chain_out;\n"

set held 0
set hookup {}
set connections {}
foreach port $ports {
  lassign $port direction name msb lsb
  set width [expr {$msb eq "" ? 1 : $msb - $lsb + 1}]
  set low [expr {$msb eq "" ? 0 : $lsb}]
  append hookup "wire \[[expr {$width - 1}]:0\] port_$name;\n"
  lappend connections "  .$name\(port_$name\)"
  for {set bit 0} {$bit < $width} {incr bit} {
    set value {}
    set index 0
    foreach chain $chains {
      lassign $chain label length in_bit out_bit
      if {$name eq $scan_in_port && $in_bit == $bit + $low} {
        set value "chain_in\[$index\]"
      }
      if {$name eq $scan_out_port && $out_bit == $bit + $low} {
        append hookup "assign chain_out\[$index\] = port_$name\[$bit\];\n"
      }
      incr index
    }
    if {$direction eq "input" && $value eq ""} {
      if {[regexp {^shift_clk(?:_ph(\d))?$} $name -> phase]} {
        set value "phase_clock\[[expr {$phase eq "" ? 0 : $phase}]\]"
      } elseif {$name eq "core_clk"} {
        set value core_clock
      } elseif {$name eq "ring_clk"} {
        set value 1'b0
      } elseif {$name eq $scan_enable} {
        set value scan_enable
      } elseif {$name eq "test_mode"} {
        set value test_mode
      } else {
        set value "held_inputs\[$held\]"
        incr held
      }
    }
    if {$value ne ""} {
      append hookup "assign port_$name\[$bit\] = $value;\n"
    }
  }
}
append text "localparam int HELD_INPUTS = [expr {max($held, 1)}];\n"
append text "logic \[HELD_INPUTS-1:0\] held_inputs;\n"
append text $hookup
append text "$level dut (\n[join $connections ",\n"]\n);\n"

append text "\ntask automatic fill_memories();\n"
foreach memory $memories {
  append text "  foreach ($memory.memory\[address\]) $memory.memory\[address\] = {\$urandom, \$urandom};\n"
}
append text "endtask\n"
append text "localparam int MEMORIES = [llength $memories];\n"
write_file $out/capture.svh $text

# Cells by chain and position from scan-in, for the reports.
set names {}
set index 0
foreach chain $chains {
  set position 0
  foreach cell [lindex $chain 6] {
    lappend names "$index $position $cell"
    incr position
  }
  incr index
}
write_file $out/cells.txt "[join $names \n]\n"

# FILE LIST
set list [lmap file [concat $cell_files $files] {file normalize $file}]
lappend list "-y [file normalize $root/tb/macros]" "+libext+.sv" "+incdir+[file normalize $out]"
lappend list [file normalize $root/checks/capture_tb.sv]
write_file $out/files.f "[join $list \n]\n"
puts "$level: [llength $chains] chains of [lsort -unique -integer $lengths] flops, [llength $memories] memories, $held held inputs, files in $out"
