# Scan chain stitch

# Stitch the chains by location
# After global placement the registers are cut into equal bands from west to
# east, one chain a band, and each band is walked in a serpentine from south
# to north. A chain never ends on the first stage of a synchronizer, whose
# output could settle late in capture. Chain i runs between the port bits of
# index first_chain + i.
proc stitch_scan_chains {chain_count scan_in_prefix scan_out_prefix {first_chain 0}} {
  set block [ord::get_db_block]

  # Collect the scan registers with their places
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend registers [list $x $y $inst]
    }
  }
  set total [llength $registers]
  if {$total < $chain_count} {
    error "scan stitch: only $total scan registers"
  }
  set registers [lsort -integer -index 0 $registers]

  # Cut into bands and order each
  set row_pitch 2160
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain * $total) / $chain_count}]
    set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
    set band {}
    foreach entry [lrange $registers $first $last] {
      lassign $entry x y inst
      set stripe [expr {$y / $row_pitch}]
      set key [expr {$stripe % 2 ? -$x : $x}]
      lappend band [list $stripe $key $inst]
    }

    # Sort by row, then along it
    # lsort is a merge sort, so the second sort keeps the order within a row.
    set band [lsort -integer -index 1 $band]
    set band [lsort -integer -index 0 $band]
    set ordered {}
    foreach entry $band {
      lappend ordered [lindex $entry 2]
    }

    # Move a synchronizer first stage off the end of the chain
    set end [lindex $ordered end]
    if {[string match *first_stage* [$end getName]]} {
      set ordered [linsert [lrange $ordered 0 end-1] end-1 $end]
    }
    lappend chains $ordered
  }

  # Connect the chains
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ordered [lindex $chains $chain]
    set port [expr {$first_chain + $chain}]
    set scan_in [$block findBTerm "${scan_in_prefix}\[$port\]"]
    set scan_out [$block findBTerm "${scan_out_prefix}\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan stitch: no port ${scan_in_prefix}\[$port\] or ${scan_out_prefix}\[$port\]"
    }
    set previous [$scan_in getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]_qn"]
        $output connect $previous
      }
    }

    # Move scan_out from its tie cell to the chain's last register
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts "scan stitch: chain $port has [llength $ordered] registers, ends at [[lindex $ordered end] getName]"
  }
  return $chains
}

# Write the chain order, one line a register from scan_in to scan_out
proc write_scan_chains {chains scan_in_prefix scan_out_prefix file {first_chain 0}} {
  set stream [open $file w]
  set chain $first_chain
  foreach ordered $chains {
    puts $stream "chain $chain ${scan_in_prefix}\[$chain\] ${scan_out_prefix}\[$chain\] [llength $ordered]"
    foreach inst $ordered {
      puts $stream [$inst getName]
    }
    incr chain
  }
  close $stream
  puts "scan stitch: wrote $file"
}

# Remove buffers left without loads, from the named nets backwards
proc remove_unloaded_buffers {emptied} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $emptied]} {
    set net [$block findNet [lindex $emptied 0]]
    set emptied [lrange $emptied 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend emptied [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Reorder stitched chains by clock leaf
# Registers on one leaf net follow each other in a serpentine, so that only
# the hops between leaves see the leaves' skew. The leaves follow each other
# from south to north by their registers' centre. Each chain keeps its
# registers, and so its band.
proc reorder_scan_chains {chains scan_out_prefix {first_chain 0}} {
  set block [ord::get_db_block]
  set reordered {}
  set chain $first_chain
  foreach ordered $chains {
    set head [[[lindex $ordered 0] findITerm SI] getNet]

    # Group the registers by leaf net
    set groups [dict create]
    foreach inst $ordered {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {name members} $groups {
      set rows {}
      set sum 0.0
      foreach inst $members {
        lassign [$inst getLocation] x y
        set sum [expr {$sum + $y}]
        set stripe [expr {$y / 2160}]
        lappend rows [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
      }
      set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
      lappend keyed [list [expr {$sum / [llength $members]}] [lmap row $rows {lindex $row 2}]]
    }
    set new {}
    foreach entry [lsort -real -index 0 $keyed] {
      lappend new {*}[lindex $entry 1]
    }

    # Move a synchronizer first stage off the end of the chain
    set end [lindex $new end]
    if {[string match *first_stage* [$end getName]]} {
      set new [linsert [lrange $new 0 end-1] end-1 $end]
    }

    # Reconnect the shift path
    set emptied {}
    set previous $head
    foreach inst $new {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si connect $previous
        lappend emptied [$old getName]
      }
      set previous [[$inst findITerm QN] getNet]
    }

    # Move scan_out to the new last register
    # A buffer that the placer put on the old last register's output can also
    # drive functional loads, so the port alone moves, behind a buffer of its
    # own. The old net is renamed, because under the port's name the netlist
    # writer would join it to the port bit and give it two drivers.
    set port [$block findBTerm "${scan_out_prefix}\[$chain\]"]
    set net [$port getNet]
    set port_buffer ""
    if {[llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set port_buffer $driver
      }
    }

    # Move the port's own buffer to the new last register
    # A buffer from buffer_ports drives the port alone. Its input moves, and
    # the port stays connected, since a port taken off its net and left
    # without one crashed the next repair_design.
    if {$port_buffer ne ""} {
      set input [$port_buffer findITerm A]
      set old [$input getNet]
      $input connect $previous
      lappend emptied [$old getName]
      set removed [remove_unloaded_buffers $emptied]
      puts "scan reorder: chain $chain has [dict size $groups] leaves, ends at [[lindex $new end] getName], $removed buffers removed"
      lappend reordered $new
      incr chain
      continue
    }
    $port disconnect
    if {[$net getName] eq [$port getName]} {
      $net rename "scan_tail_net_$chain"
    }
    lappend emptied [$net getName]
    set last [lindex $new end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $port connect $out_net

    set removed [remove_unloaded_buffers $emptied]
    puts "scan reorder: chain $chain has [dict size $groups] leaves, ends at [[lindex $new end] getName], $removed buffers removed"
    lappend reordered $new
    incr chain
  }
  return $reordered
}

# Read a chain order written by write_scan_chains
proc read_scan_chains {file} {
  set block [ord::get_db_block]
  set chains {}
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
      if {[info exists ordered]} {
        lappend chains $ordered
      }
      set ordered {}
      continue
    }
    set inst [$block findInst $line]
    if {$inst eq "NULL"} {
      error "scan reorder: no register $line from $file"
    }
    lappend ordered $inst
  }
  close $stream
  lappend chains $ordered
  return $chains
}
