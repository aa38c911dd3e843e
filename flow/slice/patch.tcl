# Slice patch on the routed database

# Load the slice after its swaps
# The swaps leave the misses that no swap can reach: long wires over the
# slew limit, a select net of 62 loads in front of the fabric outputs, and
# hold paths with no cell between two registers.
source flow/slice/setup.tcl
source flow/slice/settings.tcl
read_slice_lefs
read_slice_corners
read_db $slice_build/eco.odb
set ::clock_tree_built 1
read_slice_sdc constraints/dcc_slice_func.sdc
free_test_controls
set_slice_dont_use
set_slice_rc
set_placement_padding -global -left $cell_padding -right $cell_padding

# Set the leaf slew limit and the extra hold margin, in ps
# A clock leaf is split when a register's clock slew at SS is above the limit.
set leaf_slew_limit 62
set patch_hold_margin 6

# Time the routed slice on its extracted parasitics
# The swaps changed no wire, so the route stage's extraction still holds.
foreach scene [sta::scenes] {
  read_spef -corner $scene $slice_build/route.spef
}
report_corner_slacks "patch before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -scene SS

# Record every net's pins and every cell's master and place
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
set old_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

# Enlarge the drivers of slew misses
# Wire buffers from repair_design, legalized away from the routes they
# split, took the worst slew to 904 ps and setup to -338.7 ps at SS (slice
# run 16). Only buffers that drive a pin over the limit grow here, in their
# own flavour, which also speeds the fabric outputs behind the 62-load
# select net.
proc patch_slew_drivers {scene} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  utl::teeStringBegin
  report_check_types -max_slew -violators -scene $scene
  set text [utl::teeStringEnd]
  set moves [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set slash [string last / $pin]
    if {$slash < 0} continue
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [vt_is_clock_cell $driver]} continue
    set name [[$driver getMaster] getName]
    if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $name match flavour]} continue
    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    set size [expr {$loads > 4 ? "BUFx16f" : "BUFx12f"}]
    set master [$db findMaster ${size}_ASAP7_75t_$flavour]
    if {$master ne "NULL" && $master ne [$driver getMaster]} {
      dict set moves [$driver getName] [list $driver $master]
    }
  }
  dict for {name move} $moves {
    lassign $move inst master
    puts "patch: $name [[$inst getMaster] getName] -> [$master getName]"
    $inst swapMaster $master
  }
  return [dict size $moves]
}
source flow/slice/vt_swap.tcl
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
global_route -start_incremental
utl::teeStringBegin
report_check_types -max_slew -violators -scene SS
set initial_slew [utl::teeStringEnd]
puts "patch: [patch_slew_drivers SS] slew drivers enlarged"
report_corner_slacks "patch after enlarging"

# Put a repeater on each long wire still over the slew limit
# On wires of 100 to 135 um across the slice the wire itself sets the slew,
# whatever drives it. One repeater drives the pins over the limit of each
# such net, halfway along behind a large buffer and a third of the way
# behind a weaker cell. The pins are those over the limit now and those over
# it before the drivers grew that lie 60 um or more from their driver,
# because the route stage's parasitics put the grown drivers' wires under
# the limit where the routed wires stood at up to 500.3 ps.
proc patch_long_wires {scene initial} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  report_check_types -max_slew -violators -scene $scene
  set text [utl::teeStringEnd]
  set nets [dict create]
  set pins [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $initial] {
    lappend pins $line [list long $pin]
  }
  foreach {line pin} $pins {
    set long_only 0
    if {[llength $pin] == 2} {
      set long_only 1
      set pin [lindex $pin 1]
    }
    set slash [string last / $pin]
    if {$slash < 0} continue
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
    if {$long_only} {
      set driver NULL
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) < [ord::microns_to_dbu 60]} continue
    }
    set name [[$iterm getNet] getName]
    if {[dict exists $nets $name] && $iterm in [dict get $nets $name]} continue
    dict lappend nets $name $iterm
  }
  set count 0
  dict for {net_name iterms} $nets {
    set net [$block findNet $net_name]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || [vt_is_clock_cell [$driver getInst]]} continue
    set driver_master [[$driver getInst] getMaster]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$driver_master getName] match flavour]} {
      set flavour R
    }
    set fraction [expr {[regexp {^BUFx(12f|16f|24)_} [$driver_master getName]] ? 0.5 : 0.33}]
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set x [expr {$driver_x + $fraction * ($sum_x / [llength $iterms] - $driver_x)}]
    set y [expr {$driver_y + $fraction * ($sum_y / [llength $iterms] - $driver_y)}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$flavour -net $net_name -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name patch_repeater_$count -net_name patch_repeater_net_$count
    puts "patch: repeater patch_repeater_$count on $net_name for [llength $pins] pins, [format %.0f%% [expr {100 * $fraction}]] along from [[$driver getInst] getName]"
    incr count
  }
  return $count
}
puts "patch: [patch_long_wires SS $initial_slew] repeaters on long wires"

