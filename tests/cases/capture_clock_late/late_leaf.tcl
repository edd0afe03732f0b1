lassign $argv netlist definition chain stage sdf delay out

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

set members {}
foreach line [split [read_file $definition] \n] {
  if {[regexp {^chain (\d+) } $line -> current]} {
    continue
  }
  if {[info exists current] && $current == $chain && [regexp {^\s+(\S+)} $line -> flop]} {
    lappend members $flop
  }
}
if {[llength $members] <= $stage} {
  puts stderr "chain $chain of $definition has no stage $stage"
  exit 1
}
set flop [lindex $members $stage]

# CLOCK DRIVER
# The buffer that drives the flop's clock net, found in the netlist.
set text [read_file $netlist]
set start [string first " \\$flop " $text]
if {$start < 0} {
  set start [string first " $flop " $text]
}
if {$start < 0 || ![regexp -start $start {\.CLK\(([^)]*)\)} $text -> net]} {
  puts stderr "no clock pin of $flop in $netlist"
  exit 1
}
set net [string trim $net]
if {![regexp -line "^\\s*\\w+\\s+(\\w+)\\s+\\((?:\[^;\]*\\n)*?\[^;\]*\\.Y\\($net\\)" $text -> driver]} {
  puts stderr "no buffer with a plain name drives $net in $netlist"
  exit 1
}

# The driver's delay becomes late enough for every flop on the net to take its data
# after its neighbours have moved on, in shift and in capture alike.
set timing [read_file $sdf]
set cell [string first "(INSTANCE $driver)" $timing]
if {$cell < 0 || ![regexp -indices -start $cell {\(IOPATH A Y [^\n]*\)} $timing arc]} {
  puts stderr "no delay of $driver in $sdf"
  exit 1
}
set timing [string replace $timing {*}$arc "(IOPATH A Y (${delay}::$delay) (${delay}::$delay))"]
set file [open $out w]
puts -nonewline $file $timing
close $file
puts "$driver, the clock driver of $flop (chain $chain stage $stage), delayed to $delay ps"
