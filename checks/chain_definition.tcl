set root $::env(FLOW_ROOT)
set level $::env(CHAIN_LEVEL)
set netlist $::env(CHAIN_NETLIST)
set stitched $::env(CHAIN_STITCHED)
set definition_file $::env(CHAIN_OUT)
set partition_definition [expr {[info exists ::env(CHAIN_PARTITION)] ? $::env(CHAIN_PARTITION) : {}}]
source $root/flow/kit.tcl
source $root/flow/$level.tcl

# A failed run leaves no definition behind, so no stale one is handed off.
proc fail {message} {
  global definition_file
  file delete $definition_file
  puts "FAIL  $message"
  puts "0 passed, 1 failed"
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

proc plain {name} {
  return [string trim [string map {\\ {}} $name]]
}

# CELL PINS
# Output pins of every kit cell, from the kit's own models. The low and super-low
# threshold cells have the pins of their regular twin.
set model_dir $platform_dir/verilog/stdcell
set cell_outputs {}
foreach model [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v] {
  foreach line [split [read_file $model] \n] {
    if {[regexp {^\s*(?:module|primitive)\s+(\w+)} $line -> name]} {
      dict set cell_outputs $name {}
    } elseif {[regexp {^\s*output\s+([^;]+);} $line -> list]} {
      dict lappend cell_outputs $name {*}[lmap pin [split $list ,] {string trim $pin}]
    }
  }
}
if {[dict size $cell_outputs] == 0} {
  fail "no cell models in $model_dir"
}

proc outputs_of {master} {
  global cell_outputs module_outputs
  regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin
  if {[dict exists $cell_outputs $twin]} {
    return [dict get $cell_outputs $twin]
  }
  if {[dict exists $module_outputs $master]} {
    return [dict get $module_outputs $master]
  }
  return {}
}

# NETLIST
# Bus pins are kept bit by bit, so a pin key is PIN or PIN[BIT].
proc declared_bits {range name} {
  if {$range eq ""} {
    return [list $name]
  }
  regexp {(\d+):(\d+)} $range -> msb lsb
  set bits {}
  for {set bit [expr {max($msb, $lsb)}]} {$bit >= min($msb, $lsb)} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc expression_bits {expression} {
  set expression [string trim $expression]
  if {[regexp {^\{(.*)\}$} $expression -> inner]} {
    set parts [split $inner ,]
  } else {
    set parts [list $expression]
  }
  set bits {}
  foreach part $parts {
    set part [plain $part]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $part -> name msb lsb]} {
      lappend bits {*}[declared_bits "\[$msb:$lsb\]" $name]
    } else {
      lappend bits $part
    }
  }
  return $bits
}

proc read_netlist {name} {
  set text [read_file $name]
  if {![regexp {module\s+(\w+)} $text -> module]} {
    fail "no module in $name"
  }
  set inputs {}
  set outputs {}
  set instances {}
  set aliases {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[\d+:\d+\]\s*)?(\S+)$} $statement -> direction range port]} {
      foreach bit [declared_bits $range [plain $port]] {
        lappend ${direction}s $bit
      }
    } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      foreach left [expression_bits $target] right [expression_bits $source] {
        dict set aliases $left $right
      }
    } elseif {[regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master instance connections]
              && $master ni {module wire input output inout}} {
      set pins {}
      foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
        set bits [expression_bits $expression]
        if {[llength $bits] == 1} {
          dict set pins $pin [lindex $bits 0]
        } else {
          set bit [llength $bits]
          foreach net $bits {
            dict set pins "$pin\[[incr bit -1]\]" $net
          }
        }
      }
      dict set instances [plain $instance] [list $master $pins]
    }
  }
  return [dict create module $module inputs $inputs outputs $outputs instances $instances aliases $aliases]
}

# Net drivers, as {instance pin}
proc index_drivers {design} {
  set drivers {}
  dict for {instance entry} [dict get $design instances] {
    lassign $entry master pins
    set outputs [outputs_of $master]
    dict for {pin net} $pins {
      regexp {^(\w+)} $pin -> base
      if {$base in $outputs} {
        dict set drivers $net [list $instance $pin]
      }
    }
  }
  return $drivers
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)\w*_ASAP7_75t_} $master]
}

