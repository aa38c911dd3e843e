# Slice libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set slice_build build/dcc_slice
set slice_work build/flow_slice_work

# Read the physical views
proc read_slice_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $platform/lef/fakeram7_64x28.lef
}

# Read the slow corner, in which the slice is closed
proc read_slice_libs {} {
  global platform
  set lib_dir $platform/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $lib_dir/fakeram7_64x28.lib
}

# Set wire parasitics for estimates
proc set_slice_rc {} {
  global platform
  source $platform/setRC.tcl
}
