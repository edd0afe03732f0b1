set root $::env(FLOW_ROOT)
source $root/flow/kit.tcl
set netlist $::env(SCAN_NETLIST)
set chains_file $::env(SCAN_CHAINS)
set out $::env(SCAN_OUT)
set partitions [expr {[info exists ::env(SCAN_PARTITIONS)] ? $::env(SCAN_PARTITIONS) : {}}]
file mkdir $out

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc read_file {name} {
  if {![file readable $name]} {
    fail "cannot read $name"
  }
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc write_file {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

proc module_name {text} {
  regexp {module\s+(\w+)} $text -> name
  return $name
}

# Ports of the module, as {direction name msb lsb}.
proc module_ports {text} {
  set ports {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    } elseif {[regexp {^\s*(wire|assign)\s} $line]} {
      break
    }
  }
  return $ports
}

# Chains of one netlist as {index length in_port in_bit out_port out_bit}. The
# definition must describe the netlist flop by flop.
proc read_chains {chains_file netlist text} {
  set chains {}
  set members {}
  foreach line [split [read_file $chains_file] \n] {
    if {[regexp {^chain (\d+) length (\d+) in (\w+)\[(\d+)\] out (\w+)\[(\d+)\]} $line -> index length in_port in_bit out_port out_bit]} {
      lappend chains [list $index $length $in_port $in_bit $out_port $out_bit]
      set current $index
      dict set members $index {}
    } elseif {[info exists current] && [regexp {^\s+(\S+)} $line -> flop]} {
      dict lappend members $current [string map {\\ {}} $flop]
    }
  }
  if {[llength $chains] == 0} {
    fail "no chain in $chains_file"
  }

  set instances {}
  foreach {-> name} [regexp -all -inline -line {^\s*SDF\w+\s+\\?(\S+)\s+\(} $text] {
    dict set instances $name 1
  }
  foreach chain $chains {
    lassign $chain index length
    set listed [dict get $members $index]
    if {[llength $listed] != $length} {
      fail "chain $index of $chains_file lists [llength $listed] flops against its length $length"
    }
    set missing [lmap flop $listed {expr {[dict exists $instances $flop] ? [continue] : $flop}}]
    if {[llength $missing]} {
      fail "chain $index of $chains_file has [llength $missing] flops that are not scan flops of $netlist: [lrange $missing 0 2]"
    }
  }
  set chained [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 1}]]
  if {$chained != [dict size $instances]} {
    fail "$chained flops on the chains of $chains_file, [dict size $instances] scan flops in $netlist"
  }
  return [lsort -integer -index 0 $chains]
}

# LEVEL CHAINS
# Each entry is {label length in_bit out_bit} on the level's scan ports.
set netlist_text [read_file $netlist]
set level [module_name $netlist_text]
set chains {}
foreach chain [read_chains $chains_file $netlist $netlist_text] {
  lassign $chain index length scan_in_port in_bit scan_out_port out_bit
  lappend chains [list "$level chain $index" $length $in_bit $out_bit]
}
set next_bit [expr {[tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 2}]] + 1}]

# Partition chains follow the level's own on the scan ports, instance by instance in
# name order, and are run on the partitions' netlists.
set files {}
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
    foreach chain $own {
      lassign $chain index length
      lappend chains [list "$level chain $next_bit ($instance chain $index)" $length $next_bit $next_bit]
      incr next_bit
    }
  }
  lappend files $partition_netlist
}
lappend files $netlist

# CELL MODELS
# The kit has Verilog for its regular threshold cells only. The low and super-low
# threshold cells behave alike, so their models are renamed copies in the build folder.
set model_dir $platform_dir/verilog/stdcell
set models [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $models] == 0} {
  fail "no cell models in $model_dir"
}
set cell_files $models
foreach flavour {L SL} {
  foreach model $models {
    set copy $out/[string map [list _RVT_ _${flavour}VT_] [file tail $model]]
    write_file $copy [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] [read_file $model]]
    lappend cell_files $copy
  }
}

# LEVEL HOOKUP
set ports [module_ports $netlist_text]
set lengths [lmap chain $chains {lindex $chain 1}]
set text "localparam int CHAINS = [llength $chains];\n"
append text "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
append text "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];\n"
append text "localparam string NAME \[CHAINS\] = '{[join [lmap chain $chains {format {"%s"} [lindex $chain 0]}] {, }]};\n"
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
write_file $out/level.svh $text

# FILE LIST
set list [lmap file [concat $cell_files $files] {file normalize $file}]
lappend list "-y [file normalize $root/tb/macros]" "+libext+.sv" "+incdir+[file normalize $out]"
lappend list [file normalize $root/checks/scan_shift_tb.sv]
write_file $out/files.f "[join $list \n]\n"
puts "$level: [llength $chains] chains of [lsort -unique -integer $lengths] flops, files in $out"