# The kit's CKINVDC cells are inverters too, and the repairs use them on data nets.
proc is_inverter {master} {
  return [regexp {^(INV|CKINVDC)\w*_ASAP7_75t_} $master]
}

proc is_scan_flop {master} {
  return [string match SDF*_ASAP7_75t_* $master]
}

proc is_sequential {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)\w*_ASAP7_75t_} $master]
}

proc is_kit_cell {master} {
  global cell_outputs
  return [dict exists $cell_outputs [regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R}]]
}

# Follows a net back through buffers and inverters to what drives it. The result is
# {kind name inverters buffers masters}, kind being port, cell, constant or none.
proc trace_back {design drivers net} {
  set inverters 0
  set buffers 0
  set masters {}
  set aliases [dict get $design aliases]
  set instances [dict get $design instances]
  for {set step 0} {$step < 1000} {incr step} {
    if {[regexp {^\d+'[bh]} $net]} {
      return [list constant $net $inverters $buffers $masters]
    }
    if {[dict exists $aliases $net]} {
      set net [dict get $aliases $net]
      continue
    }
    if {![dict exists $drivers $net]} {
      set kind [expr {$net in [dict get $design inputs] ? "port" : "none"}]
      return [list $kind $net $inverters $buffers $masters]
    }
    lassign [dict get $drivers $net] instance pin
    lassign [dict get $instances $instance] master pins
    if {[is_buffer $master] || [is_inverter $master]} {
      lappend masters $master
      if {[is_inverter $master]} {
        incr inverters
      } else {
        incr buffers
      }
      set net [dict get $pins A]
      continue
    }
    return [list cell "$instance/$pin" $inverters $buffers $masters]
  }
  fail "no end to the path back from $net"
}

# Shift clock ports in the clock cone of a net: through any logic, but only through the
# clock input of a clock gate, and never through a register.
proc shift_ports {design drivers net} {
  global cone
  if {[dict exists $cone $net]} {
    return [dict get $cone $net]
  }
  dict set cone $net {}
  set found {}
  if {[dict exists [dict get $design aliases] $net]} {
    set found [shift_ports $design $drivers [dict get $design aliases $net]]
  } elseif {[dict exists $drivers $net]} {
    lassign [dict get $drivers $net] instance
    lassign [dict get $design instances $instance] master pins
    if {[string match ICG* $master]} {
      set found [shift_ports $design $drivers [dict get $pins CLK]]
    } elseif {![is_sequential $master] && [is_kit_cell $master]} {
      set outputs [outputs_of $master]
      dict for {pin source} $pins {
        if {$pin ni $outputs} {
          lappend found {*}[shift_ports $design $drivers $source]
        }
      }
    }
  } elseif {[string match shift_clk* $net] && $net in [dict get $design inputs]} {
    set found [list $net]
  }
  set found [lsort -unique $found]
  dict set cone $net $found
  return $found
}

# STITCHED CHAINS
# Each entry is {index length in out cells}, with the cells in shift order.
proc read_stitched {name} {
  set chains {}
  foreach line [split [read_file $name] \n] {
    if {[regexp {^chain (\d+) length (\d+) in (\S+) out (\S+)} $line -> index length in out]} {
      lappend chains [list $index $length [plain $in] [plain $out] {}]
    } elseif {[llength $chains] && [regexp {^\s+(\S+)} $line -> cell]} {
      set chain [lindex $chains end]
      lset chain 4 [concat [lindex $chain 4] [list [plain $cell]]]
      lset chains end $chain
    }
  }
  if {[llength $chains] == 0} {
    fail "no chain in $name"
  }
  foreach chain $chains {
    lassign $chain index length in out cells
    if {[llength $cells] != $length} {
      fail "chain $index of $name has length $length and lists [llength $cells] cells"
    }
  }
  return $chains
}

# Chains of a partition's definition, as dicts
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

# LEVEL NETLIST
set module_outputs {}
if {$partition_definition ne ""} {
  set text [read_file $::env(CHAIN_PARTITION_NETLIST)]
  regexp {module\s+(\w+)} $text -> master
  dict set module_outputs $master [lmap {-> port} \
    [regexp -all -inline -line {^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;} $text] {set port}]
}
set design [read_netlist $netlist]
if {[dict get $design module] ne $level} {
  fail "$netlist holds [dict get $design module], not $level"
}
set drivers [index_drivers $design]
set instances [dict get $design instances]
set cone {}

set scan_flops {}
set other_flops {}
set physical_only 0
set notes {}
dict for {instance entry} $instances {
  set master [lindex $entry 0]
  if {[is_scan_flop $master]} {
    dict set scan_flops $instance $master
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match spare_* $instance]} {
    lappend other_flops $instance
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical_only
  }
}
if {$physical_only} {
  lappend notes "[file tail $netlist] holds $physical_only tap and fill cells"
}

# OWN CHAINS
# Every link must run from the QN of one cell to the SI of the next, through nothing
# but buffers and inverters. Each flop inverts, and so does each inverter on a link.
set records {}
set failures {}
set chained {}
set added_cells {}
set buffered_links 0
set link_count 0

proc check_link {sink traced expected} {
  upvar problems problems inverters inverters buffers buffers
  global added_cells buffered_links link_count
  lassign $traced kind source link_inverters link_buffers masters
  if {$expected ne "" && "$kind $source" ne $expected} {
    lappend problems "$sink is driven from $kind $source, not from $expected"
  }
  incr inverters $link_inverters
  incr buffers $link_buffers
  incr link_count
  if {[llength $masters]} {
    incr buffered_links
  }
  foreach master $masters {
    regexp {^([A-Z]+)} $master -> family
    dict incr added_cells $family
  }
}

foreach chain [read_stitched $stitched] {
  lassign $chain index length in out cells
  set problems {}
  set inverters $length
  set buffers 0
  set clocks {}
  set previous "port $in"
  foreach cell $cells {
    if {![dict exists $scan_flops $cell]} {
      lappend problems "$cell is not a scan flop of [file tail $netlist]"
      set previous {}
      continue
    }
    if {[dict exists $chained $cell]} {
      lappend problems "$cell is also on chain [dict get $chained $cell]"
    }
    dict set chained $cell $index
    set pins [lindex [dict get $instances $cell] 1]
    check_link $cell/SI [trace_back $design $drivers [dict get $pins SI]] $previous

    lassign [trace_back $design $drivers [dict get $pins SE]] kind source enable_inverters
    if {$kind ne "port" || $source ne $scan_enable_port || $enable_inverters % 2} {
      lappend problems "$cell/SE comes from $kind $source, not from $scan_enable_port"
    }
    dict lappend clocks [join [shift_ports $design $drivers [dict get $pins CLK]] +] $cell
    set previous "cell $cell/QN"
  }
  check_link "port $out" [trace_back $design $drivers $out] $previous
  if {[string match $synchronizer_first_stage [lindex $cells end]]} {
    lappend problems "it ends on [lindex $cells end], the first stage of a synchronizer"
  }

  set clock [lindex [dict keys $clocks] 0]
  if {[dict size $clocks] != 1 || $clock eq "" || [string first + $clock] >= 0} {
    set counts [lmap {ports members} $clocks {
      format "%s: %d cells" [expr {$ports eq "" ? "none" : $ports}] [llength $members]
    }]
    lappend problems "its cells do not share one shift clock port ([join $counts {, }])"
  }
  set polarity [expr {$inverters % 2 ? "inverted" : "same"}]
  set label "chain $index"
  if {[llength $problems]} {
    lappend failures $label $problems
    continue
  }
  set fields [list length $length in $in out $out clock $clock]
  if {[llength $shift_phases]} {
    lappend fields phase [lsearch -exact $shift_phases $clock]
  }
  lappend fields enable $scan_enable_port polarity $polarity
  lappend records [list $index $fields $cells]
  puts [format "PASS  %s: %d cells from %s to %s on %s, %d buffers and %d inverters on its links, scan-out %s" \
    $label $length $in $out $clock $buffers [expr {$inverters - $length}] $polarity]
}

# Spare flops stand off the chains until a change stitches one in, so those left off are
# counted apart.
set unchained {}
set spares_apart 0
set spares_chained 0
foreach cell [dict keys $scan_flops] {
  if {[string match spare_* $cell] && [dict exists $chained $cell]} {
    incr spares_chained
  } elseif {[string match spare_* $cell]} {
    incr spares_apart
  } elseif {![dict exists $chained $cell]} {
    lappend unchained $cell
  }
}
lappend notes "$spares_apart spare flops of [file tail $netlist] off the chains, counted apart, and $spares_chained on a chain"
if {[llength $unchained]} {
  lappend failures "scan flops" [list "[llength $unchained] scan flops on no chain: [lrange $unchained 0 2]"]
}
if {[llength $other_flops]} {
  lappend failures "flops" [list "[llength $other_flops] flops or latches without scan: [lrange $other_flops 0 2]"]
}

# PARTITION CHAINS
# Each partition chain is traced from the top's scan input through the partition's
# scan port and back out to the top's scan output, and shifts on the phase that the
# partition's shift clock port takes.
if {$partition_definition ne ""} {
  set partition_chains [read_definition $partition_definition]
  set own_count $scan_chains
  set exits {}
  foreach bit [dict get $design outputs] {
    if {[string match "$scan_out_port\\\[*" $bit]} {
      lassign [trace_back $design $drivers $bit] kind source link_inverters
      dict set exits $source [list $bit $link_inverters]
    }
  }
  set position 0
  foreach {instance orientation} $partition_instances {
    if {![dict exists $instances $instance] || [lindex [dict get $instances $instance] 0] ne $partition_master} {
      lappend failures $instance [list "no instance $instance of $partition_master in [file tail $netlist]"]
      incr position
      continue
    }
    set pins [lindex [dict get $instances $instance] 1]
    foreach chain $partition_chains {
      set problems {}
      set inner_in [dict get $chain in]
      set inner_out [dict get $chain out]
      set inner_clock [dict get $chain clock]
      set index [dict get $chain index]
      set inverters [expr {[dict get $chain polarity] eq "inverted"}]
      set expected_bit [expr {$own_count + $position * [llength $partition_chains] + $index}]

      set in {}
      if {![dict exists $pins $inner_in]} {
        lappend problems "$instance/$inner_in is not connected"
      } else {
        lassign [trace_back $design $drivers [dict get $pins $inner_in]] kind in link_inverters
        incr inverters $link_inverters
        if {$kind ne "port" || ![string match "$scan_in_port\\\[*" $in]} {
          lappend problems "$instance/$inner_in is driven from $kind $in, not from a $scan_in_port port"
        }
      }
      set out {}
      if {![dict exists $exits "$instance/$inner_out"]} {
        lappend problems "no $scan_out_port port is driven from $instance/$inner_out"
      } else {
        lassign [dict get $exits "$instance/$inner_out"] out link_inverters
        incr inverters $link_inverters
      }
      if {[llength $problems] == 0} {
        regexp {\[(\d+)\]$} $in -> in_bit
        regexp {\[(\d+)\]$} $out -> out_bit
        if {$in_bit != $out_bit} {
          lappend problems "it enters at $in and leaves at $out"
        } elseif {$in_bit != $expected_bit} {
          lappend problems "it is on bit $in_bit of the scan ports, the interface specification puts it on bit $expected_bit"
        }
      }

      set clock [shift_ports $design $drivers [dict get $pins $inner_clock]]
      set phase [lsearch -exact $shift_phases $clock]
      if {[llength $clock] != 1 || $phase < 0} {
        lappend problems "$instance/$inner_clock takes the shift clock ports {$clock}"
      } elseif {$phase != $position + 1} {
        lappend problems "$instance shifts on $clock, the interface specification gives it phase [expr {$position + 1}]"
      }
      lassign [trace_back $design $drivers [dict get $pins $scan_enable_port]] kind enable enable_inverters
      if {$kind ne "port" || $enable ne $scan_enable_port || $enable_inverters % 2} {
        lappend problems "$instance/$scan_enable_port comes from $kind $enable, not from $scan_enable_port"
      }

      set label "chain $expected_bit ($instance chain $index)"
      if {[llength $problems]} {
        lappend failures $label $problems
        continue
      }
      set polarity [expr {$inverters % 2 ? "inverted" : "same"}]
      set fields [list length [dict get $chain length] in $in out $out clock $clock phase $phase \
        enable $scan_enable_port polarity $polarity partition $instance partition_chain $index \
        partition_in $inner_in partition_out $inner_out partition_clock $inner_clock]
      set cells [lmap cell [dict get $chain cells] {string cat $instance / $cell}]
      lappend records [list $in_bit $fields $cells]
      puts [format "PASS  %s: %d cells from %s to %s on %s, scan-out %s" \
        $label [dict get $chain length] $in $out $clock $polarity]
    }
    incr position
  }
}

# VERDICT
foreach {label problems} $failures {
  puts "FAIL  $label: [lindex $problems 0]"
  foreach problem [lrange $problems 1 4] {
    puts "      $problem"
  }
  if {[llength $problems] > 5} {
    puts "      and [expr {[llength $problems] - 5}] more"
  }
}
set lengths [lmap record $records {dict get [lindex $record 1] length}]
if {[llength $lengths]} {
  lappend notes "[llength $records] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] cells"
  set added [lmap {family count} [lsort -stride 2 -index 1 -integer -decreasing $added_cells] {string cat "$count $family*"}]
  set links "[dict size $chained] scan flops of [file tail $netlist] on its own chains, with $link_count links"
  if {[llength $added]} {
    append links ", $buffered_links of them through [tcl::mathop::+ {*}[dict values $added_cells]] buffers and inverters ([join $added {, }])"
  } else {
    append links ", none of them through a buffer or inverter"
  }
  lappend notes $links
}
foreach note $notes {
  puts "NOTE  $note"
}
puts "[llength $records] passed, [expr {[llength $failures] / 2}] failed"
if {[llength $failures]} {
  file delete $definition_file
  exit 1
}

# DEFINITION FILE
set records [lsort -integer -index 0 $records]
set text "# Scan chains of $level, generated by checks/chain_definition.tcl from the stitched chains\n"
append text "# of the flow ([file tail $stitched]) and checked link by link against the routed netlist\n"
append text "# [file tail $netlist]. Do not edit.\n#\n"
append text "# Shift with $scan_enable_port and test_mode high. Each chain line gives the scan-in and\n"
append text "# scan-out ports, the shift clock port and its phase, the scan enable, the length and the\n"
append text "# polarity at scan-out. The chain's cells follow, one a line, from scan-in to scan-out.\n"
append text "# The hierarchy separator is \"/\".\n#\n"
append text "# Every cell is an SDFH scan flop, whose only output is QN, so every stage inverts. A bit\n"
append text "# shifted in at scan-in appears at scan-out after as many shift clocks as the chain has\n"
append text "# cells. It is inverted where the polarity is \"inverted\", that is where the cells and any\n"
append text "# inverters that the layout put on the links invert an odd number of times, and unchanged\n"
append text "# where it is \"same\".\n"
if {$role eq "partition"} {
  append text "#\n# The partition shifts on the phase that its instance in the top gives its shift_clk\n"
  append text "# (phase k + 1 on u_antk).\n"
} else {
  append text "#\n# Chains $own_count to [expr {[llength $records] - 1}] belong to the partitions. Their lines also give the\n"
  append text "# partition instance with its own chain number, scan ports and shift clock port, and\n"
  append text "# their cells are named as in the partition's routed netlist, under the instance.\n"
}
foreach record $records {
  lassign $record index fields cells
  append text "chain $index [join $fields { }]\n"
  foreach cell $cells {
    append text "  $cell\n"
  }
}
file mkdir [file dirname $definition_file]
set file [open $definition_file w]
puts -nonewline $file $text
close $file
puts "wrote $definition_file"
