set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set memory_masters {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64}

# Cell views per corner and flavour. The memories have one typical view only.
proc cell_libs {corner flavours} {
  global lib_dir
  set libs {}
  foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc memory_libs {} {
  global lib_dir memory_masters
  set libs {}
  foreach master $memory_masters {
    lappend libs $lib_dir/$master.lib
  }
  return $libs
}

proc memory_lefs {} {
  global platform_dir memory_masters
  set lefs {}
  foreach master $memory_masters {
    lappend lefs $platform_dir/lef/$master.lef
  }
  return $lefs
}

# CELL USE
# DFFHQx4 has no scan twin, and the xp/x1p cells crowd pin access.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* *DC_ASAP7* *_ASAP7_75t_R}
set primary_vt LVT
set primary_tag L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
