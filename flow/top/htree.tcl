# Top clock H-tree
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
set north [place_clock_buffer clock_branch_north BUFx16f_ASAP7_75t_R $x $north_y]
set south [place_clock_buffer clock_branch_south BUFx16f_ASAP7_75t_R $x $south_y]
puts [format "htree: root at %.2f um, branches at %.2f and %.2f um, taps %.2f %.2f %.2f %.2f um" \
  [ord::dbu_to_microns $root_y] [ord::dbu_to_microns $north_y] [ord::dbu_to_microns $south_y] \
  {*}[lmap index {0 1 2 3} {ord::dbu_to_microns $tap_y($index)}]]

# Place the strip branch driver beside the root
set strip [place_clock_buffer clock_strip_branch BUFx12f_ASAP7_75t_R \
  [expr {$x + [ord::microns_to_dbu 2.0]}] $root_y]

# Rewire the clock
# The port drives only the root. The root drives the two trunks and the strip
# branch, each branch drives its two taps, and the strip branch takes every
# other sink on the old net.
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net
set trunk [odb::dbNet_create $block clock_trunk]
[$root findITerm Y] connect $trunk
foreach buffer [list $north $south $strip] {
  [$buffer findITerm A] connect $trunk
}
set tap_net(north) [odb::dbNet_create $block clock_tap_north]
set tap_net(south) [odb::dbNet_create $block clock_tap_south]
[$north findITerm Y] connect $tap_net(north)
[$south findITerm Y] connect $tap_net(south)
set strip_net [odb::dbNet_create $block clock_strip]
[$strip findITerm Y] connect $strip_net
foreach iterm $sinks {
  set inst [$iterm getInst]
  switch [$inst getName] {
    u_slice0 - u_slice1 { $iterm connect $tap_net(north) }
    u_slice2 - u_slice3 { $iterm connect $tap_net(south) }
    default { $iterm connect $strip_net }
  }
}
foreach net [list $clock_net $trunk $tap_net(north) $tap_net(south) $strip_net] {
  $net setSigType CLOCK
}

# Keep every route at or below M7
set_routing_layers -signal M2-M7 -clock M2-M7

# Legalize around the clock buffers
detailed_placement
check_placement -verbose

# Build the strip's tree
# Only the strip branch and the nets behind its clock gates and the test
# clock mux get a tree, so the H-tree is not buffered again.
set tree_nets [list clock_strip]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICGx* $master_name]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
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
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_enable -apply_ndr none
$forward_input connect $mux_output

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

# Latest rising arrival of the clock at a pin, in ps
proc clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $latest]
}

# Mean arrival at the taps
proc tap_mean {} {
  set total 0.0
  foreach index {0 1 2 3} {
    set total [expr {$total + [clock_arrival u_slice$index/clk]}]
  }
  return [expr {$total / 4}]
}

# Delay the strip branch to the slices' registers
# Each slice view counts its own tree into its arcs, so the slices' port
# registers are clocked that long after their tap. Buffers go ahead of the
# strip branch's driver until the top's registers arrive within half a stage
# of them.
set slice_insertion [expr {[info exists ::env(SLICE_INSERTION)] ? $::env(SLICE_INSERTION) : 400}]
set target [expr {[tap_mean] + $slice_insertion}]
set location [list [ord::dbu_to_microns [expr {$x + [ord::microns_to_dbu 4.0]}]] [ord::dbu_to_microns $root_y]]
set stage 0.0
for {set count 0} {$count < 40} {incr count} {
  set strip_mean [mean_clock_arrival clk]
  set short [expr {$target - $strip_mean}]
  puts [format "htree: top registers at %.1f ps, slices' registers at %.1f ps" $strip_mean $target]
  if {$short < $stage / 2 || ($count > 0 && $stage <= 0)} break
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins clock_strip_branch/A] \
    -location $location -buffer_name clock_strip_delay$count
  estimate_parasitics -placement
  set stage [expr {$short - ($target - [mean_clock_arrival clk])}]
}
puts "htree: $count delay buffers ahead of the strip branch"

# Clock the divider from an earlier point of the strip branch
# The AXI4-Lite registers sit behind the divider, the test clock mux and their
# own tree, so the divider takes its clock from the node of the strip branch
# that brings them nearest the core registers.
set divider [lindex [get_cells -hierarchical *clock_divider*toggle*] 0]
set divider_clock [[sta::sta_to_db_inst $divider] findITerm CLK]
set core_mean [mean_clock_arrival clk]
set axil_mean [mean_clock_arrival axil_clk]
set wanted [expr {[clock_arrival [get_full_name $divider]/CLK] - ($axil_mean - $core_mean)}]
set nodes [list [$root findITerm A] [$root findITerm Y]]
set net [[$strip findITerm A] getNet]
while {$net ne $trunk} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nodes $iterm
      set net [[[$iterm getInst] findITerm A] getNet]
      break
    }
  }
}
set best {}
foreach node $nodes {
  set pin_name "[[$node getInst] getName]/[[$node getMTerm] getName]"
  set distance [expr {abs([clock_arrival $pin_name] - $wanted)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $node]
  }
}
set divider_net [[lindex $best 1] getNet]
$divider_clock disconnect
$divider_clock connect $divider_net
estimate_parasitics -placement
puts [format "htree: divider clocked from %s, AXI4-Lite registers at %.1f ps, core registers at %.1f ps" \
  [$divider_net getName] [mean_clock_arrival axil_clk] [mean_clock_arrival clk]]

# Legalize the delay buffers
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
puts [format "htree: top registers at %.1f ps, slices' registers at %.1f ps, AXI4-Lite registers at %.1f ps" \
  [mean_clock_arrival clk] [expr {[tap_mean] + $slice_insertion}] [mean_clock_arrival axil_clk]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
write_db $top_build/htree.odb
puts "htree: wrote $top_build/htree.odb"
