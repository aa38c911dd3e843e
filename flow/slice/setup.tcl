# Slice libraries

# Set the platform and the build folder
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

# Read the slow and fast corners together
# Repair then sees setup at SS and hold at FF in one session. Views are still
# written one corner a session.
proc read_slice_corners {{corners {SS FF}}} {
  global platform
  define_corners {*}$corners
  set lib_dir $platform/lib/NLDM
  foreach corner $corners {
    foreach flavour {RVT LVT SLVT} {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
  }
}

# Keep repair off the platform's barred cells
# The fractional-drive cells have poor pin access on ASAP7, and DFFHQx4 has no
# scan twin.
proc set_slice_dont_use {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7_75t_*}]
}

# Free the test controls
# Under case analysis the repair skips scan_en and test_mode, which fan out to
# every scan register and clock gate, and shift paths get no hold repair.
# They change only in scan shift, at a tenth of the functional clock, so the
# flow times their paths over ten cycles. Sign-off holds them by case
# analysis in func and times them at 100 MHz in shift.
proc free_test_controls {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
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

# Find the worst slack of one scene, in ps
# After cells are swapped on a timed design, the running worst slack can keep
# a stale figure (-614.8 ps where the worst path had +1.2), so each call
# searches for the worst path.
proc slice_worst_slack {scene delay} {
  set worst 1e30
  foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Report the worst setup and hold slack of each corner
proc report_corner_slacks {stage} {
  foreach scene [sta::scenes] {
    set setup [slice_worst_slack $scene max]
    set hold [slice_worst_slack $scene min]
    puts [format "%s: %s setup WNS %.1f ps, hold WNS %.1f ps" $stage $scene $setup $hold]
  }
}

# Extract parasitics and read them at every corner
# The kit has one set of extraction rules. Write the database first, since
# extraction drops the router's patches.
proc extract_slice_parasitics {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

# Count the markers in a router report
proc count_route_violations {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set stream [open $report r]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# List the endpoints that miss hold at one scene
proc hold_violations {scene} {
  utl::teeStringBegin
  report_checks -path_delay min -scene $scene -format end -group_path_count 1000
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mend the hold misses that repair leaves
# Hold repair can stop short on a few endpoints (RSZ-0064), such as a port
# that feeds registers on a late leaf directly, so a delay cell goes in front
# of each such pin, one a round, as long as its setup stays met. The placer
# must have run in the session before. The cells are named hold_STAGE_N, so
# the hold-buffer count takes them in.
proc mend_hold_misses {stage} {
  set mended 0
  for {set round 1} {$round <= 4} {incr round} {
    set pins [lsort -unique [concat [hold_violations SS] [hold_violations FF]]]
    if {![llength $pins]} break
    foreach pin_name $pins {
      set pin [get_pins $pin_name]
      set setup [get_property $pin slack_max]
      if {$setup >= 100} {
        set cell HB4xp67_ASAP7_75t_R
      } elseif {$setup >= 40} {
        set cell HB1xp67_ASAP7_75t_R
      } else {
        puts "hold mend: $pin_name keeps its miss, setup slack [format %.1f $setup] ps"
        continue
      }
      # Place the delay cell at the pin itself. At an SRAM's origin it drove
      # the wire to a write data pin 65 um away with 390 ps of slew, and setup
      # fell by 280 ps (slice run 15).
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $cell -net [get_full_name [$pin net]] -load_pins [list $pin_name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "hold_${stage}_$mended" -net_name "hold_${stage}_net_$mended"
      incr mended
    }
  }
  puts "hold mend: $mended delay cells put in front of hold misses"
  return $mended
}
