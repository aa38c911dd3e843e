# Top pin placement

# Set the pin sizes
set pin_depth 0.6
set pin_widths {M4 0.024 M6 0.032}
set pin_inset 1.58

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

# Free track centres of a horizontal layer between two heights, in microns
proc free_tracks {layer_name step low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridY]

  # Find the supply straps on the layer
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }

  # Keep the tracks clear of the straps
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

# Spread pins evenly over the free tracks of one edge span
# Pins use every third M4 track and every second M6 track. Names are given
# from north to south, or from south to north for a mirrored slice, whose
# edge pins run the other way.
proc place_span_pins {side names low high direction} {
  global pin_depth pin_widths die_width
  set slots [concat [free_tracks M4 3 $low $high] [free_tracks M6 2 $low $high]]
  set slots [lsort -real -index 0 $slots]
  if {$direction eq "north_to_south"} {
    set slots [lreverse $slots]
  }
  set count [llength $names]
  set available [llength $slots]
  if {$count > $available} {
    error "pins: $count pins for $available tracks on the $side edge between $low and $high"
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {($index * $available) / $count}]] position layer
    set x [expr {$side eq "west" ? $pin_depth / 2 : $die_width - $pin_depth / 2}]
    place_pin -pin_name $name -layer $layer -location [list $x $position] \
      -pin_size [list $pin_depth [dict get $pin_widths $layer]]
    incr index
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um over %d free tracks" \
    $count $side $low $high $available]
}

# Place the fabric and memory-side pins in each slice's span
# Each slice's fabric pins sit on the west edge and its memory-side pins on
# the east edge, in the same order as the slice's own edge pins, so every
# port runs straight through its buffer to the slice.
foreach index {0 1 2 3} {
  set direction [expr {$index < 2 ? "north_to_south" : "south_to_north"}]
  set low [expr {$slice_y($index) + $pin_inset}]
  set high [expr {$slice_y($index) + $slice_height - $pin_inset}]
  set west_pins [concat [ports_matching fab${index}_in_*] [ports_matching fab${index}_out_*]]
  place_span_pins west $west_pins $low $high $direction
  set east_pins [concat [ports_matching mem${index}_cmd_*] [ports_matching mem${index}_rd_*] \
    [ports_matching mem${index}_ack_*]]
  place_span_pins east $east_pins $low $high $direction
}

# Place the clock pin at the strip's centre
# The clock runs from here to the root on M6, so the pin takes the free M6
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
place_pin -pin_name clk -layer M6 -location [list [expr {$pin_depth / 2}] $clock_track] \
  -pin_size [list $pin_depth 0.032]
puts "pins: clk at 0 $clock_track on M6"

# Place the AXI4-Lite pins north of the clock and the test pins south
set axil_pins [ports_matching {axil_* s_axil_*}]
place_span_pins west $axil_pins [expr {$centre_y + 2.0}] [expr {$strip_top - $pin_inset}] north_to_south
set test_pins [ports_matching {rst_n test_mode scan_en scan_in* scan_out*}]
place_span_pins west $test_pins [expr {$strip_bottom + $pin_inset}] [expr {$centre_y - 2.0}] north_to_south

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
