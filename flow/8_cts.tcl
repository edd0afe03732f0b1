source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl
read_corner_views
# The top is read from its DEF, so that the partitions take their routed abstract.
# A DEF carries no dont_touch, so the spare gates and tie nets get it again: without it the
# repair below gave 21 inputs of every group a tie cell of its own.
if {$role eq "top"} {
  read_def $out/7_dplace.def
  foreach inst [[block] getInsts] {
    if {[is_spare $inst] && ![is_register $inst]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[block] getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
} else {
  read_db $out/7_dplace.odb
}
read_constraints_file $::env(FLOW_SDC)
check_endpoints
set_clock_wires
flow_hook cts_start

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# PORT BUFFERS
# Every port that meets logic or a block's pin directly gets a buffer of its own: an input
# drives only the buffer, an output is driven only by one. Clock ports get their trees
# instead. At the top, the repairs took the reset's port buffer out again, and sign-off
# found 60 ports, most of them meeting partition pins, with no buffer (first sign-off runs
# of the top, runs/, record 10). In the partition a repair took out the buffer of
# antenna_index[1] (record 15). Both levels keep their port buffers from here on.
proc is_port_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

set clock_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set direction [expr {[$iterm isOutputSignal] ? "OUTPUT" : "INPUT"}]
    if {$direction eq [$bterm getIoType] && ![is_port_buffer $iterm]} {
      set bare 1
    }
  }
  if {$bare} {
    set name port_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $name -net_name $name
    puts "PORT [$bterm getName] buffered"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[is_port_buffer $iterm]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# STATIC TEST TREES
# Every mode holds scan_en and test_mode constant, so no repair from here on times their
# trees, and at the top one resized an inverter of scan_en to the smallest size on a 90 um
# wire (0.89 ns of slew at SS in the first sign-off run, against 0.32), and a repair buffer
# left test_mode at 0.84 ns into u_ant2 (record 15). The trees that placement built, under
# the flow's constraints where both are timed, stay as they are where the level asks for it,
# with every buffer and inverter of them at least of drive 4: placement left an INVxp33 on
# the 84 um run of test_mode to the east partitions.
proc keep_static_tree {port} {
  set nets [list [[[block] findBTerm $port] getNet]]
  set cells 0
  set upsized 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }

      # The port buffer and a clock mux's select inverter are held already, and the walk
      # goes on through them: it stopped at the port buffer before record 15.
      if {![$inst isDoNotTouch]} {
        if {[regexp {^(BUF|INV)x(p33|p67|1|2)_(.*)$} $master -> kind size library]} {
          set stronger [[ord::get_db] findMaster ${kind}x4_$library]
          if {$stronger ne "NULL"} {
            $inst swapMaster $stronger
            incr upsized
          }
        }
        $inst setDoNotTouch 1
        incr cells
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  puts "TEST the $port tree of $cells buffers and inverters is kept as placed, $upsized of them upsized"
}
if {[info exists static_test_trees]} {
  foreach port $static_test_trees {
    keep_static_tree $port
  }
}

# MEMORY CLOCKS OFF
# The tree builder would put the memories on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins come off the net while the tree is built and
# go back on the register tree of the same net afterwards. A memory whose clock has a
# gate of its own keeps it: the gate's clock input comes off instead, and the gate takes
# the place of the memory's leaf buffer afterwards.
set memory_clocks {}
set memory_gates {}
foreach inst [insts_of_masters $macro_masters] {
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set clock_input [$gate findITerm CLK]
      lappend memory_gates [list $iterm $gate [[$clock_input getNet] getName]]
      $clock_input disconnect
      continue
    }
    lappend memory_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]
report_cts -out_file $out/8_cts.tree.rpt

estimate_parasitics -placement

# MEMORY CLOCKS ON
# Each memory joins the leaf net whose buffer stands nearest its clock pin, among the
# leaves of the net that it came off, so it is clocked with the registers around it. The
# memory's clock pin loads that leaf heavily, so its buffer takes the strongest size of
# the tree to keep the registers' edges sharp.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Only a register's clock pin makes a leaf: a repair buffer of the same master can drive
# data pins.
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# The net above the tree's buffers that feeds a net
proc leaf_tree_root {net} {
  global clock_buffers clock_root_buffer
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaf_drivers {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $clock_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [is_leaf_net $net]} {
    lappend leaf_drivers [list $inst $net [[leaf_tree_root $net] getName]]
  }
}

# Leaf buffer nearest a pin, among those under the named net: {buffer net distance}
proc nearest_leaf {iterm root} {
  global leaf_drivers
  lassign [centre [$iterm getBBox]] x y
  set best {}
  foreach leaf $leaf_drivers {
    lassign $leaf inst net leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [centre [$inst getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $inst $net $distance]
    }
  }
  if {$best eq ""} {
    error "no leaf of $root for [[$iterm getInst] getName]"
  }
  return $best
}

foreach pair $memory_clocks {
  lassign $pair iterm root
  lassign [centre [$iterm getBBox]] x y
  lassign [nearest_leaf $iterm $root] best_driver best best_distance
  if {[info exists memory_clock_leaf] && $memory_clock_leaf eq "own"} {
    # The memory takes a leaf buffer of its own beside its pins, fed where the nearest
    # leaf buffer is fed, so that the registers' leaf keeps its load.
    set memory [$iterm getInst]
    set name clkbuf_memory_[regsub -all {[^A-Za-z0-9_]} [$memory getName] _]
    set buffer [[block] findInst $name]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $clock_buffers end]] $name]
      set net [odb::dbNet_create [block] "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$best_driver findITerm A] getNet]
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] - round(2 * [dbu])}] $y
      $buffer setPlacementStatus PLACED
    }
    $iterm connect [[$buffer findITerm Y] getNet]
    puts "CLOCK [$memory getName]/[[$iterm getMTerm] getName] on its own leaf buffer $name, fed beside [$best_driver getName]"
    continue
  }
  $iterm connect $best
  $best_driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
  puts "CLOCK [[$iterm getInst] getName] on [$best getName], [format %.1f [um $best_distance]] um from its buffer"
}

