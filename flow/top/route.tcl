# Top routing
source flow/top/setup.tcl
read_top_lefs

# Load the slow and fast corners
# The clock trim after detailed route judges both.
define_corners slow fast
read_top_libs SS slow
read_top_libs FF fast
read_db $top_build/held.odb
set ::clock_tree_built 1
read_sdc constraints/dcc_func.sdc
set_top_rc
set_top_dont_use
set block [ord::get_db_block]
set threads [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]

# Route on M2 to M7
# The slices' views block M1 to M6, so every wire that crosses a slice, the
# H-tree included, runs on M7 between the M7 landing straps.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.2

# Route globally with CUGR
# FastRoute's layer assignment kept the wires that cross a slice on M3 to M5,
# where the slice blocks every track, and never used M7. CUGR assigns layers
# by capacity and uses M7 there.
puts "route: global route"
global_route -congestion_report_file $top_build/congestion.rpt -use_cugr -verbose

# Report the taps and timing on the global routes
proc report_taps {label} {
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    set taps {}
    foreach index {0 1 2 3} {
      set vertex [lindex [[get_pins u_slice$index/clk] vertices] 0]
      lappend taps [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]]
    }
    puts [format "%s: %s taps at %s ps, spread %.1f ps" $label $corner [join [lmap tap $taps {format %.1f $tap}] " "] \
      [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
  }
}
estimate_parasitics -global_routing
report_taps "route: global route"
report_corner_slack "route: global route" {slow fast}

# Keep the H-tree and the core net on M6 and M7
# The detailed router took long stretches of these nets down to M3 in the
# strip, where no slice blocks the lower layers, and skewed the taps by
# 21 ps. Each net gets new guides: an M7 spine in a global-cell column of
# its own, M4 and M6 links from any other pin, and every layer up to M7 only
# in each pin's own global cell. The slices' pins need the spine over them,
# because the slices block their M6.
proc spine_guides {net spine} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set die [$block getDieArea]
  lappend columns [$die xMax]
  lappend rows [$die yMax]
  set m7 [$tech findLayer M7]

  # Global cell of each pin, with its lowest layer
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    set column [expr {max(0, [lsearch -integer -sorted -bisect $columns $x])}]
    set row [expr {max(0, [lsearch -integer -sorted -bisect $rows $y])}]
    set lowest 9
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set lowest [expr {min($lowest, [$layer getRoutingLevel])}]
        }
      }
    }
    lappend pins [list $column $row $lowest]
  }

  # Replace the guides
  $net clearGuides
  set cell_box {apply {{columns rows column row} {
    odb::new_Rect [lindex $columns $column] [lindex $rows $row] [lindex $columns [expr {$column + 1}]] [lindex $rows [expr {$row + 1}]]
  }}}
  set low_row [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set high_row [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
  odb::dbGuide_create $net $m7 $m7 [odb::new_Rect [lindex $columns $spine] [lindex $rows $low_row] \
    [lindex $columns [expr {$spine + 1}]] [lindex $rows [expr {$high_row + 1}]]] 0
  foreach pin $pins {
    lassign $pin column row lowest
    for {set level $lowest} {$level <= 7} {incr level} {
      set layer [$tech findRoutingLayer $level]
      odb::dbGuide_create $net $layer $layer [{*}$cell_box $columns $rows $column $row] 0
    }
    if {$column != $spine} {
      set left [expr {min($column, $spine)}]
      set right [expr {max($column, $spine)}]
      foreach link {M4 M6} {
        set layer [$tech findLayer $link]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect [lindex $columns $left] [lindex $rows $row] \
          [lindex $columns [expr {$right + 1}]] [lindex $rows [expr {$row + 1}]]] 0
      }
      foreach level {4 5 6} {
        set layer [$tech findRoutingLayer $level]
        odb::dbGuide_create $net $layer $layer [{*}$cell_box $columns $rows $spine $row] 0
      }
    }
  }
  puts "route: [$net getName] guided on an M7 spine over [expr {$high_row - $low_row + 1}] global cells"
}
# Give each net its spine column
# The taps' spine is the column of the slices' clock pins. In top run r20 the
# trunk took that column too, from its root, and shorted with the southern
# tap on M7 over 63 um, and the core net took its driver's column, which the
# VDD strap 1.3 um west of the tap line half covers (8 markers that the
# router's passes never cleared). The trunk and the core net now take the
# nearest columns on either side that no M7 strap touches, with 0.1 um of
# spacing.
proc strap_free_column {column} {
  set block [ord::get_db_block]
  set columns [[$block getGCellGrid] getGridX]
  lappend columns [[$block getDieArea] xMax]
  set left [expr {[lindex $columns $column] - [ord::microns_to_dbu 0.1]}]
  set right [expr {[lindex $columns [expr {$column + 1}]] + [ord::microns_to_dbu 0.1]}]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
        if {[$box xMax] > $left && [$box xMin] < $right} {
          return 0
        }
      }
    }
  }
  return 1
}
set grid_x [[$block getGCellGrid] getGridX]
lassign [[[$block findInst u_slice0] findITerm clk] getAvgXY] - tap_x
set tap_column [expr {max(0, [lsearch -integer -sorted -bisect $grid_x $tap_x])}]
if {![strap_free_column $tap_column]} {
  error "route: an M7 strap touches the tap line's column $tap_column"
}
foreach {name step} {clock_trunk -1 clock_core 1} {
  set column [expr {$tap_column + $step}]
  while {![strap_free_column $column]} {
    incr column $step
    if {abs($column - $tap_column) > 6} {
      error "route: no column free of M7 straps within six of the tap line for $name"
    }
  }
  set spine($name) $column
}
set spine(clock_tap_north) $tap_column
set spine(clock_tap_south) $tap_column
puts [format "route: spine columns: taps %d, trunk %d, core %d" $tap_column $spine(clock_trunk) $spine(clock_core)]
foreach name {clock_trunk clock_tap_north clock_tap_south clock_core} {
  spine_guides [$block findNet $name] $spine($name)
}
write_db $top_build/groute.odb
puts "route: wrote $top_build/groute.odb"

