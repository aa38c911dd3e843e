# Slice clock tree

# Load the placed slice
source flow/slice/setup.tcl
source flow/slice/settings.tcl
read_slice_lefs
read_slice_corners
read_db $slice_build/placed.odb
read_slice_sdc constraints/dcc_slice_func.sdc
free_test_controls
set_slice_dont_use
set_slice_rc
set_placement_padding -global -left $cell_padding -right $cell_padding

# Set the balancing limits
set balance_buffer BUFx4f_ASAP7_75t_R
set balance_tolerance 15.0
set balance_rounds 6

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, where the tree's M5 has 19.
set_wire_rc -clock -layer $clock_estimate_layer

# Take the SRAM clock pins off the clock net
# The tree builder puts macros on a tree of their own, which arrives well
# before the registers. Each SRAM joins the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_clocks $pin
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off [$clock_net getName]"

# Build the tree
# Large clusters keep the trees behind the clock gates shallow. A gate's
# clock arrives ahead of its registers' by the depth of its own tree, and
# its enable loses that time.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets

# Find the leaves of the register tree
# A leaf is a tree buffer whose net reaches scan register clock pins and
# which is reached from the clock port through buffers alone, never through a
# clock gate, whose clock could stop.
proc on_ungated_tree {net clock_net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Collect the leaves
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![on_ungated_tree $net $clock_net]} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0} {
    lappend leaves [list $driver $net]
  }
}
if {![llength $leaves]} {
  error "cts: no leaf of the register tree found"
}

# Hang each SRAM on its own buffer beside the nearest leaf
# The SRAM clock pins lie 60 to 70 um from the nearest leaf buffer, up the
# data channel, which holds no rows. A buffer of the leaf's level, on the
# row nearest the pin, drives each pin, so the SRAMs are clocked with the
# registers rather than one long wire later.
set sram_index 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver net
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set upstream [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$sram_index"]
  set sram_net [odb::dbNet_create $block "sram_clock_$sram_index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: [[$pin getInst] getName]/clk on its own buffer, the nearest leaf %s %.1f um away" \
    [$best getName] [ord::dbu_to_microns $best_distance]]
  incr sram_index
}

# Move each clock gate down to the leaves of its tree
# The tree builder clocks a gate ahead of its registers by the depth of the
# tree behind it (about 250 ps here), which its enable loses. A copy of the
# gate now drives each leaf buffer of that tree, and the original gate is
# bypassed, so each copy is clocked one buffer ahead of its registers.
# Sign-off proves clock gates as enables, so the copies need no exception.

# List the nets of a buffered tree
proc tree_nets {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Count the registers and buffers that a net drives
proc sink_counts {net} {
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      # A dummy load of the tree builder drives nothing
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        incr buffers
      }
    } elseif {[$master isSequential] || [$master isBlock]} {
      incr registers
    }
  }
  return [list $registers $buffers]
}

# Copy each gate down to its leaves
set moved 0
set copies 0
set kept {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]

  # Keep a gate whose own net or a branch mixes registers and buffers
  set leaves {}
  set mixed 0
  foreach net [tree_nets $gated_net] {
    lassign [sink_counts $net] registers buffers
    if {$registers && ($buffers || $net eq $gated_net)} {
      set mixed 1
    } elseif {$registers} {
      lappend leaves $net
    }
  }
  if {$mixed || ![llength $leaves]} {
    lappend kept [$gate getName]
    continue
  }

  # Put a copy of the gate in front of each leaf buffer
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set index 0
  foreach leaf $leaves {
    set buffer ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set input [$buffer findITerm A]
    set upstream [$input getNet]
    set gated [odb::dbNet_create $block "[$gate getName]_leaf${index}_clk"]
    $gated setSigType CLOCK
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf${index}"]
    lassign [$buffer getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm CLK] connect $upstream
    [$copy findITerm ENA] connect $enable
    [$copy findITerm SE] connect $test_enable
    [$copy findITerm GCLK] connect $gated
    $input disconnect
    $input connect $gated
    incr index
    incr copies
  }

  # Bypass the original gate
  set clock_in [[$gate findITerm CLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock_in
    }
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
  incr moved
}
puts "cts: $moved clock gates moved to $copies leaf copies, [llength $kept] kept in place"
foreach name $kept {
  puts "cts: kept $name"
}