# GATED MEMORY CLOCKS
# Each memory's gate is fed where the nearest leaf buffer of its own net is fed, and
# stands beside the memory's pin, so that the memory is clocked near the registers' leaf
# arrival. The gate drives the pin's load at the tree's leaf drive.
foreach triple $memory_gates {
  lassign $triple iterm gate root
  lassign [centre [$iterm getBBox]] x y
  set best_driver [lindex [nearest_leaf $iterm $root] 0]
  $gate swapMaster [[ord::get_db] findMaster $memory_gate_master]
  [$gate findITerm CLK] connect [[$best_driver findITerm A] getNet]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] - round(2 * [dbu])}] $y
  $gate setPlacementStatus PLACED
  puts "CLOCK [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its gate [$gate getName], fed beside [$best_driver getName] under $root"
}

# SCAN ORDER BY LEAF
# Links between flops on different leaves of the tree see the skew between the leaves and
# the derates of their own branches, which in shift at FF asks for hold padding on most of
# them. Where the level asks for it, each chain keeps its flops and its two ends, and its
# inner flops are regrouped so that those of one leaf follow each other, the leaves in the
# order of their flops' mean place along the stitched chain.
proc read_chains {file} {
  set chains {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) length (\d+) in (\S+) out (\S+)} $line -> index length input output]} {
      lappend chains [list $index $input $output {}]
    } elseif {[string trim $line] ne ""} {
      set chain [lindex $chains end]
      lset chain 3 [concat [lindex $chain 3] [list [string trim $line]]]
      lset chains end $chain
    }
  }
  close $handle
  return $chains
}

# A cell that drove only a removed link goes too, back to the first cell with other loads.
proc sweep_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [[$inst getMaster] isBlock]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$input ne "NULL"} {
    sweep_unloaded $input
  }
}

set chains [read_chains $out/6_stitch.chains]
set file [open $out/8_cts.chains w]
foreach chain $chains {
  lassign $chain index input output names
  if {[info exists scan_order_by_leaf] && $scan_order_by_leaf && [llength $names] > 2} {
    set inner [lrange $names 1 end-1]
    set leaves [dict create]
    set position 0
    foreach name $inner {
      set leaf [[[[block] findInst $name] findITerm CLK] getNet]
      dict lappend leaves [$leaf getName] [list $position $name]
      incr position
    }
    set groups {}
    dict for {leaf members} $leaves {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
      lappend groups [list $mean [lmap member $members {lindex $member 1}]]
    }
    set order [list [lindex $names 0]]
    foreach group [lsort -real -index 0 $groups] {
      lappend order {*}[lindex $group 1]
    }
    lappend order [lindex $names end]

    # Every flop but the first takes its scan input from its new predecessor's output. The
    # old links come off first, so that no output net goes before it is used again.
    set old_nets {}
    for {set position 1} {$position < [llength $order]} {incr position} {
      set scan_input [[[block] findInst [lindex $order $position]] findITerm SI]
      lappend old_nets [[$scan_input getNet] getName]
      $scan_input disconnect
    }
    for {set position 1} {$position < [llength $order]} {incr position} {
      set previous [[block] findInst [lindex $order [expr {$position - 1}]]]
      set link [$previous findITerm QN]
      if {[$link getNet] eq "NULL"} {
        $link connect [odb::dbNet_create [block] "[$previous getName]_scan_q"]
      }
      [[[block] findInst [lindex $order $position]] findITerm SI] connect [$link getNet]
    }
    foreach name [lsort -unique $old_nets] {
      set net [[block] findNet $name]
      if {$net ne "NULL"} {
        sweep_unloaded $net
      }
    }
    puts "SCAN chain $index regrouped over [dict size $leaves] leaves"
    set names $order
  }
  puts $file "chain $index length [llength $names] in $input out $output"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file

# RING TREE
# In shift and capture one clock reaches both domains of the top through their own muxes,
# and the ring domain's tree comes out far shorter. It is delayed at its root to the core
# domain's mean, so that scan links between the domains need no hold padding.
if {$role eq "top"} {
  set ring_pins [register_clock_pins ring_clk]
  set core_pins [lmap pin [register_clock_pins core_clk] {expr {$pin in $ring_pins ? [continue] : $pin}}]
  estimate_parasitics -placement
  balance_tree [lindex $shift_phases 0] slow $ring_pins $core_pins $clock_delay_buffer placement
}

# SHIFT PHASES
# The five phases of the top share one insertion target at their flops, which the
# partitions reach through their own trees.
if {[llength $shift_phases]} {
  align_phases $shift_phases $clock_delay_buffer
}

# REPAIR
read_mode_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose

flow_hook cts_end
save_stage 8_cts
report_closing 8_cts placement
