# Slice floorplan and scan check

# Read the placed slice
# CHECK_DATABASE names another database.
source flow/slice/setup.tcl
source flow/slice/settings.tcl
set database $slice_build/placed.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
puts "check_floorplan: reading $database"
read_slice_lefs
read_db $database
set block [ord::get_db_block]

# Read the rows of this check in signoff/pending
# A row waives one item, named floorplan-check/ and the item in lower case
# with hyphens between its words.
set waivers [dict create]
if {[file exists signoff/pending]} {
  set pending [open signoff/pending r]
  foreach row [split [read $pending] \n] {
    set key [lindex [regexp -inline {^\S+} $row] 0]
    if {$key eq "floorplan-check" || [string match floorplan-check/* $key]} {
      dict set waivers $key 0
    }
  }
  close $pending
}

# Report one item as ok, listed or FAIL
set items 0
set failures 0
set listed 0
proc judge {item passed detail} {
  global items failures listed waivers
  incr items
  set key floorplan-check/[string trim [regsub -all {[^a-z0-9]+} [string tolower $item] -] -]
  if {$passed} {
    puts "check_floorplan: ok     $item ($detail)"
  } elseif {[dict exists $waivers $key]} {
    puts "check_floorplan: listed $item ($detail) under $key"
    dict set waivers $key 1
    incr listed
  } else {
    puts "check_floorplan: FAIL   $item ($detail)"
    incr failures
  }
}

# Set the floorplan targets
set target_utilization 0.53
set target_aspect 1.5
set placed_utilization_limit 0.60
set target_halo 2.0
set target_chains 8
set target_top_layer M6
set pin_density_limit 14.0

# Check the flow's settings
judge "utilization setting" [expr {abs($utilization - $target_utilization) < 1e-6}] "$utilization"
judge "aspect setting" [expr {abs($aspect_ratio - $target_aspect) < 1e-6}] "$aspect_ratio"
judge "halo setting" [expr {$macro_halo >= $target_halo}] "$macro_halo um"
judge "scan chain setting" [expr {$scan_chains == $target_chains}] "$scan_chains chains"
judge "top routing layer setting" [expr {$top_routing_layer eq $target_top_layer}] "$top_routing_layer"
foreach {label range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  judge "$label routing layers" [expr {[regexp {^M[1-6]$} $low] && $high eq $target_top_layer}] "$range"
}

# Measure the die, core and areas
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {$die_width / $die_height}]
judge "die shape" [expr {abs($aspect - $target_aspect) < 0.05}] [format "%.2f by %.2f um, %.3f:1" $die_width $die_height $aspect]
judge "placed utilization" [expr {$placed_utilization >= $target_utilization - 0.02 && $placed_utilization <= $placed_utilization_limit}] \
  [format "%.1f%% of the core, from %.0f%% at the start, at most %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $target_utilization}] [expr {100 * $placed_utilization_limit}]]

# Check the SRAM places and orientations
# The data SRAMs sit flush with the north edge of the core, away from the
# strip, with their pin edges facing each other: the western one mirrored
# (MY), the eastern one in R0. The read-tracker SRAMs face west near the
# east edge.
set data {}
set trackers {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend data $inst }
    fakeram7_64x28 { lappend trackers $inst }
  }
}
judge "SRAM count" [expr {[llength $data] == 2 && [llength $trackers] == 2 && [llength $macros] == 4}] \
  "[llength $data] of 64x256, [llength $trackers] of 64x28, [llength $macros] in all"
if {[llength $data] == 2} {
  set data [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $data]
  lassign $data west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  judge "data SRAM orientations" [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
    "[$west getOrient] west, [$east getOrient] east"
  set gap_top [expr {[ord::dbu_to_microns [$core yMax]] - max([ord::dbu_to_microns [$west_box yMax]], [ord::dbu_to_microns [$east_box yMax]])}]
  judge "data SRAMs at the north edge" [expr {$gap_top >= 0 && $gap_top < 0.05 && [$west_box yMin] == [$east_box yMin]}] \
    [format "%.3f um below the core's top" $gap_top]
  set channel [ord::dbu_to_microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  set channel_centre [ord::dbu_to_microns [expr {([$east_box xMin] + [$west_box xMax]) / 2}]]
  judge "data channel" [expr {abs($channel - $data_channel) < 0.1 && abs($channel_centre - $die_width / 2) < 1.0}] \
    [format "%.2f um wide, centred at %.2f um" $channel $channel_centre]
}
foreach inst $trackers {
  set box [$inst getBBox]
  set east_gap [ord::dbu_to_microns [expr {[$core xMax] - [$box xMax]}]]
  judge "read-tracker SRAM [$inst getName]" [expr {[$inst getOrient] eq "R0" && $east_gap <= $port_column + 0.5}] \
    [format "%s, %.2f um from the east edge of the core" [$inst getOrient] $east_gap]
}

# Check that the data channel holds no rows
# It is left to the wires that leave the SRAM pin edges.
if {[llength $data] == 2} {
  set channel_rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$east_box xMin] && [$row_box xMax] > [$west_box xMax] && [$row_box yMax] > [$west_box yMin]} {
      incr channel_rows
    }
  }
  judge "data channel rows" [expr {$channel_rows == 0}] "$channel_rows rows between the data SRAMs"
}

# Check the keep-outs
# No standard cell and no row may enter the halo around an SRAM, and rows
# just south of the clock pin must be held for the root buffer.
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
set rows_inside 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr rows_inside
    }
  }
}
judge "SRAM halos" [expr {$intruders == 0 && $rows_inside == 0}] "$intruders cells and $rows_inside rows inside $macro_halo um"

# Check the pins by interface
proc pin_side {name} {
  foreach {side patterns} {
    west {fab_in_* fab_out_*}
    east {mem_cmd_* mem_rd_* mem_ack_*}
    south {rst_n test_mode scan_en scan_in* scan_out* slice_id* ldg_* drn_* ord_* cfg_* stat_*}
    centre {clk}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}
set wrong {}
set layers_used [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} continue
  set side [pin_side $name]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend wrong "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  dict lappend layers_used $side $layer
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend positions($side) [expr {$side eq "south" ? $x : $y}]
  switch $side {
    west { set placed [expr {[$box xMin] == [$die xMin] && ($layer eq "M4" || $layer eq "M6")}] }
    east { set placed [expr {[$box xMax] == [$die xMax] && ($layer eq "M4" || $layer eq "M6")}] }
    south { set placed [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}] }
    centre {
      set placed [expr {$layer eq "M6" && abs([ord::dbu_to_microns $x] - $die_width / 2) < 1.0 && abs([ord::dbu_to_microns $y] - $die_height / 2) < 2.0}]
    }
    default { set placed 0 }
  }
  if {!$placed} {
    lappend wrong "$name ($side, $layer at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y])"
  }
}
judge "pin sides" [expr {[llength $wrong] == 0}] \
  "[llength $wrong] misplaced[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]"

# Check the pin density of each edge
# The densest 5 um of each edge is held to the limit.
foreach side {west east south} {
  if {![info exists positions($side)]} {
    judge "$side pin density" 0 "no pins"
    continue
  }
  set sorted [lsort -integer $positions($side)]
  set window [ord::microns_to_dbu 5.0]
  set densest 0
  set first 0
  for {set last 0} {$last < [llength $sorted]} {incr last} {
    while {[lindex $sorted $last] - [lindex $sorted $first] >= $window} {
      incr first
    }
    set densest [expr {max($densest, $last - $first + 1)}]
  }
  set span [ord::dbu_to_microns [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  judge "$side pin density" [expr {$densest / 5.0 <= $pin_density_limit}] \
    [format "%d pins over %.1f um, densest %.1f a micron, on %s" [llength $sorted] $span [expr {$densest / 5.0}] [lsort -unique [dict get $layers_used $side]]]
}

# Check the root buffer's rows
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_box [lindex [$clock_pin getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set held 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $clock_x && [$box xMax] >= $clock_x && [$box yMax] <= $clock_y && $clock_y - [$box yMax] <= [ord::microns_to_dbu 4.0]} {
    set held 1
  }
}
judge "root buffer rows" $held "held just south of the clock pin"

# Check the supply straps and the routing layers
set top_number [string range $target_top_layer 1 end]
set above 0
set supply_pin_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_number} {
        incr above
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pin_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
judge "supply layers" [expr {$above == 0 && $supply_pin_layers eq $target_top_layer}] \
  "$above shapes above $target_top_layer, supply pins on [expr {[llength $supply_pin_layers] ? $supply_pin_layers : "none"}]"
set routed_above 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_number} {
      incr routed_above
    }
  }
}
judge "signal wires" [expr {$routed_above == 0}] "$routed_above shapes above $target_top_layer"

# Trace the scan chains
# Each chain runs from scan_in[i] through the SI and QN pins of its scan
# registers to scan_out[i], with only buffers or inverters at either end.
set scan_registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_registers
  }
}

# Find the scan registers whose SI a net reaches through buffers alone
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

# Walk each chain from its scan_in port
set lengths {}
set broken {}
set on_chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend broken "chain $chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next [scan_successors $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend broken "chain $chain forks after $length registers"
      break
    }
    set last [lindex $next 0]
    incr length
    if {$length > $scan_registers} {
      lappend broken "chain $chain loops"
      break
    }
    set net [[$last findITerm QN] getNet]
  }

  # Walk back from scan_out through the buffers that repair put on its wire
  set tail [$scan_out getNet]
  for {set step 0} {$step < 20 && $tail ne "NULL" && $tail ne $net} {incr step} {
    set driver ""
    foreach iterm [$tail getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    set tail [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || $tail ne $net} {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend broken "chain $chain ends on a synchronizer first stage"
  }
  lappend lengths $length
  incr on_chains $length
}
set shortest 0
set longest 0
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
}
judge "scan chains" [expr {[llength $broken] == 0 && [llength $lengths] == $target_chains}] \
  "[llength $lengths] traced[expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]"
judge "scan coverage" [expr {$on_chains == $scan_registers && $scan_registers > 0}] "$on_chains of $scan_registers scan registers on the chains"
judge "scan balance" [expr {$longest - $shortest <= 1}] "lengths $shortest to $longest"

# Check that the clock reaches clock pins alone
# The clock is followed from its port through buffers, inverters and clock
# gates. Any other input on those nets (a data, scan or enable pin) fails.
set clock_pins {CLK clk A}
set reached {}
set misused {}
set nets [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact $clock_pins $pin] < 0} {
      lappend misused "[$inst getName]/$pin"
      continue
    }
    set output ""
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output ne "" && $output ne "NULL"} {
      lappend nets $output
    }
  }
}
judge "clock pins only" [expr {[llength $misused] == 0}] \
  "[dict size $seen] clock nets, [llength $misused] data pins on them[expr {[llength $misused] ? ", first [lindex $misused 0]" : ""}]"

# Check that every pending row stands over a failing item
# A row with nothing under it would waive the item the next time it fails.
dict for {key used} $waivers {
  if {!$used} {
    incr items
    incr failures
    puts "check_floorplan: FAIL   pending row $key (no failing item under it)"
  }
}

# Give the verdict
if {$failures} {
  puts "check_floorplan: FAIL ($items items, [expr {$failures + $listed}] failed, $listed of them listed)"
  exit 1
}
if {$listed} {
  puts "check_floorplan: LISTED ($items items, $listed failed, all listed)"
  exit 1
}
puts "check_floorplan: PASS ($items items)"
