source $::env(FLOW_ROOT)/flow/common.tcl
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
foreach lef [env_list FLOW_VIEW_LEFS] {
  read_lef $lef
}
read_def $out/$::env(FLOW_PICTURE_STAGE).def

# PICTURE
set pixels 1600
if {[info exists ::env(FLOW_PICTURE_PIXELS)]} {
  set pixels $::env(FLOW_PICTURE_PIXELS)
}
set file $out/$design.png
if {[info exists ::env(FLOW_PICTURE_FILE)]} {
  set file $::env(FLOW_PICTURE_FILE)
}
set die [[block] getDieArea]
set width [um [$die dx]]
save_image -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
  -resolution [expr {$width / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $file
