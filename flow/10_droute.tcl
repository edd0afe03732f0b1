source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl
load_closing_stage 9_groute
flow_hook droute_start

# PIN ACCESS
# A level may keep layers out beside a macro's pins, in microns from the macro's west edge,
# so that the router reaches them only one way (see the level's settings).
proc keep_out_beside_pins {keepouts} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach {master layer_name from to} $keepouts {
    set layer [$tech findLayer $layer_name]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      if {[$inst getOrient] ne "R0"} {
        error "[$inst getName]: pin keepouts are given for the unmirrored macro only"
      }
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer \
        [expr {[$box xMin] + round($from * $units)}] [$box yMin] \
        [expr {[$box xMin] + round($to * $units)}] [$box yMax]
      incr count
    }
  }
  puts "PIN ACCESS $count keepouts beside macro pins"
}
if {[info exists macro_pin_keepouts]} {
  keep_out_beside_pins $macro_pin_keepouts
}

# A level may keep cut layers out of a block's whole outline, so that wires reach its pins
# in their own layer and no via of the level stands beside one of the block's own.
proc keep_cuts_out {keepouts} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  foreach {master layer_names} $keepouts {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set box [$inst getBBox]
      foreach layer_name $layer_names {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr count
      }
    }
  }
  puts "PIN ACCESS $count cut keepouts over blocks"
}
if {[info exists macro_cut_keepouts]} {
  keep_cuts_out $macro_cut_keepouts
}

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $out/10_droute.drc.rpt -droute_end_iter 64 -verbose 1 {*}[tool_options detailed_route]
set violations [detailed_route_violations $out/10_droute.drc.rpt]
puts "ROUTE $violations violations after detailed route"

flow_hook droute_end
save_stage 10_droute
if {$violations > 0 && ![accept_route_violations $violations]} {
  error "detailed route left $violations violations, see $out/10_droute.drc.rpt"
}

# The database is written first, since extraction drops the router's patches.
extract_stage 10_droute
report_closing 10_droute $out/10_droute.spef
