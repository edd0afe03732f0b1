source $::env(FLOW_ROOT)/flow/common.tcl
source $::env(FLOW_ROOT)/flow/closing.tcl

# The GDS is merged from the final DEF and the drawn cells by KLayout, with the layer map
# of the platform's technology file. A partition's GDS comes in through FLOW_VIEW_GDS.
set lefs [concat [list $tech_lef] [cell_lefs] [lmap master $macro_masters {macro_lef $master}] \
  [env_list FLOW_VIEW_LEFS]]
set gds [concat [cell_gds] [env_list FLOW_VIEW_GDS]]
file mkdir $out/views
exec klayout -zz -rd design=$design -rd def_file=$out/final.def -rd lyt=$klayout_tech \
  -rd lefs=$lefs -rd gds=$gds -rd allow_empty=$gds_allow_empty -rd out=$out/final.gds \
  -r $flow_root/flow/gds_merge.py >@ stdout 2>@ stderr
file copy -force $out/final.gds $out/views/$design.gds
