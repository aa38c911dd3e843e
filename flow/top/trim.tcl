# Top clock trim
set trim_corners {slow fast}
set trim_insertion [dict create slow $::env(SLICE_INSERTION_SS) fast $::env(SLICE_INSERTION_FF)]
set trim_flavours {R L SL}
set trim_stage 36.0

# Estimate the parasitics again
# A swapped or removed cell drops the estimate of every net on its pins,
# which would then time as ideal wires.
proc trim_update {} {
  estimate_parasitics -global_routing
}

# Clock arrival of every register and SRAM clock pin on clk, by corner
proc trim_arrivals {} {
  set arrivals {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $all clk]} {
    dict for {pin corners} [dict get $all clk] {
      dict set arrivals [get_full_name [$pin instance]] $corners
    }
  }
  foreach master {fakeram7_256x256 fakeram_256x128} {
    foreach inst [instances_of $master] {
      set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
      set found [::clock_arrival::at_vertex $vertex rise 1]
      if {[dict exists $found clk]} {
        dict set arrivals [$inst getName] [dict get $found clk]
      }
    }
  }
  return $arrivals
}

# Target of every group, the slices' registers at each corner, in ps
proc trim_targets {} {
  global trim_corners trim_insertion
  set targets {}
  foreach corner $trim_corners {
    set total 0.0
    foreach index {0 1 2 3} {
      set vertex [lindex [[get_pins u_slice$index/clk] vertices] 0]
      set total [expr {$total + [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]]}]
    }
    dict set targets $corner [expr {$total / 4 + [dict get $trim_insertion $corner]}]
  }
  return $targets
}

# Offset of one group from its targets at each corner, in ps
proc trim_offsets {names} {
  global trim_corners
  sta::worst_slack_cmd max
  set arrivals [trim_arrivals]
  set targets [trim_targets]
  set offsets {}
  foreach corner $trim_corners {
    set times {}
    foreach name $names {
      if {[dict exists $arrivals $name $corner]} {
        lappend times [sta::time_sta_ui [dict get $arrivals $name $corner]]
      }
    }
    if {![llength $times]} {
      error "trim: no clock arrival for [lindex $names 0] and its group"
    }
    dict set offsets $corner [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times] - [dict get $targets $corner]}]
  }
  return $offsets
}

# Worst offset over the corners
proc trim_cost {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
}

# Cell that drives a net
proc trim_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Delay buffers in series ahead of a clock pin
proc trim_chain {pin} {
  set chain {}
  set driver [trim_driver [$pin getNet]]
  while {$driver ne "" && [string match *_delay*_buffer [$driver getName]]} {
    lappend chain $driver
    set driver [trim_driver [[$driver findITerm A] getNet]]
  }
  return $chain
}