# Split the clock leaves whose register clock pins are over the slew limit
# The registers are cut in two halves along the longer side of their
# spread, and the half farther from the leaf moves to a copy of the leaf
# buffer at its centre, driven from the leaf's own input net, so that both
# halves keep the leaf's insertion delay.
proc split_clock_leaves {scene limit} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![vt_is_clock_cell $inst]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    set net [$output getNet]
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
      lappend sinks $iterm
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit || [llength $sinks] < 8} continue
    lassign [$output getAvgXY] found driver_x driver_y
    set points [lmap iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      list $x $y $iterm
    }]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ranked [lsort -real -index $axis $points]
    set half [expr {[llength $ranked] / 2}]
    set low [lrange $ranked 0 [expr {$half - 1}]]
    set high [lrange $ranked $half end]
    set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
    set low_sum 0.0
    foreach point $low {
      set low_sum [expr {$low_sum + [lindex $point $axis]}]
    }
    set high_sum 0.0
    foreach point $high {
      set high_sum [expr {$high_sum + [lindex $point $axis]}]
    }
    set low_mean [expr {$low_sum / [llength $low]}]
    set high_mean [expr {$high_sum / [llength $high]}]
    if {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at)} {
      set far_points $high
    } else {
      set far_points $low
    }
    set far [lmap point $far_points {list 0 [lindex $point 2] [lindex $point 0] [lindex $point 1]}]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set copy_x [expr {round($sum_x / [llength $far])}]
    set copy_y [expr {round($sum_y / [llength $far])}]
    set copy [odb::dbInst_create $block [$inst getMaster] patch_leaf_$count]
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    # A leaf behind a clock gate's copy gets a copy of that gate as well, so
    # that the ICGx1 still drives one buffer beside it. The ICGx1 that drove
    # both halves of a split staging leaf left each half over the clock slew
    # limit (slice run 22).
    set upstream [$input getNet]
    set gate NULL
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate ne "NULL"} {
      set gate_copy [odb::dbInst_create $block [$gate getMaster] patch_leaf_gate_$count]
      $gate_copy setLocation $copy_x $copy_y
      $gate_copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$gate_copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set upstream [odb::dbNet_create $block patch_leaf_gate_net_$count]
      $upstream setSigType CLOCK
      [$gate_copy findITerm GCLK] connect $upstream
    }
    [$copy findITerm A] connect $upstream
    set copy_net [odb::dbNet_create $block patch_leaf_net_$count]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach entry $far {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts [format "patch: leaf %s (%s, %d registers, %.1f ps at %s) split, %d registers to patch_leaf_%d" \
      [$inst getName] [[$inst getMaster] getName] [llength $sinks] $worst $scene [llength $far] $count]
    incr count
  }
  return $count
}
puts "patch: [split_clock_leaves SS $leaf_slew_limit] clock leaves split"
report_corner_slacks "patch after repeaters and leaf splits"

# Delay the clock of an SRAM whose inputs miss setup
# The index SRAMs' own clock buffers sit high in the register tree, so their
# clock arrives about 80 ps before the registers' mean at SS. In slice run 21
# the paths into their address, enable and write pins missed setup by up to
# 43.1 ps after the swaps, while the paths out of them had 480 ps or more to
# spare. One buffer at a time goes in front of such an SRAM's clock pin until
# its inputs meet setup with the margin, as long as the paths out of it keep
# sram_out_margin. The hold mend below then sees the later clock.
set sram_setup_margin 8
set sram_out_margin 150
proc worst_pin_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc delay_sram_clocks {setup_margin out_margin} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    foreach pattern {addr_in* we_in ce_in wd_in* w_mask_in*} {
      set inputs [concat $inputs [get_pins -quiet $name/$pattern]]
    }
    set outputs [get_pins -quiet $name/rd_out*]
    set clock [$inst findITerm clk]
    if {![llength $inputs] || ![llength $outputs] || $clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set in_slack [worst_pin_slack $inputs]
    set out_slack [worst_pin_slack $outputs]
    set added 0
    while {$in_slack < $setup_margin && $out_slack >= $out_margin + 40 && $added < 4} {
      lassign [$clock getAvgXY] found x y
      set buffer sram_clock_delay_$count
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [[$clock getNet] getName] -load_pins [list $name/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer -net_name sram_clock_delay_net_$count
      set delayed [$clock getNet]
      $delayed setSigType CLOCK
      foreach iterm [$delayed getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [[$iterm getInst] getName]
        }
      }
      set in_slack [worst_pin_slack $inputs]
      set out_slack [worst_pin_slack $outputs]
      puts [format "patch: %s in front of %s/clk, inputs %.1f ps, outputs %.1f ps" $buffer $name $in_slack $out_slack]
      incr count
      incr added
    }
  }
  return $count
}
puts "patch: [delay_sram_clocks $sram_setup_margin $sram_out_margin] SRAM clock delay buffers"
report_corner_slacks "patch after SRAM clock delays"

