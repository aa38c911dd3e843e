# Threshold-voltage swaps

# List the flavours from slowest to fastest, by the suffix of the master's name
# The kit's RVT, LVT and SLVT cells of one function and drive share their
# size and pin shapes, so a swap needs no new placement and no new routing.
set vt_flavours {R L SL}

# A master's flavour, or "" for a master without one (SRAMs)
proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

# The master one step faster (step 1) or slower (step -1), or NULL
proc vt_twin {master_name step} {
  global vt_flavours
  set flavour [vt_flavour $master_name]
  if {$flavour eq ""} {
    return NULL
  }
  set index [expr {[lsearch -exact $vt_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $vt_flavours]} {
    return NULL
  }
  regsub {_(R|L|SL)$} $master_name "_[lindex $vt_flavours $index]" twin_name
  return [[ord::get_db] findMaster $twin_name]
}

# Whether an instance belongs to the clock network
# Clock buffers and gates are left alone: a swap there moves the tree's
# arrivals, which the top's views and the port-skew limit depend on.
proc vt_is_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# The instances on a path's data part, back from its endpoint to its
# startpoint; the launching register is one of them
proc vt_path_insts {path_end} {
  set block [ord::get_db_block]
  set start [get_full_name [get_property $path_end startpoint]]
  set insts {}
  # The first pin is the endpoint, whose register is left alone: a faster
  # capturing register needs more hold time.
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash > 0} {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
    if {$name eq $start} break
  }
  return [lsort -unique $insts]
}

# An instance's worst setup slack over its output pins, in ps
proc vt_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The share of SLVT cells among all standard cells
proc vt_slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [vt_flavour [[$inst getMaster] getName]]
    if {$flavour eq ""} continue
    incr all
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [expr {$all ? double($slvt) / $all : 0.0}]
}

# Swap the cells on late paths to faster flavours
# Each round takes every path at the scene that misses the margin and moves
# each of its cells one flavour faster, until none misses or none can move.
proc vt_swap_setup {scene margin rounds max_share} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -scenes $scene -path_delay max \
      -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    set moves [dict create]
    foreach path_end $ends {
      foreach inst [vt_path_insts $path_end] {
        if {[dict exists $moves [$inst getName]] || [vt_is_clock_cell $inst]} continue
        set twin [vt_twin [[$inst getMaster] getName] 1]
        if {$twin ne "NULL"} {
          dict set moves [$inst getName] [list $inst $twin]
        }
      }
    }
    if {![dict size $moves]} break
    dict for {name move} $moves {
      lassign $move inst twin
      $inst swapMaster $twin
    }
    incr total [dict size $moves]
    set worst [slice_worst_slack $scene max]
    set share [vt_slvt_share]
    puts [format "vt_swap: setup round %d, %d paths under %.1f ps, %d cells faster, worst now %.1f ps, SLVT %.1f%%" \
      $round [llength $ends] $margin [dict size $moves] $worst [expr {100.0 * $share}]]
    if {$share > $max_share} {
      puts "vt_swap: SLVT share over [expr {100.0 * $max_share}]%, setup swaps stop"
      break
    }
  }
  return $total
}

# Swap the drivers of pins over the slew limit to the fastest flavour
proc vt_swap_slew {scene} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  report_check_types -max_slew -violators -scene $scene
  set text [utl::teeStringEnd]
  set moves [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set slash [string last / $pin]
    if {$slash < 0} continue
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # The driver of the pin's net
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [vt_is_clock_cell $driver]} continue
    set master [$driver getMaster]
    while {[set twin [vt_twin [$master getName] 1]] ne "NULL"} {
      set master $twin
    }
    if {$master ne [$driver getMaster]} {
      dict set moves [$driver getName] [list $driver $master]
    }
  }
  dict for {name move} $moves {
    lassign $move inst master
    $inst swapMaster $master
  }
  puts "vt_swap: [dict size $moves] drivers of pins over the slew limit at $scene made SLVT"
  return [dict size $moves]
}

# Swap the cells on early paths to slower flavours
# A cell moves only while its own setup slack at the setup scene keeps the
# guard; a round whose swaps take the worst setup slack under the margin is
# taken back whole.
proc vt_swap_hold {scenes setup_scene margin setup_margin guard rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # A search, or a slack query, leaves the path ends found before it
    # invalid, so each scene's paths are read into cells at once, and the
    # cells' setup slack is asked only after every search. Each path gives
    # up one cell a round, the one with the most setup slack.
    set paths 0
    set path_cells {}
    foreach scene $scenes {
      set ends [find_timing_paths -scenes $scene -path_delay min \
        -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin]
      incr paths [llength $ends]
      foreach path_end $ends {
        lappend path_cells [vt_path_insts $path_end]
      }
    }
    set slacks [dict create]
    set moves [dict create]
    foreach insts $path_cells {
      set best ""
      foreach inst $insts {
        set name [$inst getName]
        if {[dict exists $moves $name]} {
          set best ""
          break
        }
        if {[vt_is_clock_cell $inst] || [vt_twin [[$inst getMaster] getName] -1] eq "NULL"} continue
        if {![dict exists $slacks $name]} {
          dict set slacks $name [vt_setup_slack $inst]
        }
        set slack [dict get $slacks $name]
        if {$slack > $guard && ($best eq "" || $slack > $best_slack)} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set moves [$best getName] [list $best [$best getMaster] [vt_twin [[$best getMaster] getName] -1]]
      }
    }
    if {!$paths || ![dict size $moves]} break
    set before [slice_worst_slack $setup_scene max]
    dict for {name move} $moves {
      lassign $move inst old twin
      $inst swapMaster $twin
    }
    # Cells left under the setup margin go back
    set back 0
    dict for {name move} $moves {
      lassign $move inst old twin
      if {[vt_setup_slack $inst] < $setup_margin} {
        $inst swapMaster $old
        dict unset moves $name
        incr back
      }
    }
    set after [slice_worst_slack $setup_scene max]
    if {![dict size $moves]} break
    if {$after < min($before, $setup_margin)} {
      dict for {name move} $moves {
        lassign $move inst old twin
        $inst swapMaster $old
      }
      puts [format "vt_swap: hold round %d taken back, setup would fall from %.1f to %.1f ps" $round $before $after]
      break
    }
    incr total [dict size $moves]
    set worst {}
    foreach scene $scenes {
      lappend worst [format "%s %.1f" $scene [slice_worst_slack $scene min]]
    }
    puts [format "vt_swap: hold round %d, %d paths under %.1f ps, %d cells slower (%d taken back), hold now %s ps, setup %.1f ps" \
      $round $paths $margin [dict size $moves] $back [join $worst ", "] $after]
  }
  return $total
}
