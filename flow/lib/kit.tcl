set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list {LVT RVT SLVT}
set macro_masters {fakeram_256x128 fakeram7_256x32}

# liberty of one corner
proc kit_libs {corner} {
  global lib_dir vt_list macro_masters
  set files {}
  foreach vt $vt_list {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc kit_lefs {} {
  global platform macro_masters
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach tag {L R SL} {
    lappend files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    lappend files $platform/lef/$macro.lef
  }
  return $files
}

# kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