# Legalize only the new and resized cells
# Every other cell is locked, so its wires stay valid.
proc legalize_new_cells {old_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {1000 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
legalize_new_cells $old_cells

# Mend hold with a margin
# A delay cell put before routing left a 2.3 ps miss once the nets were
# routed again, so the mend runs with extra hold uncertainty. The data
# SRAMs' write data pins face the data channel, which has no rows, and a
# cell in front of one landed 30 um away and lost setup on that wire. The
# delay cell for an SRAM pin goes in front of the buffer that drives the
# pin, which still drives the wire.
proc patch_mend_hold_misses {} {
  set mended 0
  for {set round 1} {$round <= 4} {incr round} {
    set pins [lsort -unique [concat [hold_violations SS] [hold_violations FF]]]
    if {![llength $pins]} break
    foreach pin_name $pins {
      set pin [get_pins $pin_name]
      set on_macro [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
      if {$on_macro} {
        # Move to the input of the buffer that drives the SRAM pin
        set driver NULL
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || ![regexp {^BUFx} [[$driver getMaster] getName]] || [$driver findITerm A] eq "NULL"} {
          puts "hold mend: $pin_name keeps its miss, no buffer drives it"
          continue
        }
        set pin_name "[$driver getName]/A"
        set pin [get_pins $pin_name]
      }
      set setup [get_property $pin slack_max]
      if {$setup >= 100} {
        set cell HB4xp67_ASAP7_75t_R
      } elseif {$setup >= 40} {
        set cell HB1xp67_ASAP7_75t_R
      } else {
        puts "hold mend: $pin_name keeps its miss, setup slack [format %.1f $setup] ps"
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $cell -net [get_full_name [$pin net]] -load_pins [list $pin_name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "hold_patch_$mended" -net_name "hold_patch_net_$mended"
      puts "hold mend: $cell in front of $pin_name, setup slack [format %.1f $setup] ps"
      incr mended
    }
  }
  puts "hold mend: $mended delay cells put in front of hold misses"
  return $mended
}
set_clock_uncertainty -hold [expr {10 + $patch_hold_margin}] [get_clocks clk]
patch_mend_hold_misses
set_clock_uncertainty -hold 10 [get_clocks clk]
legalize_new_cells $old_cells
report_corner_slacks "patch before routing"

# Count the added and resized cells
set added 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    incr added
  } elseif {[dict get $old_cells $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "patch: $added cells added, $resized resized"

# Take the wires off every net whose pins changed or moved
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set after [net_signatures]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}

# Add the nets that the route stage's markers name
# A route that ended with markers (allowed only with
# SLICE_ALLOW_ROUTE_VIOLATIONS) gets those nets routed afresh here. At 53%,
# slice run 19's router stalled on its last four markers, since a stalled
# pass reroutes only the boxes around them and keeps the nets' other wires.
set marked {}
set stream [open $slice_build/route_drc.rpt r]
foreach {match names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $stream]] {
  foreach {match net} [regexp -all -inline {net:(\S+)} $names] {
    set db_net [[ord::get_db_block] findNet $net]
    if {$db_net ne "NULL" && ![$db_net isSpecial]} {
      lappend marked $net
    }
  }
}
close $stream
set marked [lsort -unique $marked]
set extra {}
foreach name $marked {
  if {$name ni $changed} {
    lappend extra $name
  }
}
puts "patch: [llength $changed] nets changed, [llength $marked] nets with route markers, [destroy_wires [concat $changed $extra]] wires removed"
global_route -end_incremental -congestion_report_file $slice_build/congestion_patch.rpt

# Hand the legalized database to the route session
# In slice run 21 the router stopped twice in this session on a pin without
# an access point (DRT-1231), on a net that the stage had not touched, and a
# route run again in the same session started from the stopped route's
# markers (2,030) and stalled at 2,168, while a route in a new session starts
# afresh. So this stage writes the database with its global routes, and
# patch_route.tcl routes it in sessions of its own.
write_db $slice_build/patch_placed.odb
puts "patch: wrote $slice_build/patch_placed.odb"
