source $::env(FLOW_ROOT)/flow/common.tcl
read_db $out/final.odb

# EDGE OF EACH PORT
# A port lies on the edge that its shapes touch. Supply ports cover the block and are
# left out, since the grid and not a pin order places them.
set die [[block] getDieArea]
proc port_edge {box} {
  global die
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  return inside
}

set rows {}
set supplies {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName] has [llength $bpins] pins, where one shape is expected"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edge [port_edge $box]
  if {$edge eq "inside"} {
    error "[$bterm getName] touches no edge of the block"
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}

# ORDER ALONG EACH EDGE
# North and south run west to east, east and west run south to north.
set file [open $out/views/$design.pins.txt w]
puts $file "# Ports of $design in their order along each edge, from the routed database."
puts $file "# North and south run west to east, east and west south to north. Positions are"
puts $file "# the centre of each pin shape in um from the lower left corner of the block, whose"
puts $file [format "# outline is %.3f x %.3f um. Supply ports (%s) are not listed." \
  [um [$die dx]] [um [$die dy]] [join [lsort $supplies] {, }]]
if {$role eq "partition"} {
  puts $file "# A copy placed MY shows its east ports on the west and reverses the order along"
  puts $file "# north and south."
}
puts $file [format "%-6s %5s  %-20s %-9s %-5s %9s %9s" edge order port direction layer x y]
set total 0
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $file [format "%-6s %5d  %-20s %-9s %-5s %9.3f %9.3f" $edge [incr order] $name $direction $layer $x $y]
    incr total
  }
}
close $file
puts "wrote $out/views/$design.pins.txt with $total ports"
