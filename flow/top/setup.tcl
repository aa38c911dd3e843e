# Top-level libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/dcc"}]
set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : "build/dcc_slice/dcc_slice.lef"}]
set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : "build/dcc_slice/dcc_slice_SS.lib"}]
set ledger_srams {fakeram7_256x256 fakeram_256x128}
source flow/common/gate_liberty.tcl

# Read the physical views
proc read_top_lefs {} {
  global platform slice_lef ledger_srams
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach sram $ledger_srams {
    read_lef $platform/lef/$sram.lef
  }
  read_lef $slice_lef
}

# Read one corner's libraries with the slice's view of that corner
# The kit's Liberty files give timing groups on output ports, which OpenSTA
# reports thousands of times, so that warning is silenced. With a second
# argument the files go to that STA corner of a multi-corner session.
proc read_top_libs {{corner SS} {sta_corner {}}} {
  global platform slice_lib ledger_srams top_build
  suppress_message STA 1212
  set lib_dir $platform/lib/NLDM
  set option [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
  foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$option $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
    }
    read_liberty {*}$option [gate_free_seq_lib $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib $top_build/liberty]
  }
  foreach sram $ledger_srams {
    read_liberty {*}$option $lib_dir/$sram.lib
  }
  read_liberty {*}$option [string map [list _SS.lib _$corner.lib] $slice_lib]
}

# Keep the cells that synthesis avoided out of repair
proc set_top_dont_use {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
}

# Set wire parasitics for estimates
# The platform leaves M8 and M9 without resistance, which stops power analysis
# on the M8 and M9 straps, so they get the extraction rules' values.
proc set_top_rc {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Move cells off the macros
# Repair and clock buffers on wires that cross a slice land on it, where no
# row lies, so each is moved just past the nearest edge of the macro.
proc move_off_macros {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set clearance [ord::microns_to_dbu 0.6]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach box $macros {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      set places [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - [$master getWidth]}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance - [$master getHeight]}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
      lassign [lindex [lsort -integer -index 0 $places] 0] - x y
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  puts "flow: $moved cells moved off the macros"
}

# Let every cell inside a fence join it
# Global placement, repair and the clock tree put a few other cells inside
# the fences, beside the registers they serve. In the channels between
# slices no row outside lies within reach, so they stay where they are as
# members.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "flow: $joined further cells joined the fences they stand in"
}

# Give every port a net of its own name
# Buffering at a port can leave the port on a new net and its old net, named
# after the port, behind the buffer. The written netlist then has that buffer
# drive the port, which stops any simulation of it, so each such pair of nets
# swaps names. A net that reaches more than one port keeps its name.
proc keep_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] > 1} continue
    set old_name [$net getName]
    set named [$block findNet $name]
    if {$named ne "NULL"} {
      $named rename ${old_name}_swap
    }
    $net rename $name
    if {$named ne "NULL"} {
      $named rename $old_name
    }
    incr renamed
  }
  puts "flow: $renamed port nets renamed after their ports"
}

# Report the worst setup and hold slack of each corner, in ps
proc report_corner_slack {label corners} {
  foreach corner $corners {
    foreach {kind delay} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "%s: %s %s worst slack %s ps" $label $corner $kind [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
    }
  }
}
