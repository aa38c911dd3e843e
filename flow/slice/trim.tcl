# Slice trim on the patched database

# Load the patched slice
# The trim moves clock gates and cells one threshold flavour, which keeps
# every size and pin shape and so every wire. Only a buffer that must grow
# is legalized again, and only its nets are routed again.
source flow/slice/setup.tcl
source flow/slice/settings.tcl
source flow/slice/vt_swap.tcl
read_slice_lefs
read_slice_corners
read_db $slice_build/patch.odb
set ::clock_tree_built 1
read_slice_sdc constraints/dcc_slice_func.sdc
free_test_controls
set_slice_dont_use
set_slice_rc
set_placement_padding -global -left $cell_padding -right $cell_padding

# Set the stage's limits, in ps
# A clock gate whose registers arrive this much after the mean register at
# SS moves one flavour faster; the slew limit is met with this margin; hold
# is mended to this margin.
set trim_late_gate 40
set trim_slew_limit 320
set trim_slew_margin 6
set trim_hold_margin 3
set trim_mend_margin 6

# Time the patched slice on the patch stage's extraction
foreach scene [sta::scenes] {
  read_spef -corner $scene $slice_build/patch.spef
}
report_corner_slacks "trim before"
report_check_types -max_slew -violators -scene SS

# Start the incremental global route before any edit
# It routes afresh only the nets that change while it runs. Started after
# the leaf splits (slice run 23's trim at commit da0348f), it left two of the
# five new leaf nets without guides, and the detailed route left them open
# with no marker; sign-off's lvs found them. The other three were routed,
# most likely because legalization moved their buffers while it ran.
global_route -start_incremental

# Record every net's pins and every cell's place and footprint
# A flavour swap keeps the footprint and the pin shapes, so the base name of
# the master stands in the signature, and a swapped cell's wires stay.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]]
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

# Find the clock gate that a register's clock comes through, or ""
# The walk goes up through clock buffers only.
proc trim_register_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Move late clock gates one flavour faster
# A late gate's port registers can break the 50 ps port-skew limit. The
# latest arrival of a clock pin is the SS one, the slowest corner. The
# registers behind each gate are averaged, and a gate whose mean is more than
# the limit after the mean of all registers moves, up to SLVT.
proc trim_late_gates {limit} {
  set block [ord::get_db_block]
  set gates [dict create]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$clock isOutputSignal]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins [$clock getName]] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
    set gate [trim_register_gate $clock]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $arrival
    }
  }
  if {!$count} {
    error "trim: no register clock arrivals"
  }
  set mean [expr {$sum / $count}]
  set moved 0
  dict for {name arrivals} $gates {
    set gate_sum 0.0
    foreach arrival $arrivals {
      set gate_sum [expr {$gate_sum + $arrival}]
    }
    set gate_mean [expr {$gate_sum / [llength $arrivals]}]
    if {$gate_mean - $mean <= $limit} continue
    set inst [$block findInst $name]
    set twin [vt_twin [[$inst getMaster] getName] 1]
    if {$twin eq "NULL"} {
      puts [format "trim: gate %s keeps %s, %.1f ps after the mean" $name [[$inst getMaster] getName] [expr {$gate_mean - $mean}]]
      continue
    }
    puts [format "trim: gate %s (%d registers, %.1f ps after the mean of %.1f ps) %s -> %s" \
      $name [llength $arrivals] [expr {$gate_mean - $mean}] $mean [[$inst getMaster] getName] [$twin getName]]
    $inst swapMaster $twin
    incr moved
  }
  return $moved
}
for {set round 1} {$round <= 2} {incr round} {
  if {![trim_late_gates $trim_late_gate]} break
}
report_corner_slacks "trim after gates"

# Enlarge the drivers of pins near the slew limit
# The limit is tightened by the margin for this stage. Drivers first move to
# SLVT; buffers that still drive a pin over the tightened limit grow to a
# BUFx12f in their own flavour, as in the patch stage.
proc trim_slew_buffers {scene} {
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
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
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
    puts "trim: $name [[$inst getMaster] getName] -> [$master getName]"
    $inst swapMaster $master
  }
  return [dict size $moves]
}
set_max_transition [expr {$trim_slew_limit - $trim_slew_margin}] [current_design]
for {set round 1} {$round <= 2} {incr round} {
  if {![vt_swap_slew SS]} break
}
puts "trim: [trim_slew_buffers SS] slew buffers enlarged"
report_check_types -max_slew -violators -scene SS
set_max_transition $trim_slew_limit [current_design]
report_corner_slacks "trim after slew drivers"

