source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl
load_closing_stage 11_finish
flow_hook eco_start

# EXTRACTED TIMING
# One read serves every scene. Read once for each corner, the parasitics reached only
# some of the mode and corner scenes, and hold read 25 ps worse than sign-off.
read_spef $out/11_finish.spef
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]
puts [format "ECO before: worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# PLACEMENT BEFORE THE REPAIR
# Fill comes out first, so that new buffers find room. A net is rerouted only when one
# of its cells is new, resized or moved.
remove_fillers
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# HOLD REPAIR
# The partition keeps more margin, since flat timing at the top reads hold inside it a few
# ps worse than the partition alone.
set eco_hold_margin [expr {$role eq "partition" ? 8 : 5}]
set eco_delay_cell BUFx2_ASAP7_75t_R           ;# a hold buffer cost 38 ps of setup at SS here
set eco_count 0
global_route -start_incremental
# The repair pads each endpoint within some 15 ps of hold for coupling and variation: at the
# top it took 1,854 buffers where every endpoint met the margin (runs/, record 11), and 2,548
# for eight short endpoints (record 13), each time taking the hold buffers past 8% of the cell
# area. So at the top it runs only where many endpoints are short of the margin, and a few
# short endpoints get delay cells of their own (below). In the partition it runs wherever an
# endpoint is short: there a delay cell of its own on each of three ring link endpoints took
# setup to -11.3 ps (record 13), and with the repair its hold buffers stayed near 2% of the
# cell area (record 08).
set eco_short_max [expr {$role eq "partition" ? 0 : 100}]
set short [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count [expr {$eco_short_max + 1}] \
  -endpoint_path_count 1]
set short_count [llength [lsort -unique [lmap path $short {get_full_name [$path pin]}]]]
puts "ECO $short_count endpoints short of the hold margin of $eco_hold_margin ps"
if {$short_count > $eco_short_max} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
  set eco_target 0
} else {
  set eco_target $eco_hold_margin
}

# Each endpoint still short of the target gets a delay cell right before its pin, as long as
# setup allows. After the repair the target is zero: it can leave a few endpoints short where
# the port buffer's net serves paths of other modes.
for {set round 1} {$round <= 4} {incr round} {
  set short [find_timing_paths -path_delay min -slack_max $eco_target -group_path_count 100 -endpoint_path_count 1]
  if {![llength $short]} {
    break
  }
  set pins [lsort -unique [lmap path $short {get_full_name [$path pin]}]]
  foreach pin $pins {
    set name hold_eco_${round}_[incr eco_count]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_delay_cell -buffer_name $name -net_name $name
    puts "ECO delay cell $name before $pin"
  }
}
# A delay cell can push a path that is short in one mode past its setup in another, so
# setup is repaired once more around it.
repair_timing -setup -setup_margin 0 -skip_buffer_removal
puts [format "ECO after: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
detailed_placement
check_placement -verbose

set touched {}
foreach inst [[block] getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $touched] nets to route again"
global_route -end_incremental

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $out/12_eco.drc.rpt -droute_end_iter 64 -verbose 1 {*}[tool_options detailed_route]

# FILL
filler_placement -prefix FILL_ $fill_cells
connect_supplies
check_placement -verbose
detailed_route -check_only -output_drc $out/12_eco.drc.rpt
set violations [detailed_route_violations $out/12_eco.drc.rpt]
puts "ROUTE $violations violations after the repair"

flow_hook eco_end
save_stage 12_eco
write_db $out/final.odb
write_def $out/final.def
if {$violations > 0 && ![accept_route_violations $violations]} {
  error "the repair left $violations routing violations, see $out/12_eco.drc.rpt"
}

extract_stage 12_eco
report_closing 12_eco $out/12_eco.spef
