# Top ECO swaps at SS

# Load the patched top at SS
# SS is loaded alone, as sign-off times one corner at a time.
source flow/top/setup.tcl
read_top_lefs
read_top_libs SS
read_db $top_build/patched.odb
set ::clock_tree_built 1
read_sdc constraints/dcc_func.sdc
set_top_rc
set block [ord::get_db_block]
set margin [expr {[info exists ::env(TOP_ECO_SETUP_MARGIN)] ? $::env(TOP_ECO_SETUP_MARGIN) : 6.0}]
set limit 200

# Extract the patched top
# The fill of the final stage adds no wire, so this extraction is the one
# sign-off reads, up to the fill.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_build/eco.spef
read_spef $top_build/eco.spef

# Find the worst setup path
proc worst_setup_path {} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Find the faster flavour of a master, or "" where there is none
proc faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name - stem flavour]} {
    set next [expr {$flavour eq "R" ? "L" : "SL"}]
    set master [[ord::get_db] findMaster $stem$next]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

# Move cells on the worst path one flavour faster
# Each pass moves the cell with the largest stage delay on the worst path
# (RVT to LVT, LVT to SLVT) until every path meets TOP_ECO_SETUP_MARGIN (ps)
# or no cell on it can move. A flavour swap keeps the cell's footprint and
# pins, so no wire changes.
set swaps {}
set stuck {}
set start [worst_setup_path]
puts [format "eco setup: SS setup worst slack %.1f ps before, margin %.1f ps" \
  [get_property $start slack] $margin]
while {[llength $swaps] < $limit} {
  set path [worst_setup_path]
  set slack [get_property $path slack]
  if {$slack >= $margin} break

  # Pick the cell with the largest stage delay
  # The path's points run from the launching register's output to the
  # capture pin, so clock buffers stay as the tree left them.
  set chosen {}
  set chosen_delay -1
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$previous eq "" ? 0 : $arrival - $previous}]
    set previous $arrival
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[get_property $pin direction] ne "output"} continue
    if {[dict exists $stuck [$inst getName]]} continue
    set faster [faster_master [[$inst getMaster] getName]]
    if {$faster eq ""} continue
    if {$delay > $chosen_delay} {
      set chosen_delay $delay
      set chosen [list $inst $faster]
    }
  }
  if {$chosen eq ""} {
    puts [format "eco setup: %s keeps %.1f ps, no cell on its path can move" \
      [get_full_name [get_property $path endpoint]] $slack]
    break
  }

  # Move the chosen cell
  lassign $chosen inst faster
  set before [[$inst getMaster] getName]
  $inst swapMaster $faster
  dict set stuck [$inst getName] 1
  lappend swaps [list [$inst getName] [$faster getName]]
  puts [format "eco setup: %s %s to %s, worst slack was %.1f ps" [$inst getName] $before [$faster getName] $slack]
}

# Check setup after the swaps
set path [worst_setup_path]
set after [get_property $path slack]
puts [format "eco setup: SS setup worst slack %.1f ps after %d swaps" $after [llength $swaps]]
if {$after < 0} {
  error "eco setup: setup at SS still misses by [format %.1f [expr {-$after}]] ps"
}

# Write the swaps, one instance and its new master a line
set stream [open $top_build/eco_swaps.txt.tmp w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
file rename -force $top_build/eco_swaps.txt.tmp $top_build/eco_swaps.txt
puts "eco setup: wrote [llength $swaps] swaps to $top_build/eco_swaps.txt"
