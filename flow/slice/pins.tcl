# Slice pin placement
# Edge pins go on every third M4 track and every second M6 track on the west
# and east edges, and on every second M5 track on the south edge. Tracks
# under the M6 and M5 supply straps are skipped.
set pin_widths {M4 0.024 M5 0.024 M6 0.032}

# Ports whose names match any of the patterns, in name order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Free track centres of a layer across an edge, in microns
proc free_tracks {layer_name step low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]

  # Find the supply straps on the layer
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$horizontal} {
          lappend blocked [list [$box yMin] [$box yMax]]
        } else {
          lappend blocked [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  set clearance [ord::microns_to_dbu 0.1]
  set free {}
  set index 0
  foreach track $tracks {
    if {$index % $step == 0} {
      set position [ord::dbu_to_microns $track]
      set clear [expr {$position >= $low && $position <= $high}]
      foreach span $blocked {
        if {$track > [lindex $span 0] - $clearance && $track < [lindex $span 1] + $clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend free [list $position $layer_name]
      }
    }
    incr index
  }
  return $free
}

# Spread pins evenly over the free tracks of an edge
# West and east pins are given from north to south, south pins from west to
# east, so buses keep their order along the edge.
proc place_edge_pins {side names layer_steps} {
  global pin_depth pin_widths die_width die_height core_margin
  set low [expr {$core_margin + 0.5}]
  set high [expr {($side eq "south" ? $die_width : $die_height) - $core_margin - 0.5}]
  set slots {}
  foreach {layer step} $layer_steps {
    lappend slots {*}[free_tracks $layer $step $low $high]
  }
  set slots [lsort -real -index 0 $slots]
  if {$side ne "south"} {
    set slots [lreverse $slots]
  }
  set count [llength $names]
  set available [llength $slots]
  if {$count > $available} {
    error "pins: $count pins for $available tracks on the $side edge"
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {($index * $available) / $count}]] position layer
    set width [dict get $pin_widths $layer]
    switch $side {
      west {
        set location [list [expr {$pin_depth / 2}] $position]
        set size [list $pin_depth $width]
      }
      east {
        set location [list [expr {$die_width - $pin_depth / 2}] $position]
        set size [list $pin_depth $width]
      }
      south {
        set location [list $position [expr {$pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts "pins: $count on the $side edge over $available free tracks"
}

# Fabric ports on the west edge
# Requests sit to the north, beside the write data SRAMs, and responses south.
set west_pins [concat [ports_matching {fab_in_*}] [ports_matching {fab_out_*}]]
place_edge_pins west $west_pins $side_pin_layers

# Memory-side ports on the east edge
set east_pins [concat [ports_matching {mem_cmd_*}] [ports_matching {mem_rd_*}] [ports_matching {mem_ack_*}]]
place_edge_pins east $east_pins $side_pin_layers

# Slice-to-top, test and reset ports on the south edge
set south_pins [ports_matching {rst_n test_mode scan_en scan_in* scan_out* slice_id* ldg_* drn_* ord_* cfg_* stat_*}]
place_edge_pins south $south_pins $south_pin_layers

# Clock pin at the slice's centre
# The top's H-tree tap lands on it from M7, so it is an M6 shape on the free
# track nearest the centre line.
set centre_y [expr {$die_height / 2}]
set clock_track {}
foreach slot [free_tracks M6 1 [expr {$centre_y - 3.0}] [expr {$centre_y + 3.0}]] {
  set distance [expr {abs([lindex $slot 0] - $centre_y)}]
  if {$clock_track eq "" || $distance < $clock_distance} {
    set clock_track [lindex $slot 0]
    set clock_distance $distance
  }
}
set clock_y $clock_track
place_pin -pin_name clk -layer M6 -location [list [expr {$die_width / 2}] $clock_y] -pin_size {1.0 0.032}
puts "pins: clk at [expr {$die_width / 2}] $clock_y on M6"

# Check that every pin is placed
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "pins: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced ports without a pin"
}
