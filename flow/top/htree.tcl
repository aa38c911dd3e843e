# Top clock H-tree

# Load the placed top
source flow/top/setup.tcl
read_top_lefs
read_top_libs
read_db $top_build/placed.odb
read_sdc constraints/dcc_func.sdc
set_top_rc
set block [ord::get_db_block]

# Find the clock net and the slices' taps
set clock_net [[$block findBTerm clk] getNet]
foreach index {0 1 2 3} {
  set tap($index) [[$block findInst u_slice$index] findITerm clk]
  if {[$tap($index) getNet] ne $clock_net} {
    error "htree: u_slice$index/clk is not on the clock port's net"
  }
  lassign [$tap($index) getAvgXY] - tap_x($index) tap_y($index)
}

# Place a fixed clock buffer on the row site nearest a point
proc place_clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x - $width / 2 < [$box xMin] || $x + $width / 2 > [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "htree: no row for $name at $x $y"
  }
  set row [lindex $best 1]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set left [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

# Place the root and the branch buffers
# Each branch sits midway between its two taps, in the channel between them,
# and the root midway between the branches at the strip's centre. Every tap
# is then the same M7 length from the root, on a vertical line through the
# slices' clock pins.
set x $tap_x(0)
set north_y [expr {($tap_y(0) + $tap_y(1)) / 2}]
set south_y [expr {($tap_y(2) + $tap_y(3)) / 2}]
set root_y [expr {($north_y + $south_y) / 2}]
set root [place_clock_buffer clock_root BUFx24_ASAP7_75t_R $x $root_y]
lassign [[$block findBTerm clk] getFirstPinLocation] - pin_x pin_y
set port_buffer [place_clock_buffer clock_port_buffer BUFx12f_ASAP7_75t_R [ord::microns_to_dbu 2.0] $pin_y]
set north [place_clock_buffer clock_branch_north BUFx16f_ASAP7_75t_R $x $north_y]
set south [place_clock_buffer clock_branch_south BUFx16f_ASAP7_75t_R $x $south_y]
puts [format "htree: root at %.2f um, branches at %.2f and %.2f um, taps %.2f %.2f %.2f %.2f um" \
  [ord::dbu_to_microns $root_y] [ord::dbu_to_microns $north_y] [ord::dbu_to_microns $south_y] \
  {*}[lmap index {0 1 2 3} {ord::dbu_to_microns $tap_y($index)}]]

# Place the strip and channel branch drivers
# The strip branch sits beside the root. Each channel's registers get their
# own branch 6 um east of the channel's centre, clear of the H-tree branches,
# so that the far channels are not left at the end of the strip's tree. One
# core driver on the other side of the root feeds the strip and channel
# branches, so that the root drives the two trunks and nothing else.
# These drivers and the strip's tree are LVT, as the slices' trees are, so
# that both sides of the root slow down alike from FF to SS. With RVT the top
# registers came 14.0 ps after the slices' registers at SS and 19.1 ps before
# them at FF (top run r17).
set core_root [place_clock_buffer clock_core_root BUFx16f_ASAP7_75t_L \
  [expr {$x - [ord::microns_to_dbu 2.0]}] $root_y]
set strip [place_clock_buffer clock_strip_branch BUFx12f_ASAP7_75t_L \
  [expr {$x + [ord::microns_to_dbu 2.0]}] $root_y]
foreach index {0 1 2 3} {
  set box [lindex [[$block findRegion channel$index] getBoundaries] 0]
  set channel_branch($index) [place_clock_buffer clock_channel_branch$index BUFx12f_ASAP7_75t_L \
    [expr {([$box xMin] + [$box xMax]) / 2 + [ord::microns_to_dbu 6.0]}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  [$block findGroup channel$index] addInst $channel_branch($index)
}

# Rewire the clock
# The port drives only its buffer at the pin, which drives the root. The
# port's driver is a BUFx4, and every fF on its 85 um wire to the root cost
# about 2 ps at the taps. The root drives the two trunks and the core
# driver, which drives the strip and channel branches. Each trunk branch
# drives its two taps, each channel branch its channel's registers, and the
# strip branch every other sink on the old net.
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}
[$port_buffer findITerm A] connect $clock_net
set port_net [odb::dbNet_create $block clock_port]
[$port_buffer findITerm Y] connect $port_net
[$root findITerm A] connect $port_net
set trunk [odb::dbNet_create $block clock_trunk]
[$root findITerm Y] connect $trunk
foreach buffer [list $north $south $core_root] {
  [$buffer findITerm A] connect $trunk
}
set core_net [odb::dbNet_create $block clock_core]
[$core_root findITerm Y] connect $core_net
foreach buffer [list $strip {*}[lmap index {0 1 2 3} {set channel_branch($index)}]] {
  [$buffer findITerm A] connect $core_net
}
set tap_net(north) [odb::dbNet_create $block clock_tap_north]
set tap_net(south) [odb::dbNet_create $block clock_tap_south]
[$north findITerm Y] connect $tap_net(north)
[$south findITerm Y] connect $tap_net(south)
set strip_net [odb::dbNet_create $block clock_strip]
[$strip findITerm Y] connect $strip_net
set branch_nets [list $strip_net]
foreach index {0 1 2 3} {
  set channel_net($index) [odb::dbNet_create $block clock_channel$index]
  [$channel_branch($index) findITerm Y] connect $channel_net($index)
  lappend branch_nets $channel_net($index)
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {$name in {u_slice0 u_slice1}} {
    $iterm connect $tap_net(north)
  } elseif {$name in {u_slice2 u_slice3}} {
    $iterm connect $tap_net(south)
  } elseif {[regexp {^g_channel\[([0-3])\]\.u_channel/} $name -> index]} {
    $iterm connect $channel_net($index)
  } else {
    $iterm connect $strip_net
  }
}
foreach net [list $clock_net $port_net $trunk $core_net $tap_net(north) $tap_net(south) {*}$branch_nets] {
  $net setSigType CLOCK
}

# Widen the H-tree's wires on M6 and M7
# Three times the minimum width cuts the trunks' resistance, so that the taps
# arrive early enough for the slices' own trees, and M6.W.3 allows no even
# multiple of the minimum. Below M6 the nets keep the default rule, because
# double-width M4 beside the branch buffers' pins broke the router's
# rectangle-only rule. Five tracks of spacing on M7 keep signal wires off the
# trunks, whose coupling at double spacing skewed the taps by 17 ps. The core
# net takes the same rule, since on the default rule it ran on M3 beside
# signal wires and clocked the channel registers up to 42 ps late.
create_ndr -name clock_double -width {M6:M7 0.096} -spacing {M6 0.064 M7 0.32}
set double [[ord::get_db_block] findNonDefaultRule clock_double]
foreach net [list $trunk $tap_net(north) $tap_net(south) $core_net] {
  $net setNonDefaultRule $double
}

# Keep every route at or below M7
set_routing_layers -signal M2-M7 -clock M2-M7

# Legalize around the clock buffers
detailed_placement
check_placement -verbose

# Size up the divided clock's source
# The divider's register, its output inverter and the test clock mux are x1
# cells, which took 250 ps from the divider's clock pin to the AXI4-Lite
# tree. The swaps keep every pin.
set divider_register {}
foreach inst [$block getInsts] {
  if {[string match u_clock_divider.toggle* [$inst getName]]} {
    set divider_register $inst
  }
}
if {$divider_register eq ""} {
  error "htree: no divider register"
}
set divider_output [[$divider_register findITerm QN] getNet]
set resized [list $divider_register DFFHQNx2_ASAP7_75t_R [$block findInst u_clock_mux.u_mux] AO22x2_ASAP7_75t_R]
foreach iterm [$divider_output getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
    lappend resized [$iterm getInst] INVx3_ASAP7_75t_R
  }
}
foreach {inst master_name} $resized {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  puts "htree: [$inst getName] is now $master_name"
}

# Build the strip's tree
# Only the strip and channel branches and the nets behind their clock gates
# and the test clock mux get a tree, so the H-tree is not buffered again.
set tree_nets [lmap net $branch_nets {$net getName}]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICGx* $master_name]} {
    set gated [[$inst findITerm GCLK] getNet]

    # Rename nets inside the kept channel modules
    # The tree builder cannot find a net whose name holds escaped brackets.
    if {[string first "\\" [$gated getName]] >= 0} {
      $gated rename [regsub -all {[^A-Za-z0-9_]+} [string map {"\\" ""} [$gated getName]] _]
    }
    lappend tree_nets [$gated getName]
  }
}
set mux_output [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]
lappend tree_nets [$mux_output getName]

