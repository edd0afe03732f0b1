source $::env(FLOW_ROOT)/flow/common.tcl
read_views
read_db $out/6_stitch.odb

# The chains are compared with the scan enable held low, where the scan outputs carry
# nothing that the RTL defines, so the copy for the proof has no scan outputs.
foreach bterm [bus_ports $scan_out_port] {
  odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells $tap_master $::env(FLOW_EQUIVALENCE_NETLIST)
