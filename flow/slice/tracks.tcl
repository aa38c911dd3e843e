# Slice track budget
# Counts, at every gcell boundary across the slice, the east-west global route
# segments that cross it on M2, M4 and M6, and the tracks of each layer that are free of
# supply straps and SRAM obstructions there. An obstruction blocks a track at
# a cut only if it covers both gcells beside the cut, as the global router
# sees it. The SRAM band is the data SRAMs' height with their halo, and the
# logic band is the rest of the core.
proc report_track_budget {segment_file band_split report_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layers {M2 M4 M6}
  set core [$block getCoreArea]
  set split [ord::microns_to_dbu $band_split]
  set bands [list logic [$core yMin] $split sram $split [$core yMax]]

  # Count the segments that cross each boundary
  # Segments run between gcell centres, so each one adds one at its west end
  # and takes one away at its east end.
  set boundaries [dict create]
  set stream [open $segment_file r]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 6} continue
    lassign $line x1 y1 layer x2 y2 layer2
    if {$layer ne $layer2 || $y1 != $y2 || $x1 == $x2} continue
    if {[lsearch -exact $layers $layer] < 0} continue
    if {$x1 > $x2} {
      lassign [list $x2 $x1] x1 x2
    }
    dict set boundaries $x1 1
    dict set boundaries $x2 1
    set band [expr {$y1 < $split ? "logic" : "sram"}]
    incr starts($band,$layer,$x1)
    incr ends($band,$layer,$x2)
  }
  close $stream
  set centres [lsort -integer [dict keys $boundaries]]
  foreach {band low high} $bands {
    foreach layer $layers {
      set active 0
      foreach centre $centres {
        if {[info exists ends($band,$layer,$centre)]} {
          incr active -$ends($band,$layer,$centre)
        }
        if {[info exists starts($band,$layer,$centre)]} {
          incr active $starts($band,$layer,$centre)
        }
        set crossing($band,$layer,$centre) $active
      }
    }
  }
  set gcell [expr {[lindex $centres 2] - [lindex $centres 1]}]
  set cuts [lrange $centres 0 end-1]

  # Collect the obstructions of each layer
  foreach layer $layers {
    set blocked($layer) {}
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set name [[$box getTechLayer] getName]
        if {[info exists blocked($name)]} {
          lappend blocked($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction isVia]} continue
      set name [[$obstruction getTechLayer] getName]
      if {[info exists blocked($name)]} {
        lappend blocked($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Walk the cuts and keep the worst of each band and layer
  set clearance [ord::microns_to_dbu 0.02]
  set lines {}
  lappend lines [format "%-6s %-5s %9s %7s %6s %6s %6s" band layer cut_um tracks free wires use]
  set worst_use 0.0
  foreach {band low high} $bands {
    foreach layer $layers {
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      set tracks {}
      foreach y [$grid getGridY] {
        if {$y >= $low && $y < $high} {
          lappend tracks $y
        }
      }
      set worst {0 0 0 0 -1.0}
      foreach cut $cuts {
        set spans {}
        foreach box $blocked($layer) {
          lassign $box bx1 by1 bx2 by2
          if {$cut - $gcell / 2 >= $bx1 && $cut + 3 * $gcell / 2 <= $bx2} {
            lappend spans [list [expr {$by1 - $clearance}] [expr {$by2 + $clearance}]]
          }
        }
        set spans [lsort -integer -index 0 $spans]
        set free 0
        set index 0
        set count [llength $spans]
        set reach -1
        foreach y $tracks {
          while {$index < $count && [lindex $spans $index 0] < $y} {
            set reach [expr {max($reach, [lindex $spans $index 1])}]
            incr index
          }
          if {$y >= $reach} {
            incr free
          }
        }
        set wires $crossing($band,$layer,$cut)
        set cut_x [expr {$cut + $gcell / 2}]
        set use [expr {$free > 0 ? double($wires) / $free : ($wires > 0 ? 9.99 : 0.0)}]
        if {$use > [lindex $worst 4]} {
          set worst [list $cut_x [llength $tracks] $free $wires $use]
        }
      }
      lassign $worst cut total free wires use
      set worst_use [expr {max($worst_use, $use)}]
      lappend lines [format "%-6s %-5s %9.2f %7d %6d %6d %5.0f%%" \
        $band $layer [ord::dbu_to_microns $cut] $total $free $wires [expr {100 * $use}]]
    }
  }
  set report [open $report_file w]
  foreach line $lines {
    puts "tracks: $line"
    puts $report $line
  }
  close $report
  return $worst_use
}
