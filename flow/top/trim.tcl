# Top clock trim

# Set the corners, targets and flavours
set trim_corners {slow fast}
set trim_insertion [dict create slow $::env(SLICE_INSERTION_SS) fast $::env(SLICE_INSERTION_FF)]
set trim_flavours {R L SL}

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

# Next threshold flavour of a set of cells towards faster (1) or slower (-1)
# Nothing is returned once a cell is at the end of the flavours.
proc trim_shift {cells direction} {
  global trim_flavours
  set swaps {}
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
      return {}
    }
    set index [expr {[lsearch $trim_flavours $flavour] + $direction}]
    if {$index < 0 || $index >= [llength $trim_flavours]} {
      return {}
    }
    set master [[ord::get_db] findMaster $stem[lindex $trim_flavours $index]]
    if {$master eq "NULL"} {
      return {}
    }
    lappend swaps $inst $master
  }
  return $swaps
}

# Move one group towards its targets
# A group that is late at its worst corner moves its sets of cells to faster
# flavours, and one that is early there to slower flavours, since steering
# by the slow corner alone left the tag SRAM 21.8 ps early at FF. Each swap
# is kept only if it brings the worst corner's offset down, and a set that
# gains nothing is left for the next. Sets are the delay buffers one at a
# time, then the clock gate, then each level of its tree.
proc trim_group {label names steps} {
  set offsets [trim_offsets $names]
  set before $offsets
  set swapped 0
  foreach step $steps {
    while {[trim_cost $offsets] > 2.0} {
      set worst 0.0
      dict for {corner value} $offsets {
        if {abs($value) > abs($worst)} {
          set worst $value
        }
      }
      set direction [expr {$worst > 0.0 ? 1 : -1}]
      set swaps [trim_shift $step $direction]
      if {![llength $swaps]} break
      set undo {}
      foreach {inst master} $swaps {
        lappend undo $inst [$inst getMaster]
        $inst swapMaster $master
      }
      set trial [trim_offsets $names]
      if {[trim_cost $trial] >= [trim_cost $offsets]} {
        foreach {inst master} $undo {
          $inst swapMaster $master
        }
        break
      }
      set offsets $trial
      incr swapped [expr {[llength $swaps] / 2}]
    }
  }
  puts [format "trim: %s, %d clock pins, slow %+.1f ps, fast %+.1f ps from the target after %d swaps (was %+.1f, %+.1f)" \
    $label [llength $names] [dict get $offsets slow] [dict get $offsets fast] $swapped \
    [dict get $before slow] [dict get $before fast]]
}

# Groups of the trim
# A branch is judged on its own registers, without those behind its clock
# gates, which are groups of their own. Each group is a label, its clock
# pins, the pin its delay buffers feed and the cells its swaps may change.
# A branch's steps go on past its delay buffers to its driver and the levels
# of its tree, because six delay buffers at SLVT took only 34 ps off a
# channel that was 88 ps late.
proc trim_groups {kind} {
  set block [ord::get_db_block]
  set groups {}
  if {$kind eq "branches"} {
    foreach label {strip channel0 channel1 channel2 channel3} {
      set driver [$block findInst [expr {$label eq "strip" ? "clock_strip_branch" : "clock_channel_branch[string index $label end]"}]]
      set pin [$driver findITerm A]
      set net [[$driver findITerm Y] getNet]
      set steps [concat [lmap inst [trim_chain $pin] {list $inst}] [list [list $driver]] [trim_tree $net]]
      lappend groups [list $label [trim_registers $net] $pin $steps]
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

# Trim every group, branches first
# The H-tree stage balances the groups on placement estimates, which take
# every clock wire as M7 and came out tens of ps off the extracted arrivals,
# so the routed top is trimmed on its extraction. Threshold swaps keep every
# footprint and pin, so no wire moves. The gates and SRAMs hang below the
# branches and are trimmed after them.
foreach kind {branches leaves} {
  foreach group [trim_groups $kind] {
    lassign $group label names pin steps
    trim_group $label $names $steps
  }
}