# Hold the forwarded clock's port buffer out of the tree
# The tree builder skips a net that already drives a buffer, so the buffer of
# axil_aclk is taken off the mux output while the tree is built, and then put
# back ahead of the tree.
set forward_input {}
foreach iterm [[[$block findBTerm axil_aclk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set forward_input [[$iterm getInst] findITerm A]
  }
}
if {$forward_input eq "" || [$forward_input getNet] ne $mux_output} {
  error "htree: no port buffer between the clock mux and axil_aclk"
}
$forward_input disconnect

puts "htree: building the strip's tree on $tree_nets"
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -apply_ndr none
$forward_input connect $mux_output

# Remove the tree builder's delay chain
# The tree builder put four BUFx12f delay buffers between the clock mux and
# the AXI4-Lite tree, 130 ps that brought those registers 120 ps after the
# core registers. Their loads go back on the mux output.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "htree: $removed delay buffers of the tree builder removed"

# Legalize the tree
move_off_macros
join_fences
detailed_placement
check_placement -verbose

# Time the built tree at the slow corner
# The H-tree nets are estimated as M7 wires.
set ::clock_tree_built 1
read_sdc constraints/dcc_func.sdc
set_wire_rc -clock -layer M7
estimate_parasitics -placement
report_worst_slack -max

# Rising arrival of the clock at a pin, in ps
# It is taken midway between the early and the late arrival, as the mean
# arrival of the registers is. Timing is brought up to date first, because
# the path iterator reads whatever arrivals are stored, and none after an
# edit.
proc clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {[dict size $found] == 0} {
    error "htree: no clock arrives at $pin_name"
  }
  return [sta::time_sta_ui [lindex [dict get $found [lindex [dict keys $found] 0]] 1]]
}