# Move the top-edge SRAM clock buffer to the regular threshold
# It drives an index SRAM's clock pin from the row stub beside the SRAM,
# where the M1 rail reaches the nearest VSS strap only through a short
# stack, and its power alone set the slice's worst VSS drop. The regular
# flavour cuts its internal power, and the later SRAM clock is met for hold
# below.
set block [ord::get_db_block]
foreach name {sram_clock_buffer_3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trim: no $name"
  }
  set master [$inst getMaster]
  while {[set twin [vt_twin [$master getName] -1]] ne "NULL"} {
    set master $twin
  }
  if {$master ne [$inst getMaster]} {
    puts "trim: $name [[$inst getMaster] getName] -> [$master getName]"
    $inst swapMaster $master
  }
}
report_corner_slacks "trim after SRAM clock buffer"

# Split the clock leaves still over the clock slew limit
# The patch stage splits a leaf once, on the route stage's extraction, and a
# half can stay over the limit once routed: in slice run 23 the far half of
# a balancing leaf of 36 registers saw 70.8 ps at SS and 67.4 ps at TT on
# the patch stage's extraction, against sign-off's 60 ps at TT. Clock wires
# read about 5% faster at TT than at SS, so a leaf whose register clock pins
# are over trim_leaf_slew_limit at SS is cut in two halves along the longer
# side of its registers' spread. The farther half moves to a copy of the
# leaf buffer at its centre, driven from the leaf's own input net, and a
# leaf behind a clock gate's copy gets a copy of that gate too.
set trim_leaf_slew_limit 56
proc trim_split_leaves {scene limit} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![vt_is_clock_cell $inst]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    set sinks {}
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {![[[$iterm getInst] getMaster] isSequential]} continue
      lappend sinks $iterm
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit || [llength $sinks] < 4} continue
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
    set means {}
    foreach part [list $low $high] {
      set sum 0.0
      foreach point $part {
        set sum [expr {$sum + [lindex $point $axis]}]
      }
      lappend means [expr {$sum / [llength $part]}]
    }
    set far [expr {abs([lindex $means 1] - $driver_at) >= abs([lindex $means 0] - $driver_at) ? $high : $low}]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $far {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set copy_x [expr {round($sum_x / [llength $far])}]
    set copy_y [expr {round($sum_y / [llength $far])}]
    set copy [odb::dbInst_create $block [$inst getMaster] trim_leaf_$count]
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    set upstream [$input getNet]
    set gate NULL
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate ne "NULL"} {
      set gate_copy [odb::dbInst_create $block [$gate getMaster] trim_leaf_gate_$count]
      $gate_copy setLocation $copy_x $copy_y
      $gate_copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$gate_copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set upstream [odb::dbNet_create $block trim_leaf_gate_net_$count]
      $upstream setSigType CLOCK
      [$gate_copy findITerm GCLK] connect $upstream
    }
    [$copy findITerm A] connect $upstream
    set copy_net [odb::dbNet_create $block trim_leaf_net_$count]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach point $far {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts [format "trim: leaf %s (%s, %d registers, %.1f ps at %s) split, %d registers to trim_leaf_%d" \
      [$inst getName] [[$inst getMaster] getName] [llength $sinks] $worst $scene [llength $far] $count]
    incr count
  }
  return $count
}
puts "trim: [trim_split_leaves SS $trim_leaf_slew_limit] clock leaves split"
report_corner_slacks "trim after leaf splits"

# Mend hold with slower flavours where setup leaves room
set swaps [vt_swap_hold {FF SS} SS $trim_hold_margin $eco_setup_margin $eco_hold_guard 8]
puts [format "trim: %d hold swaps, SLVT %.1f%% of cells" $swaps [expr {100.0 * [vt_slvt_share]}]]
report_corner_slacks "trim after hold swaps"

