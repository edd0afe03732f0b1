lassign $argv netlist chains_file chain stage out

set file [open $chains_file]
set members {}
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) } $line -> current]} {
    continue
  }
  if {[info exists current] && $current == $chain && [regexp {^\s+(\S+)} $line -> flop]} {
    lappend members [string map {\\ {}} $flop]
  }
}
close $file
if {[llength $members] <= $stage} {
  puts stderr "chain $chain of $chains_file has no stage $stage"
  exit 1
}
set flop [lindex $members $stage]

# The flop's scan input is tied low, which parts the chain ahead of it from its input.
set file [open $netlist]
set text [read $file]
close $file
set start [string first " \\$flop " $text]
if {$start < 0} {
  set start [string first " $flop " $text]
}
if {$start < 0} {
  puts stderr "no instance $flop in $netlist"
  exit 1
}
set end [string first ";" $text $start]
if {![regexp -indices -start $start {\.SI\(([^)]*)\)} $text -> link] || [lindex $link 1] > $end} {
  puts stderr "instance $flop has no scan input in $netlist"
  exit 1
}
set text [string replace $text {*}$link "1'b0"]

set file [open $out w]
puts -nonewline $file $text
close $file
puts "cut chain $chain before stage $stage ($flop)"