# Mean arrival at the taps
proc tap_mean {} {
  set total 0.0
  foreach index {0 1 2 3} {
    set total [expr {$total + [clock_arrival u_slice$index/clk]}]
  }
  return [expr {$total / 4}]
}

# Registers behind a clock net, through buffers and clock gates
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set output {}
    if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
      lappend found [string map {\\ {}} [$inst getName]]
    } elseif {[string match BUF* $master_name]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master_name]} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output ne "" && $output ne "NULL"} {
      set found [concat $found [registers_behind $output]]
    }
  }
  return $found
}

# Mean arrival of each group of registers, in ps
# groups is a dictionary of name lists; a group with no timed register is left out.
proc group_means {clock groups} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    return {}
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set arrival([get_full_name [$pin instance]]) [sta::time_sta_ui [lindex $corners 1]]
  }
  set means {}
  dict for {group names} $groups {
    set times {}
    foreach name $names {
      if {[info exists arrival($name)]} {
        lappend times $arrival($name)
      }
    }
    if {[llength $times]} {
      dict set means $group [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
    }
  }
  return $means
}

# Put delay buffers in series ahead of a clock pin
# They stand at the pin and are legalized later. They are SLVT, whose delay
# grows from FF to SS less than LVT's, so that a branch with its delay
# buffers slows down as the slices' trees do. With LVT buffers the branches
# balanced at SS came 21.8 ps early at FF on placement estimates, and 14.2 ps
# with SLVT (top run r17's placement). The route stage's trim can still move
# each one to a slower flavour.
proc delay_ahead {inst pin_name count {master_name BUFx4_ASAP7_75t_SL}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set base [regsub -all {[^A-Za-z0-9_]+} [string map {\\ {}} [$inst getName]] _]
  for {set step 0} {$step < $count} {incr step} {
    set pin [$inst findITerm $pin_name]
    set index [incr ::delay_count]
    set delay_net [odb::dbNet_create $block ${base}_delay$index]
    set buffer [odb::dbInst_create $block $master ${base}_delay${index}_buffer]
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $delay_net
    [$buffer findITerm Y] connect $delay_net
    $delay_net setSigType CLOCK
    lassign [$pin getAvgXY] - pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}
set delay_count 0

# Delay one group of registers to a target arrival
# A first buffer measures the stage, and the rest go in at once. Single
# buffers follow while the group is still more than half a stage early.
proc delay_group {label inst pin_name clock names target} {
  set early [expr {$target - [dict get [group_means $clock [dict create $label $names]] $label]}]
  set stage 30.0
  set added 0
  if {$early > $stage / 2} {
    delay_ahead $inst $pin_name 1
    set added 1
    set after [expr {$target - [dict get [group_means $clock [dict create $label $names]] $label]}]
    set stage [expr {max($early - $after, 5.0)}]
    set early $after
    set more [expr {int(round($early / $stage))}]
    if {$more > 0} {
      delay_ahead $inst $pin_name $more
      incr added $more
      set early [expr {$target - [dict get [group_means $clock [dict create $label $names]] $label]}]
    }
    while {$early > $stage / 2 && $added < 20} {
      delay_ahead $inst $pin_name 1
      incr added
      set early [expr {$target - [dict get [group_means $clock [dict create $label $names]] $label]}]
    }
  }
  puts [format "htree: %s, %d registers, %.1f ps before the target after %d delay buffers" \
    $label [llength $names] $early $added]
  return $added
}

# Group the top's core registers by branch
# The divider's register is clocked apart and stays out of every group.
set branches [dict create strip $strip]
foreach index {0 1 2 3} {
  dict set branches channel$index $channel_branch($index)
}
set groups {}
dict for {label driver} $branches {
  set names {}
  foreach name [registers_behind [[$driver findITerm Y] getNet]] {
    if {![string match u_clock_divider.* $name]} {
      lappend names $name
    }
  }
  dict set groups $label $names
}

# Clock the divider from the clock port
# The AXI4-Lite registers sit behind the divider, the test clock mux and their
# own tree, about 430 ps at SS, so the divider takes the earliest clock there
# is, and the core registers are matched to the AXI4-Lite registers where
# those are later. The divider has a buffer of its own, because its 46 um of
# wire on the net into the root made the taps 39 ps later.
set divider [lindex [get_cells -hierarchical *clock_divider*toggle*] 0]
set divider_clock [[sta::sta_to_db_inst $divider] findITerm CLK]
set divider_tap [place_clock_buffer clock_divider_tap BUFx8_ASAP7_75t_R [ord::microns_to_dbu 4.0] $pin_y]
$divider_tap setPlacementStatus PLACED
set divider_net [odb::dbNet_create $block clock_divider]
$divider_net setSigType CLOCK
[$divider_tap findITerm A] connect $clock_net
[$divider_tap findITerm Y] connect $divider_net
$divider_clock disconnect
$divider_clock connect $divider_net
estimate_parasitics -placement

# Match the branches to the slices' registers
# Each slice view counts its own tree into its arcs, so the slices' port
# registers are clocked SLICE_INSERTION after their tap. While a branch's
# registers or the AXI4-Lite registers are later than that, buffers go ahead
# of both H-tree branches. Then every branch that is early gets buffers ahead
# of its driver.
set slice_insertion [expr {[info exists ::env(SLICE_INSERTION)] ? $::env(SLICE_INSERTION) : 0}]
set branch_count 0
set tap_stage 30.0
while {$branch_count < 20} {
  set latest [tcl::mathfunc::max {*}[dict values [group_means clk $groups]] [mean_clock_arrival axil_clk]]
  set target [expr {[tap_mean] + $slice_insertion}]
  puts [format "htree: latest branch at %.1f ps, slices' registers at %.1f ps" $latest $target]
  if {$target >= $latest - $tap_stage / 2} break
  foreach branch [list $north $south] {
    delay_ahead $branch A 1
  }
  incr branch_count
  set tap_stage [expr {max([tap_mean] + $slice_insertion - $target, 5.0)}]
}
puts "htree: $branch_count delay buffers ahead of each H-tree branch"
set target [expr {[tap_mean] + $slice_insertion}]
dict for {label driver} $branches {
  delay_group $label $driver A clk [dict get $groups $label] $target
}

# Move a late clock gate up the tree that feeds it
# A gate hangs at a leaf of the tree above it and its own tree comes on top,
# which put the ledger's tag registers 55 ps after the top's mean. While its
# registers are late, the gate's clock pin moves to the input of the buffer
# that drives it, up to the strip or channel branch's net.
proc raise_gate {label inst clock names stop_nets target} {
  set clock_pin [$inst findITerm CLK]
  set raised 0
  while {1} {
    sta::worst_slack_cmd max
    set late [expr {[dict get [group_means $clock [dict create $label $names]] $label] - $target}]
    set net [$clock_pin getNet]
    if {$late <= 0.0 || [$net getName] in $stop_nets} break
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    incr raised
  }
  puts [format "htree: %s raised %d buffers, %.1f ps after its target" $label $raised $late]
}

# Balance the gated branches
# The tree builder does not balance a gated branch against the free tree, and
# the channels' gated registers came out up to 60 ps early. Late gates are
# raised first, and then buffers go ahead of each clock gate until its
# registers arrive with the slices' registers, or on the divided clock with
# the mean of its registers.
set stop_nets [lmap net $branch_nets {$net getName}]
set core_target [expr {[tap_mean] + $slice_insertion}]
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set names [registers_behind [[$inst findITerm GCLK] getNet]]
  set label [string map {\\ {}} [$inst getName]]
  foreach clock {clk axil_clk} {
    if {[dict size [group_means $clock [dict create $label $names]]]} {
      set gate_target [expr {$clock eq "clk" ? $core_target : [mean_clock_arrival $clock]}]
      raise_gate $label $inst $clock $names $stop_nets $gate_target
      delay_group $label $inst CLK $clock $names $gate_target
      break
    }
  }
}

