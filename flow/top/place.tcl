# Top global placement

# Load the floorplan
source flow/top/setup.tcl
source flow/common/scan_stitch.tcl
read_top_lefs
read_top_libs
read_db $top_build/floorplan.odb
read_sdc constraints/dcc_func.sdc
set_top_rc
set_top_dont_use
set block [ord::get_db_block]

# Free the test controls
# Under case analysis the repair skips scan_en and test_mode, which fan out to
# every scan register and clock gate. They are held only by sign-off's modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Align the slices' registers with the top's before the tree
# Each slice view counts the slice's own tree into its arcs, and the strip
# branch will be delayed to match it. With ideal clocks, the slices' clock
# pins are therefore set early by that insertion delay, so that placement sees
# the timing that the tree will give.
set slice_insertion [expr {[info exists ::env(SLICE_INSERTION)] ? $::env(SLICE_INSERTION) : 0}]
set_clock_latency -$slice_insertion [get_pins u_slice*/clk]

# Buffer the ports
# Each port gets one buffer, which the placer pulls into the edge column
# between the pin and the slice.
puts "place: buffering the ports"
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Give every constant load its own tie cell
# One TIELO drove all 199 constant output bits, 1.5 ns of slew at its loads.
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H

# Find the strip and the channels
# The strip is centred on the ledger SRAMs, and each slice's channel lies
# between its strip-facing edge and the next macro.
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach index {0 1 2 3} {
  set slice_box($index) [box_of [$block findInst u_slice$index]]
}
set strip_height [ord::microns_to_dbu 92.0]
set sram_box [box_of [lindex [instances_of fakeram7_256x256] 0]]
set strip_centre [expr {([lindex $sram_box 1] + [lindex $sram_box 3]) / 2}]
set strip_bottom [expr {$strip_centre - $strip_height / 2}]
set strip_top [expr {$strip_centre + $strip_height / 2}]
set left [lindex $slice_box(0) 0]
set right [lindex $slice_box(0) 2]
set channel(0) [list $left [lindex $slice_box(1) 3] $right [lindex $slice_box(0) 1]]
set channel(1) [list $left $strip_top $right [lindex $slice_box(1) 1]]
set channel(2) [list $left [lindex $slice_box(2) 3] $right $strip_bottom]
set channel(3) [list $left [lindex $slice_box(3) 3] $right [lindex $slice_box(2) 1]]

# Fence a set of registers into a box
# Instance names keep the netlist's escapes, which are dropped before the match.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "place: fence %s holds %d cells in (%.2f %.2f) (%.2f %.2f)" $name $members \
    {*}[lmap value $box {ord::dbu_to_microns $value}]]
  return $group
}

# Add the gates that serve only a fence's registers
# A gate left out would be placed beside its registers inside the fence, and
# legalization could then find no row for it outside. A gate joins when every
# other cell on its nets is a member or a macro; high-fanout nets such as the
# clock, reset and scan enable do not count.
proc grow_fences {groups} {
  set block [ord::get_db_block]
  set joined 0
  foreach pass {1 2 3} {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set owner {}
      set alone 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} continue
          set other_group [$other_inst getGroup]
          if {$other_group eq "NULL" || ($owner ne {} && $owner ne $other_group)} {
            set alone 0
            break
          }
          set owner $other_group
        }
        if {!$alone} break
      }
      if {$alone && $owner ne {}} {
        $owner addInst $inst
        incr joined
      }
    }
  }
  puts "place: $joined gates joined the fences of their registers"
}

# Fence each slice's channel registers beside its strip-facing edge
# The ledger, drain and fence ports are registered once in the channel next
# to the slice, so that every slice sees the same ledger latency.
set groups {}
foreach index {0 1 2 3} {
  lappend groups [fence channel$index $channel($index) [list "g_channel\\\[$index\\\].u_channel*"]]
}

# Fence the AXI4-Lite registers at the strip's west end
# The divider, the test clock mux and the reset synchronizer join them, next
# to the clock pin, so that the mux's small output stage drives a short wire
# into the AXI4-Lite tree.
set axil_box [list $left $strip_bottom [expr {$left + [ord::microns_to_dbu 30.0]}] $strip_top]
lappend groups [fence axil $axil_box {u_registers.* u_clock_divider.* u_clock_mux.* u_axil_reset_sync.*}]
grow_fences $groups

# Place the cells
# The rows hold little logic, so the target density keeps the strip's logic
# together instead of spreading it over every channel and column.
puts "place: global placement"
global_placement -density 0.6 -pad_left 0 -pad_right 0 -max_phi_coef 1.02

# Keep the divider's register off the chains
# The H-tree clocks it from an earlier point of the tree than every other
# register, so a chain hop from it would need hundreds of ps of hold buffers,
# and test mode bypasses the divided clock anyway. It goes back to the plain
# register of the same drive, in the fence it stood in.
foreach inst [$block getInsts] {
  if {![string match u_clock_divider.toggle* [$inst getName]]} continue
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set master_name [string map {SDFHx DFFHQNx} [[$inst getMaster] getName]]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  foreach {pin net} $connections {
    [$plain findITerm $pin] connect $net
  }
  $plain setLocation {*}$location
  $plain setPlacementStatus PLACED
  [$block findGroup axil] addInst $plain
  puts "place: $name stays off the scan chains"
}

# Stitch the top's own chains through the strip and channel registers
set top_chains [stitch_scan_chains 4 scan_in scan_out 32]
write_scan_chains $top_chains scan_in scan_out $top_build/scan_chains.txt 32

# Buffer each of the top's scan ports at its pin
# The scan ports had no loads or only a tie when the ports were buffered, and
# the stitch connects them straight to the chains' ends. An input keeps its
# port's net, whose loads move behind the buffer, because a net named after
# an input port that a buffer drove would fight the port in the netlist.
proc buffer_port {name index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$name\[$index\]"]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}${index}_buffer]
  set inner_net [odb::dbNet_create $block ${name}${index}_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    $bterm disconnect
    $bterm connect $inner_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  }
  lassign [$bterm getFirstPinLocation] - x y
  $buffer setLocation [expr {max($x, [ord::microns_to_dbu 1.2])}] $y
  $buffer setPlacementStatus PLACED
}
foreach index {32 33 34 35} {
  buffer_port scan_in $index
  buffer_port scan_out $index
}

# Remove the scan outputs' old tie cells
# The stitch takes each port off its tie's port buffer, which leaves the tie
# without a load.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    puts "place: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Repair slew and fanout
puts "place: repair"
estimate_parasitics -placement
repair_design

# Move cells off the macros and into the fences they stand in
move_off_macros
join_fences
keep_port_nets

# Legalize
puts "place: legalization"
detailed_placement
check_placement -verbose

# Report the strip's use of its rows
set strip_rows 0.0
set strip_cells 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} {
    set strip_rows [expr {$strip_rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y >= $strip_bottom && $y < $strip_top} {
    set strip_cells [expr {$strip_cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "place: strip rows %.1f um2, cells %.1f um2, utilization %.1f%%" \
  $strip_rows $strip_cells [expr {100.0 * $strip_cells / $strip_rows}]]

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_design_area
write_db $top_build/placed.odb
puts "place: wrote $top_build/placed.odb"
