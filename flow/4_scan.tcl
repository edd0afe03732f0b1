source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 3_pdn
flow_hook scan_start

# FLOP SWAP
# Each flop is rebuilt as its scan twin under the same name, with the same data, clock
# and output nets. The scan input stays open until the chains are stitched.
set enable_net [[[block] findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create [block] $scan_enable_port]
  [[block] findBTerm $scan_enable_port] connect $enable_net
}
set db [ord::get_db]
set swapped 0
foreach inst [insts_of_masters DFF*] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+)(_ASAP7_75t_\w+)$} $master -> base suffix] || ![dict exists $scan_twin $base]} {
    error "flop [$inst getName] of $master has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twin $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect
puts "SCAN swapped $swapped flops"

flow_hook scan_end
save_stage 4_scan
report_stage 4_scan 0
