# DESIGN
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# RESISTANCE
# The RC script is in the kit's Liberty units, which any of its views sets.
read_liberty $::env(IR_LIBERTY)
source $::env(IR_LAYER_RC)

# POWER
set file [open $::env(IR_POWER)]
set powers [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name power
  dict set powers $name $power
}
close $file
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    incr found
  }
}
if {$found != [dict size $powers]} {
  error "[expr {[dict size $powers] - $found}] instances of $::env(IR_POWER) are not in the layout"
}

# SOLVE
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net $::env(IR_NET) -vsrc $::env(IR_VSRC) -voltage_file $::env(IR_VOLTAGE_FILE)
puts "SOLVED $::env(IR_NET)"
