# Slice routed timing repair

# Load the routed slice
source flow/slice/setup.tcl
source flow/slice/settings.tcl
source flow/slice/vt_swap.tcl
read_slice_lefs
read_slice_corners
read_db $slice_build/route.odb
set ::clock_tree_built 1
read_slice_sdc constraints/dcc_slice_func.sdc
free_test_controls
set_slice_dont_use
set_slice_rc
set_placement_padding -global -left $cell_padding -right $cell_padding

# Time the routed slice on its extracted parasitics
# The route stage extracted them after writing its database, so the router's
# patches are still in route.odb.
foreach scene [sta::scenes] {
  read_spef -corner $scene $slice_build/route.spef
}
report_corner_slacks "eco before repair"

# Swap threshold flavours
# Setup at SS goes first, then the drivers of slew misses, then hold at FF
# and SS where setup leaves room. A swap keeps the cell's size and pins, so
# the routed wires and the router's patches stay as they are. The SLVT
# share stays well under its 35% limit.
set swaps [vt_swap_setup SS $eco_setup_margin 8 0.30]
for {set round 1} {$round <= 2} {incr round} {
  incr swaps [vt_swap_slew SS]
}
incr swaps [vt_swap_hold {FF SS} SS $eco_hold_margin $eco_setup_margin $eco_hold_guard 8]
puts [format "eco: %d flavour swaps, SLVT %.1f%% of cells" $swaps [expr {100.0 * [vt_slvt_share]}]]
report_corner_slacks "eco after swaps"
report_check_types -max_slew -max_capacitance -max_fanout -violators -scene SS

# Stop after the swaps unless a reroute is allowed
# Only with SLICE_ECO_REROUTE set does a repair that adds and resizes cells
# follow, with a new detailed route, which on slice run 14 had not converged
# after 41 passes.
set setup_slack [slice_worst_slack SS max]
set hold_slack [expr {min([slice_worst_slack SS min], [slice_worst_slack FF min])}]
if {($setup_slack >= 0 && $hold_slack >= 0) || ![info exists ::env(SLICE_ECO_REROUTE)]} {
  write_db $slice_build/eco.odb
  report_tns
  report_design_area
  puts [format "eco: wrote %s/eco.odb with swaps alone, setup %.1f ps, hold %.1f ps" $slice_build $setup_slack $hold_slack]
  exit
}

# Record every net's pins and their cells' places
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

# Repair setup, then hold
# The kit's delay cells are freed for hold, as in the earlier stages.
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
puts "eco: repairing setup [format %.1f $setup_slack] ps and hold [format %.1f $hold_slack] ps"
global_route -start_incremental
if {![info exists ::env(SLICE_SKIP_SETUP_REPAIR)]} {
  repair_timing -setup -setup_margin $setup_margin -max_iterations 300
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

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

# Mend the hold misses that repair leaves
# The delay cells go in after the first legalization, which readies the
# placer for them.
mend_hold_misses eco
legalize_new_cells $old_cells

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

# Route every signal net again on its guides
# With only the changed nets' wires removed, slice run 14's eco route stood
# at 2,469 markers after eight passes, most of them shorts on M2 to M4 beside
# the new cells, so every signal wire goes and the whole slice is routed again.
set signal_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    lappend signal_nets [$net getName]
  }
}
puts "eco: [llength $changed] nets changed, [destroy_wires $signal_nets] wires removed"
global_route -end_incremental -congestion_report_file $slice_build/congestion_eco.rpt

# Route the changed nets
# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. That net's wires are then removed too, and the route
# is run again.
set_routing_layers -signal $signal_layers -clock $clock_layers
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set status [catch {
    detailed_route -output_drc $slice_build/eco_drc.rpt \
      -droute_end_iter $route_iterations -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$status} break
  # The router names either the net or the pin that has no access point.
  set stuck [regexp -all -inline {DRT-1231[^\n]*net ([^ \n]+)} "$text\n$message"]
  set names {}
  foreach {match name} $stuck {
    lappend names $name
  }
  set block [ord::get_db_block]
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
    error "eco: detailed route failed: $message"
  }
  puts "eco: DRT-1231 on [llength $names] nets, [destroy_wires $names] wires removed, routing again"
}
write_db $slice_build/eco.odb

# Count the violations left and report the repaired timing
set violations [count_route_violations $slice_build/eco_drc.rpt]
puts "eco: $violations violations left"
extract_slice_parasitics $slice_build/eco.spef
report_corner_slacks eco
report_tns
report_design_area

# Stop on violations unless they are allowed
# A layout with violations goes on to fill and GDS only with
# SLICE_ALLOW_ROUTE_VIOLATIONS set, so that sign-off can read a first pass.
if {$violations && ![info exists ::env(SLICE_ALLOW_ROUTE_VIOLATIONS)]} {
  error "eco: $violations violations left, see $slice_build/eco_drc.rpt"
}
puts "eco: wrote $slice_build/eco.odb"
