source $::env(FLOW_ROOT)/flow/common.tcl

# LIBRARIES AND DATABASE
set corner $::env(CAPTURE_CORNER)
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
foreach lef [env_list FLOW_VIEW_LEFS] {
  read_lef $lef
}
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [macro_lib $master]
}
foreach lib [env_list FLOW_VIEW_LIBS] {
  read_liberty $lib
}
set_thread_count $::env(FLOW_THREADS)
read_db $::env(CAPTURE_DATABASE)
read_spef $::env(CAPTURE_SPEF)

# DELAYS
# The wires are the routed ones, and the cells take no derate and no uncertainty, so
# the file holds the plain delays of the corner.
set sdf $::env(CAPTURE_SDF)
file mkdir [file dirname $sdf]
write_sdf -divider / -digits 4 $sdf

# The partitions run on their own netlists and delays, so the arcs of their timing
# views are taken out. The simulator leaves a wire that ends on a pin of a partition
# unresolved, so each such wire is moved into a copy of the partition's delays for its
# instance and added to the wires that leave the partition's port inside.
proc delay_triples {text} {
  return [lmap {-> triple} [regexp -all -inline {\(([-0-9.:]*)\)} $text] {split $triple :}]
}

proc add_delays {inner outer} {
  set sums {}
  foreach triple [delay_triples $inner] {
    set added [lindex [delay_triples $outer] [llength $sums]]
    if {$added eq ""} {
      set added [lindex [delay_triples $outer] 0]
    }
    set values [lmap value $triple extra $added {
      expr {$value eq "" ? "" : [format %.4f [expr {$value + ($extra eq "" ? 0 : $extra)}]]}
    }]
    lappend sums "([join $values :])"
  }
  return [join $sums " "]
}

if {[info exists partition_master]} {
  set file [open $sdf]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set dropped 0
  set pin_wires {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$line eq " (CELL" && [string trim [lindex $lines $index+1]] eq "(CELLTYPE \"$partition_master\")"} {
      while {[lindex $lines $index] ne " )"} {
        incr index
      }
      incr dropped
      continue
    }
    if {[regexp {^\s*\(INTERCONNECT \S+ (\w+)/(\S+) (.*)\)$} $line -> instance pin values]
        && [dict exists $partition_instances $instance]} {
      dict set pin_wires $instance $pin $values
      continue
    }
    lappend kept $line
  }
  if {$dropped != [dict size $partition_instances]} {
    error "found $dropped cells of $partition_master in $sdf, not [dict size $partition_instances]"
  }
  set file [open $sdf w]
  puts -nonewline $file [join $kept \n]
  close $file

  # PARTITION INSTANCES
  # Only the first cell of the partition's file, the block itself, holds its port wires.
  set file [open $::env(CAPTURE_PARTITION_SDF)]
  set partition_text [read $file]
  close $file
  set block_end [string first "\n )\n" $partition_text]
  set head [split [string range $partition_text 0 $block_end-1] \n]
  set rest [string range $partition_text $block_end end]
  foreach instance [dict keys $partition_instances] {
    set wires [expr {[dict exists $pin_wires $instance] ? [dict get $pin_wires $instance] : {}}]
    set used {}
    set edited {}
    foreach line $head {
      if {[regexp {^(\s*\(INTERCONNECT )(\S+) (\S+) (.*)\)$} $line -> lead source load values]
          && [dict exists $wires $source]} {
        set line "$lead$source $load [add_delays $values [dict get $wires $source]])"
        dict set used $source 1
      }
      lappend edited $line
    }
    set instance_sdf [file dirname $sdf]/${partition_master}_${instance}_$corner.sdf
    set file [open $instance_sdf w]
    puts -nonewline $file [join $edited \n]
    puts -nonewline $file $rest
    close $file
    puts "wrote $instance_sdf with [dict size $used] of the [dict size $wires] wires into $instance"
  }
}
puts "wrote $sdf"
