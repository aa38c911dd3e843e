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
# A balancing buffer in front of more registers than this takes the tree's
# buffer: a BUFx4f in front of 40 registers gave them 148 ps of slew at SS,
# and one in front of 8 registers 60 ps.
set balance_buffer_loads 4
set balance_wide_buffer BUFx12f_ASAP7_75t_L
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
  set others 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    } elseif {[$iterm isInputSignal]} {
      incr others
    }
  }
  # A net that also drives tree buffers is an upper level with a register
  # or two on it, clocked about a leaf buffer early, and no leaf.
  if {$driver ne "" && $registers > 0 && !$others} {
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

# Split the clock nets whose far sinks see a slow edge
# The tree builder hangs up to 14 buffers on one upper-level net across up
# to 154 um, and a gated branch's registers can spread over 170 um. On the
# RTL of b200bba the memory-side data selects' leaf hung at the far end of
# such a net, whose slew reached 176 ps at SS: the leaf's registers came
# about 98 ps after the registers' mean, which broke the port skew limit,
# and routed leaves of the same kind broke the clock slew limit. The sinks
# of each such net are cut in two halves along the longer side of their
# spread, and the half farther from the driver moves to a copy of the
# driver at its centre, driven from the driver's own input net, so that
# both halves keep the net's depth. The slew is read at SS on the
# estimated clock wires, which read below the routed ones.
proc split_slow_clock_nets {scene limit round} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set output NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$output eq "NULL" || [llength $sinks] < 2} continue
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set worst 0.0
    foreach iterm $sinks {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit} continue
    lassign [$output getAvgXY] found driver_x driver_y
    set points [lmap iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      list $x $y $iterm
    }]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ranked [lsort -real -index $axis $points]
    set half [expr {[llength $ranked] / 2}]
    set low [lrange $ranked 0 [expr {$half - 1}]]
    set high [lrange $ranked $half end]
    set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
    set means {}
    foreach part [list $low $high] {
      set sum 0.0
      foreach point $part {
        set sum [expr {$sum + [lindex $point $axis]}]
      }
      lappend means [expr {$sum / [llength $part]}]
    }
    set far [expr {abs([lindex $means 1] - $driver_at) >= abs([lindex $means 0] - $driver_at) ? $high : $low}]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $far {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set copy_x [expr {round($sum_x / [llength $far])}]
    set copy_y [expr {round($sum_y / [llength $far])}]
    set copy [odb::dbInst_create $block [$driver getMaster] "clksplit_${round}_$count"]
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    # A leaf behind a clock gate's copy gets a copy of that gate as well,
    # since an ICGx1 that drove both buffers across the slice gave them up
    # to 287 ps of slew (slice run 23's second tree).
    set upstream [$input getNet]
    set gate NULL
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate ne "NULL"} {
      set gate_copy [odb::dbInst_create $block [$gate getMaster] "clksplit_gate_${round}_$count"]
      $gate_copy setLocation $copy_x $copy_y
      $gate_copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$gate_copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set upstream [odb::dbNet_create $block "clksplit_gate_net_${round}_$count"]
      $upstream setSigType CLOCK
      [$gate_copy findITerm GCLK] connect $upstream
    }
    [$copy findITerm A] connect $upstream
    set copy_net [odb::dbNet_create $block "clksplit_net_${round}_$count"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach point $far {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts [format "cts: net %s (%s, %d sinks, %.1f ps at %s) split, %d sinks to clksplit_%d_%d" \
      [$net getName] [[$driver getMaster] getName] [llength $sinks] $worst $scene [llength $far] $round $count]
    incr count
  }
  return $count
}
set split_slew_limit 45
for {set round 1} {$round <= 4} {incr round} {
  sta::worst_slack_cmd max
  set split [split_slow_clock_nets SS $split_slew_limit $round]
  puts "cts: split round $round, $split clock nets split"
  if {!$split} break
  detailed_placement -max_displacement {1000 200}
  global_connect
  estimate_parasitics -placement
}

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
# On a net that also drives tree buffers or clock gates, only its registers
# are delayed, with the buffer in front of their clock pins, so that the
# branches below the net keep their time. Delaying the net's driver for
# one early register there took a whole branch, the memory-side data
# selects among it, 63 ps later (slice run 23's first tree).
proc tree_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sink ""
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sink "[$inst getName]/CLK"
        lappend registers $sink
      } elseif {[$iterm isInputSignal]} {
        incr others
      }
    }
    if {$driver ne "" && $sink ne ""} {
      set latency [leaf_latency $sink]
      if {$latency ne ""} {
        lappend leaves [list $driver $latency [expr {$others ? $registers : {}}] [$net getName]]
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
    lassign $leaf driver latency registers net_name
    if {$latency >= $target - $balance_tolerance} continue
    set buffer_cell $balance_buffer
    if {[llength $registers]} {
      set load_pins $registers
      if {[llength $registers] > $balance_buffer_loads} {
        set buffer_cell $balance_wide_buffer
      }
      # The buffer stands at the registers' centre
      set x 0.0
      set y 0.0
      foreach register $registers {
        lassign [[[ord::get_db_block] findITerm $register] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $registers]}]
        set y [expr {$y + $pin_y / [llength $registers]}]
      }
      set x [expr {round($x)}]
      set y [expr {round($y)}]
    } else {
      set pin_name [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set input [$driver findITerm $pin_name]
      set net_name [[$input getNet] getName]
      set load_pins [list "[$driver getName]/$pin_name"]
      lassign [$driver getLocation] x y
    }
    insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $load_pins \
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
