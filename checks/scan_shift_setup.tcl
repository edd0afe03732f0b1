set root $::env(FLOW_ROOT)
source $root/flow/kit.tcl
set netlist $::env(SCAN_NETLIST)
set out $::env(SCAN_OUT)
file mkdir $out

proc env_value {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : {}}]
}

# A level runs either from the flow's stitched chains, with each partition given as its
# netlist and chains, or from a hand-off chain definition, which already holds the
# partitions' chains, with the partitions given by their netlists alone.
set chains_file [env_value SCAN_CHAINS]
set definition_file [env_value SCAN_DEFINITION]
set partitions [env_value SCAN_PARTITIONS]
set partition_netlists [env_value SCAN_PARTITION_NETLISTS]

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

# Chains of a hand-off definition, each as a dict of its fields.
proc read_definition {name} {
  set chains {}
  foreach line [split [read_file $name] \n] {
    if {[regexp {^chain (\d+) (.*)$} $line -> index fields]} {
      lappend chains [dict create index $index {*}$fields]
    }
  }
  if {[llength $chains] == 0} {
    fail "no chain in $name"
  }
  return $chains
}

# Phase of a shift clock port, as the testbench drives it.
proc port_phase {port} {
  if {[regexp {^shift_clk(?:_ph(\d))?$} $port -> phase]} {
    return [expr {$phase eq "" ? 0 : $phase}]
  }
  return -1
}

proc port_bit {name} {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> port bit]} {
    fail "$name is not a bit of a scan port"
  }
  return [list $port $bit]
}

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

# Every cell of the netlists needs a model. Tap and fill cells, which a netlist written
# with them holds, take the kit's empty ones.
set defined {}
foreach file $cell_files {
  foreach {-> name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read_file $file]] {
    dict set defined $name 1
  }
}
foreach macro [glob -nocomplain $root/tb/macros/*.sv] {
  dict set defined [file rootname [file tail $macro]] 1
}
set used {}
foreach file $files {
  set text [read_file $file]
  dict set defined [module_name $text] 1
  foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\\?\S+\s+\(} $text] {
    if {$master ne "module"} {
      dict incr used $master
    }
  }
}
set physical [dict filter $used key TAPCELL* FILLER* DECAP*]
if {[dict size $physical]} {
  set empty [read_file $model_dir/empty.v]
  foreach flavour {R L SL} {
    set copy $out/empty_${flavour}VT.v
    write_file $copy [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $empty]
    lappend cell_files $copy
    foreach {-> name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read_file $copy]] {
      dict set defined $name 1
    }
  }
  puts "NOTE  [tcl::mathop::+ {*}[dict values $physical]] tap and fill cells in the netlists"
}
set missing [lmap master [dict keys $used] {expr {[dict exists $defined $master] ? [continue] : $master}}]
if {[llength $missing]} {
  fail "no simulation model for [llength $missing] cells: [lrange [lsort $missing] 0 9]"
}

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
write_file $out/level.svh $text

# FILE LIST
set list [lmap file [concat $cell_files $files] {file normalize $file}]
lappend list "-y [file normalize $root/tb/macros]" "+libext+.sv" "+incdir+[file normalize $out]"
lappend list [file normalize $root/checks/scan_shift_tb.sv]
write_file $out/files.f "[join $list \n]\n"
puts "$level: [llength $chains] chains of [lsort -unique -integer $lengths] flops, files in $out"