# Bring the ledger SRAMs' clocks to the slices' registers
# The tree builder clocks the SRAMs from its macro tree, 50 to 60 ps before
# the registers, so buffers go ahead of each SRAM's clock pin until it is
# less than 25 ps early. The buffers are SLVT, whose delay grows from FF to SS
# about as the slices' trees do (1.55 times against 1.65, where LVT grows
# 1.76 times), so that the SRAMs meet the slices' registers at both corners.
# Routed, the SRAM clocks came 5 to 12 ps later than these placement
# estimates, and the trim cannot speed an SLVT buffer up, so the chain stops
# early: at 15 ps the mask SRAM came 24.1 ps late at SS (top run r18).
set target [expr {[tap_mean] + $slice_insertion}]
foreach sram [concat [instances_of fakeram7_256x256] [instances_of fakeram_256x128]] {
  set pin_name [$sram getName]/clk
  set added 0
  while {$added < 6 && $target - [clock_arrival $pin_name] > 25.0} {
    delay_ahead $sram clk 1 BUFx4_ASAP7_75t_SL
    incr added
  }
  puts [format "htree: ledger SRAM %s, %.1f ps before the target after %d delay buffers" \
    [$sram getName] [expr {$target - [clock_arrival $pin_name]}] $added]
}

# Legalize the SRAM delay buffers
move_off_macros
join_fences
detailed_placement
estimate_parasitics -placement
puts [format "htree: top registers at %.1f ps, slices' registers at %.1f ps" \
  [mean_clock_arrival clk] [expr {[tap_mean] + $slice_insertion}]]

