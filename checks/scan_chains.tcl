proc env_value {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : {}}]
}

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
  set chained {}
  foreach flop [concat {*}[dict values $members]] {
    dict incr chained $flop
  }
  set repeated {}
  dict for {flop count} $chained {
    if {$count > 1} {
      lappend repeated $flop
    }
  }
  if {[llength $repeated]} {
    fail "[llength $repeated] flops on more than one chain of $chains_file: [lrange $repeated 0 2]"
  }

  # Spare flops stand off the chains until a change stitches one in, so those left off are
  # counted apart.
  set unchained {}
  set spares 0
  foreach flop [dict keys $instances] {
    if {[dict exists $chained $flop]} {
      continue
    }
    if {[string match spare_* $flop]} {
      incr spares
    } else {
      lappend unchained $flop
    }
  }
  if {[llength $unchained]} {
    fail "[llength $unchained] scan flops of $netlist on no chain of $chains_file: [lrange $unchained 0 2]"
  }
  puts "NOTE  $spares spare flops of [file tail $netlist] off the chains, counted apart"
  return [lsort -integer -index 0 $chains]
}

# Chains of a hand-off definition, each as a dict of its fields and its cells from
# scan-in to scan-out.
proc read_definition {name} {
  set chains {}
  foreach line [split [read_file $name] \n] {
    if {[regexp {^chain (\d+) (.*)$} $line -> index fields]} {
      lappend chains [dict create index $index {*}$fields cells {}]
    } elseif {[llength $chains] && [regexp {^\s+(\S+)} $line -> cell]} {
      set chain [lindex $chains end]
      dict lappend chain cells $cell
      lset chains end $chain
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

# MEMORY MODELS
proc memory_masters {} {
  global root
  return [lmap model [glob -nocomplain $root/tb/macros/*.sv] {file rootname [file tail $model]}]
}

# Instances of the memory models in a netlist, by their names without escapes.
proc memory_instances {text masters} {
  set found {}
  foreach {-> master name} [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|\w+)\s+\(} $text] {
    if {$master in $masters} {
      lappend found [string trimleft $name \\]
    }
  }
  return $found
}

# A name of the netlist as one step of a hierarchical path, escaped where it needs it.
proc scope {name} {
  return [expr {[regexp {^\w+$} $name] ? $name : "\\$name "}]
}

# CELL MODELS
# The kit has Verilog for its regular threshold cells only. The low and super-low
# threshold cells behave alike, so their models are renamed copies in the build folder.
# Every cell of the netlists needs a model. Tap and fill cells, which a netlist written
# with them holds, take the kit's empty ones.
proc cell_models {out files} {
  global platform_dir root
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
  return $cell_files
}
