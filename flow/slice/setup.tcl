# Slice libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set slice_build build/dcc_slice
if {[info exists ::env(SLICE_BUILD)]} {
  set slice_build $::env(SLICE_BUILD)
}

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

# Read one corner, the slow one unless named
# The slice is closed at SS. The platform holds a second, later SIMPLE view
# at FF, so each group is read by its release date.
proc read_slice_libs {{corner SS}} {
  global platform
  set lib_dir $platform/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $lib_dir/fakeram7_64x28.lib
}

# Set wire parasitics for estimates
proc set_slice_rc {} {
  global platform
  source $platform/setRC.tcl
}

# Read constraints
# The reader only warns about an object that matches nothing, so every warning
# while reading is turned into an error here.
proc read_slice_sdc {file} {
  utl::teeStringBegin
  set status [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$status} {
    error "sdc: $file: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $text]
  if {$warnings} {
    error "sdc: $file gave $warnings warnings, shown above"
  }
  puts "sdc: read $file"
}
