# Register copies would break the pairing of registers in the equivalence check of the
# stitched netlist, and reset gates stay for the same proof.
set_opt_config -copy_registers off -keep_reset_gates 1

# The partition's timing view states the slew of each output, so repairs keep it.
if {$::role eq "partition"} {
  set_opt_config -limit_ports 1
}