# Size the gated branches to their loads
# The tree builder gives the root of every branch behind a clock gate the
# root buffer and a double-spacing rule, like the slice's own root, which
# left over 2,000 router markers in the read tracker's densest corner. A
# gated branch is named after its module, so the slice's own trunk, whose
# nets carry no module name, keeps its buffers and its rule.
set branch_master [[ord::get_db] findMaster $branch_buffer]
set wide_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
# A larger branch takes the root buffer. Behind a BUFx12f, 40 registers of a
# response queue slot saw 88.7 ps of clock slew at TT (slice run 15).
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set resized 0
set cleared 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![string match *.* [$net getName]]} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads <= $branch_loads} {
    set master $branch_master
  } elseif {$loads <= 2 * $branch_loads} {
    set master $wide_master
  } else {
    set master $root_master
  }
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr resized
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [string match *.* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "cts: $resized gated branch buffers resized, $cleared gated branch nets without the spacing rule"
global_connect

# Legalize the tree buffers
# The SRAM clock buffers start at their pins, far from a row, hence the
# wider reach.
estimate_parasitics -placement
detailed_placement -max_displacement {1000 200}

# Count the ports from the built tree
# The port budgets now count from the registers' mean arrival at each corner.
set ::clock_tree_built 1
read_slice_sdc constraints/dcc_slice_func.sdc
free_test_controls
estimate_parasitics -placement

# Balance the leaves of the tree
# The tree builder pads the register tree to match the trees behind the
# clock gates only roughly: leaf latencies spread over 110 ps at SS, and
# scan shift paths between leaves then needed 7,800 hold buffers. A buffer
# goes in front of every leaf more than 15 ps early against the 90th
# percentile, one a round, until none is.

# Read a clock pin's rising latency at SS, in ps
proc leaf_latency {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set latency ""
  dict for {key time} $times {
    if {[lindex $key 1] eq "SS" && [lindex $key 2] eq "rise"} {
      set latency [expr {1e12 * $time}]
    }
  }
  return $latency
}

# List the leaves with their latencies
proc tree_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sink ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sink "[$inst getName]/CLK"
      }
    }
    if {$driver ne "" && $sink ne ""} {
      set latency [leaf_latency $sink]
      if {$latency ne ""} {
        lappend leaves [list $driver $latency]
      }
    }
  }
  return $leaves
}

# Delay the early leaves
sta::worst_slack_cmd max
set leaves [tree_leaves]
set latencies [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
set target [lindex $latencies [expr {9 * [llength $latencies] / 10}]]
puts [format "cts: %d leaves from %.1f to %.1f ps at SS, balanced to %.1f ps" \
  [llength $leaves] [lindex $latencies 0] [lindex $latencies end] $target]
set added 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set early 0
  foreach leaf $leaves {
    lassign $leaf driver latency
    if {$latency >= $target - $balance_tolerance} continue
    set pin_name [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input [$driver findITerm $pin_name]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $balance_buffer -net [[$input getNet] getName] \
      -load_pins [list "[$driver getName]/$pin_name"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "clkbalance_${round}_${added}"
    incr added
    incr early
  }
  puts "cts: balancing round $round, $early leaves delayed"
  if {!$early} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leaves [tree_leaves]
}
set latencies [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
puts [format "cts: %d balancing buffers, leaves now from %.1f to %.1f ps at SS" \
  $added [lindex $latencies 0] [lindex $latencies end]]
detailed_placement
global_connect
estimate_parasitics -placement

# Reorder the scan chains by clock leaf
# Stitched before the tree, about half the shift hops crossed between
# leaves and took a hold buffer each (4,986 on slice run 8).
if {$scan_reorder} {
  source flow/common/scan_stitch.tcl
  set chains [read_scan_chains $slice_build/scan_chains_placed.txt]
  set chains [reorder_scan_chains $chains scan_out]
  write_scan_chains $chains scan_in scan_out $slice_build/scan_chains.txt
  estimate_parasitics -placement
}

# Report the tree before repair
puts "cts: mean register arrival [format %.1f [mean_clock_arrival clk SS]] ps at SS, [format %.1f [mean_clock_arrival clk FF]] ps at FF"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks clk
report_corner_slacks "cts before repair"
report_tns
write_db $slice_build/tree.odb
puts "cts: wrote $slice_build/tree.odb"
