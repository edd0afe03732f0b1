# ASAP7 PLATFORM
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270

# THRESHOLD FLAVOURS
set vt_flavours {R L SL}
set vt_names {R RVT L LVT SL SLVT}

proc cell_lefs {} {
  global lef_dir vt_flavours
  set lefs {}
  foreach vt $vt_flavours {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}

# Corner is SS, FF or TT.
proc cell_libs {corner} {
  global lib_dir vt_flavours vt_names
  set libs {}
  foreach vt $vt_flavours {
    set tag [dict get $vt_names $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      set file $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${stamp}.lib.gz
      lappend libs $file
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc macro_lef {master} {
  global lef_dir
  return $lef_dir/$master.lef
}

# The memory views have a single corner.
proc macro_lib {master} {
  global lib_dir
  return $lib_dir/$master.lib
}

# CELLS KEPT OUT
# Every flop must have a scan twin with the same output, so only DFFHQN* remain for
# synthesis. Scan flops and clock gates come only from the scan swap and the RTL.
set dont_use_cells {
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
  SDF*
  ICG*
}
set layout_dont_use {
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
  SDFL*
}

# SCAN
set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