# Put a delay cell in front of each hold miss that no swap reaches
# A scan shift hop from one register's output straight into the next one's
# scan input has no cell to swap: in slice run 23 such a hop into a register
# of the patch stage's split leaf missed hold by 5.3 ps at FF. The mend runs
# with extra hold uncertainty, since the nets are routed again afterwards.
#
# The delay cell is chosen by what it costs the pin's setup, measured with the
# cell in place: the slowest candidate that leaves the pin's setup slack at the
# ECO margin or more. With a fixed 40 ps setup threshold, slice run 23 left
# u_memory_issue.cmd_index[16]/D (from mem_cmd_ready; 39.1 ps of setup at SS,
# 5.1 ps of hold at FF) without a cell, and flat timing read -2.3 ps there at
# FF. An HB1xp67 in front of it costs about 31 ps of setup at SS and gives
# about 12 ps of hold at FF (placement estimate on slice run 23's final
# database). A pin that no candidate serves keeps its miss and is named.
proc trim_mend_hold_misses {setup_margin} {
  set candidates {HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL}
  set mended 0
  set left {}
  for {set round 1} {$round <= 4} {incr round} {
    set pins {}
    foreach pin_name [lsort -unique [concat [hold_violations SS] [hold_violations FF]]] {
      if {$pin_name ni $left} {
        lappend pins $pin_name
      }
    }
    if {![llength $pins]} break
    foreach pin_name $pins {
      set pin [get_pins $pin_name]
      set before [get_property $pin slack_max]
      if {$before < $setup_margin} {
        puts [format "hold mend: %s keeps its miss, setup slack %.1f ps" $pin_name $before]
        lappend left $pin_name
        continue
      }
      # Place the delay cell at the pin itself. At an SRAM's origin it drove
      # the wire to a write data pin 65 um away with 390 ps of slew, and setup
      # fell by 280 ps (slice run 15).
      set db_pin [sta::sta_to_db_pin $pin]
      set original [$db_pin getNet]
      lassign [$db_pin getAvgXY] found x y
      # The command appends a number to the names that it is given.
      set buffer [insert_buffer -buffer_cell [lindex $candidates 0] -net [$original getName] -load_pins [list $pin_name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "hold_trim_$mended" -net_name "hold_trim_net_$mended"]
      set inst [sta::sta_to_db_inst $buffer]
      set chosen ""
      foreach cell $candidates {
        if {[[$inst getMaster] getName] ne $cell} {
          $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        set after [get_property [get_pins $pin_name] slack_max]
        if {$after >= $setup_margin} {
          set chosen $cell
          break
        }
      }
      if {$chosen eq ""} {
        # Take the cell out again and join the pin to its old net
        set new_net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        $db_pin disconnect
        $db_pin connect $original
        odb::dbNet_destroy $new_net
        puts [format "hold mend: %s keeps its miss, setup slack %.1f ps, %.1f ps with the fastest delay cell" \
          $pin_name $before $after]
        lappend left $pin_name
        continue
      }
      puts [format "hold mend: %s in front of %s, setup slack %.1f ps before and %.1f ps after" \
        $chosen $pin_name $before $after]
      incr mended
    }
  }
  puts "hold mend: $mended delay cells put in front of hold misses"
  return $mended
}
set_clock_uncertainty -hold [expr {10 + $trim_mend_margin}] [get_clocks clk]
trim_mend_hold_misses $eco_setup_margin
set_clock_uncertainty -hold 10 [get_clocks clk]
report_corner_slacks "trim after hold mend"

# Legalize only the resized cells, with every other cell locked
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    lappend resized $name
    continue
  }
  set old [dict get $old_cells $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new && [regsub {_ASAP7_75t_(R|L|SL)$} $old ""] ne [regsub {_ASAP7_75t_(R|L|SL)$} $new ""]} {
    lappend resized $name
  }
}
puts "trim: [llength $resized] cells resized: $resized"

# Take the wires off the named nets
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

# Legalize and route again around the resized cells
if {[llength $resized]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {1000 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Take the wires off every net whose pins changed or moved, and route them
  set after [net_signatures]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  puts "trim: [llength $changed] nets changed, [destroy_wires $changed] wires removed"
  global_route -end_incremental -congestion_report_file $slice_build/congestion_trim.rpt
  set_routing_layers -signal $signal_layers -clock $clock_layers
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set status [catch {
      detailed_route -output_drc $slice_build/trim_drc.rpt \
        -droute_end_iter $route_iterations -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$status} break
    set names {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin ([^ \n]+) does not have access point} "$text\n$message"] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    if {$attempt >= 3 || ![llength $names]} {
      error "trim: detailed route failed: $message"
    }
    puts "trim: DRT-1231 on [llength $names] nets, [destroy_wires $names] wires removed, routing again"
  }
  set violations [count_route_violations $slice_build/trim_drc.rpt]
} else {
  global_route -end_incremental
  set violations 0
}
write_db $slice_build/trim.odb

# Report the trimmed timing on a new extraction
puts "trim: $violations violations left"
extract_slice_parasitics $slice_build/trim.spef
report_corner_slacks trim
report_check_types -max_slew -max_capacitance -max_fanout -violators -scene SS
report_check_types -max_slew -violators -scene FF
report_tns
report_design_area
if {$violations} {
  error "trim: $violations violations left, see $slice_build/trim_drc.rpt"
}
puts "trim: wrote $slice_build/trim.odb"