# Move the divider to the latest node that leaves the AXI4-Lite registers early
# The nodes are taken from the clock port down the strip branch. The
# divider's buffer moves with its input, beside the node's driver, so the
# nets of the H-tree carry no more than its input pin. Each node is timed
# there, because the buffer's wire and input slew change with the node.
# Delay buffers ahead of the divider's buffer then bring the AXI4-Lite
# registers to the core registers.
set nodes [list [$port_buffer findITerm A] [$port_buffer findITerm Y] [$root findITerm Y] [$core_root findITerm Y]]
set net [[$strip findITerm A] getNet]
set chain {}
while {$net ne $core_net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set chain [linsert $chain 0 $iterm]
      set net [[[$iterm getInst] findITerm A] getNet]
      break
    }
  }
}
lappend nodes {*}$chain
set tap_input [$divider_tap findITerm A]

# Clock the divider's buffer from one node
proc clock_divider_from {node} {
  global divider_tap tap_input
  $tap_input disconnect
  $tap_input connect [$node getNet]
  $divider_tap setLocation {*}[[$node getInst] getLocation]
  estimate_parasitics -placement
}

# Take the latest node that keeps the AXI4-Lite registers early
set chosen [lindex $nodes 0]
foreach node $nodes {
  clock_divider_from $node
  if {[mean_clock_arrival axil_clk] > [mean_clock_arrival clk]} break
  set chosen $node
}
clock_divider_from $chosen

# Delay the AXI4-Lite registers to the core registers
set axil_names {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] axil_clk] {
  lappend axil_names [get_full_name [$pin instance]]
}
delay_group axil $divider_tap A axil_clk $axil_names [mean_clock_arrival clk]
puts [format "htree: divider clocked from %s, AXI4-Lite registers at %.1f ps, core registers at %.1f ps" \
  [[$chosen getNet] getName] [mean_clock_arrival axil_clk] [mean_clock_arrival clk]]

# Legalize the delay buffers
join_fences
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing with the slices' registers where their views put them
report_worst_slack -max
report_tns
report_worst_slack -min

# Report the tap arrivals
set arrivals {}
foreach index {0 1 2 3} {
  set arrival [clock_arrival u_slice$index/clk]
  lappend arrivals $arrival
  puts [format "htree: tap u_slice%d arrives at %.1f ps" $index $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "htree: tap arrival spread %.1f ps" $spread]
foreach sram [concat [instances_of fakeram7_256x256] [instances_of fakeram_256x128]] {
  puts [format "htree: ledger SRAM %s clock arrives at %.1f ps" [$sram getName] [clock_arrival [$sram getName]/clk]]
}
puts [format "htree: top registers at %.1f ps, slices' registers at %.1f ps, AXI4-Lite registers at %.1f ps" \
  [mean_clock_arrival clk] [expr {[tap_mean] + $slice_insertion}] [mean_clock_arrival axil_clk]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
write_db $top_build/htree.odb
puts "htree: wrote $top_build/htree.odb"
