source $::env(FLOW_ROOT)/flow/kit.tcl
source $::env(FLOW_ROOT)/flow/meq_antenna.tcl
read_db $::env(IR_CASE_DATABASE)
set block [ord::get_db_block]

# Each supply net keeps only its smallest pin shape on the supply pin layer, the end
# stub of one strap at the partition's edge, so the whole grid is fed through one point.
foreach net {VDD VSS} {
  set shapes {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend shapes [list [expr {[$box getDX] * [$box getDY]}] $box]
        }
      }
    }
  }
  if {[llength $shapes] < 2} {
    error "$net has [llength $shapes] pin shapes on $supply_pin_layer, too few to cut"
  }
  set shapes [lsort -integer -index 0 $shapes]
  foreach shape [lrange $shapes 1 end] {
    odb::dbBox_destroy [lindex $shape 1]
  }
  puts "$net fed by 1 of [llength $shapes] pin shapes"
}

write_db $::env(IR_CASE_OUT)