# Buffers of the tree below a net, level by level
proc trim_tree {net} {
  set levels {}
  set nets [list $net]
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach each $nets {
      if {$each eq "NULL"} continue
      foreach iterm [$each getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend level $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

# Registers on a clock net, through buffers but not through clock gates
proc trim_registers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
      lappend found [string map {\\ {}} [$inst getName]]
    } elseif {[string match BUF* $master_name]} {
      set found [concat $found [trim_registers [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

# Next threshold flavour of a set of cells, or nothing at the fastest
proc trim_faster {cells} {
  global trim_flavours
  set swaps {}
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
      return {}
    }
    set index [lsearch $trim_flavours $flavour]
    if {$index == [llength $trim_flavours] - 1} {
      return {}
    }
    set master [[ord::get_db] findMaster $stem[lindex $trim_flavours [expr {$index + 1}]]]
    if {$master eq "NULL"} {
      return {}
    }
    lappend swaps $inst $master
  }
  return $swaps
}

# Speed one group up towards its targets
# Each step swaps one set of cells to the next faster flavour and is kept
# only if it brings the worst corner's offset down. The first step that
# does not ends the group. Sets are the delay buffers one at a time, then
# the clock gate, then each level of its tree. The slow corner may end
# early, since the fast corner often lags it.
proc trim_group {label names steps} {
  set offsets [trim_offsets $names]
  set before $offsets
  set swapped 0
  set step 0
  while {$step < [llength $steps] && [trim_cost $offsets] > 2.0} {
    set swaps [trim_faster [lindex $steps $step]]
    if {![llength $swaps]} {
      incr step
      continue
    }
    set undo {}
    foreach {inst master} $swaps {
      lappend undo $inst [$inst getMaster]
      $inst swapMaster $master
    }
    trim_update
    set trial [trim_offsets $names]
    if {[trim_cost $trial] < [trim_cost $offsets]} {
      set offsets $trial
      incr swapped [expr {[llength $swaps] / 2}]
    } else {
      foreach {inst master} $undo {
        $inst swapMaster $master
      }
      trim_update
      break
    }
  }
  puts [format "trim: %s, %d clock pins, slow %+.1f ps, fast %+.1f ps from the target after %d swaps (was %+.1f, %+.1f)" \
    $label [llength $names] [dict get $offsets slow] [dict get $offsets fast] $swapped \
    [dict get $before slow] [dict get $before fast]]
}

# Take delay buffers out ahead of a late group
# A buffer is taken out for every stage the group is late at SS, rounded up
# past three quarters, nearest the group first. Its loads go back on its
# input net. All groups of a pass are measured before any buffer goes.
proc trim_removals {label names pin} {
  global trim_stage
  set late [dict get [trim_offsets $names] slow]
  set chain [trim_chain $pin]
  set count [expr {min([llength $chain], max(0, int(floor(($late + $trim_stage / 4) / $trim_stage))))}]
  puts [format "trim: %s, %+.1f ps from the target at SS, %d of %d delay buffers taken out" \
    $label $late $count [llength $chain]]
  return [lrange $chain 0 [expr {$count - 1}]]
}
proc trim_remove {inst} {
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
}

# Groups of the trim
# A branch is judged on its own registers, without those behind its clock
# gates, which are groups of their own. Each group is a label, its clock
# pins, the pin its delay buffers feed and the cells its swaps may change.
proc trim_groups {kind} {
  set block [ord::get_db_block]
  set groups {}
  if {$kind eq "branches"} {
    foreach label {strip channel0 channel1 channel2 channel3} {
      set driver [$block findInst [expr {$label eq "strip" ? "clock_strip_branch" : "clock_channel_branch[string index $label end]"}]]
      set pin [$driver findITerm A]
      lappend groups [list $label [trim_registers [[$driver findITerm Y] getNet]] $pin \
        [lmap inst [trim_chain $pin] {list $inst}]]
    }
    return $groups
  }
  foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set names [trim_registers $gated]
    if {[catch {trim_offsets $names}]} continue
    set pin [$inst findITerm CLK]
    set steps [concat [lmap cell [trim_chain $pin] {list $cell}] [list [list $inst]] [trim_tree $gated]]
    lappend groups [list [string map {\\ {}} [$inst getName]] $names $pin $steps]
  }
  foreach master {fakeram7_256x256 fakeram_256x128} {
    foreach inst [instances_of $master] {
      set pin [$inst findITerm clk]
      lappend groups [list [$inst getName] [list [$inst getName]] $pin [lmap cell [trim_chain $pin] {list $cell}]]
    }
  }
  return $groups
}

# Give back delay buffers, branches first
# The H-tree stage balances the strip, the channels, the clock gates and the
# ledger SRAMs on placement estimates, which take every clock wire as M7. On
# the global routes of top run t1 every group came out 60 to 130 ps after
# the slices' registers at SS, so each group first gives back whole delay
# buffers and is then trimmed by threshold swaps, judged at both corners on
# the global routes' parasitics. The gates and SRAMs hang below the
# branches, so they are judged after the branches' buffers are out and the
# changed nets are routed again.
foreach kind {branches leaves} {
  set removals {}
  foreach group [trim_groups $kind] {
    lassign $group label names pin
    set removals [concat $removals [trim_removals $label $names $pin]]
  }
  global_route -start_incremental
  foreach inst $removals {
    trim_remove $inst
  }
  global_route -end_incremental
  trim_update
}

# Trim every group by threshold swaps
foreach kind {branches leaves} {
  foreach group [trim_groups $kind] {
    lassign $group label names pin steps
    trim_group $label $names $steps
  }
}