# Stop after global route on request
# TOP_ROUTE_STAGE=global leaves the detailed route out, so that a change can
# be judged on the global routes first.
if {[info exists ::env(TOP_ROUTE_STAGE)] && $::env(TOP_ROUTE_STAGE) eq "global"} {
  puts "route: stopped after global route"
  exit
}

# Route in detail
# The router's repair passes stop after the eighth. In top run r20 the
# passes from the fourth on ran on one thread for about six minutes each,
# and from the sixth to the sixteenth they stood at the same 8 markers. The
# patch stage routes the nets of any marker left here again, in a new
# session. TOP_ROUTE_ITERATIONS sets another cap.
puts "route: detailed route"
set_thread_count $threads
set iterations [expr {[info exists ::env(TOP_ROUTE_ITERATIONS)] ? $::env(TOP_ROUTE_ITERATIONS) : 8}]
detailed_route -output_drc $top_build/route_drc.rpt -output_maze $top_build/route_maze.log \
  -droute_end_iter $iterations -verbose 1
write_db $top_build/routed.odb

# Keep the router's wires with their patches
# Extraction drops the router's patches from the database, which left
# sign-off with thousands of M2 minimum-area markers and missing wires. The
# patch stage starts from this copy and takes the trim's threshold swaps from
# trim_swaps.txt.
file copy -force $top_build/routed.odb $top_build/routed_wires.odb
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Trim the clock groups on the extracted routes
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_build/routed.spef
read_spef -corner slow $top_build/routed.spef
read_spef -corner fast $top_build/routed.spef
report_taps "route: extracted"
report_corner_slack "route: extracted" {slow fast}
source flow/top/trim.tcl
report_corner_slack "route: after the clock trim" {slow fast}
report_tns
write_db $top_build/routed.odb

# Record the trim's threshold swaps
set stream [open $top_build/trim_swaps.txt w]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before [$inst getName]] ne $master} {
    puts $stream [list [$inst getName] $master]
    incr swapped
  }
}
close $stream
puts "route: $swapped threshold swaps written to $top_build/trim_swaps.txt"
puts "route: wrote $top_build/routed.odb"

# Count what the router left
set markers 0
if {[file exists $top_build/route_drc.rpt]} {
  set stream [open $top_build/route_drc.rpt r]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $stream
}
puts "route: $markers router violations left"
