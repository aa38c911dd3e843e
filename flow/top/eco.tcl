# Top ECO hold check at FF

# Load the patched top at FF
# FF is loaded alone, as sign-off times one corner at a time, and timed on
# the extraction of the SS run (eco_setup.tcl).
source flow/top/setup.tcl
read_top_lefs
read_top_libs FF
read_db $top_build/patched.odb
set ::clock_tree_built 1
read_sdc constraints/dcc_func.sdc
set_top_rc
set block [ord::get_db_block]
set floor [expr {[info exists ::env(TOP_ECO_HOLD_FLOOR)] ? $::env(TOP_ECO_HOLD_FLOOR) : 3.0}]
read_spef $top_build/eco.spef

# Find the worst hold slack
proc worst_hold {} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Take the swaps chosen at SS
set before [worst_hold]
set stream [open $top_build/eco_swaps.txt r]
set swapped 0
while {[gets $stream line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $stream

# Judge hold after the swaps
# The stage stops if the worst hold slack falls below TOP_ECO_HOLD_FLOOR (ps)
# or below its value before the swaps, whichever is lower.
set after [worst_hold]
puts [format "eco: %d swaps taken; FF hold worst slack %.1f ps before, %.1f ps after" $swapped $before $after]
if {$after < min($before, $floor)} {
  error [format "eco: hold at FF falls to %.1f ps" $after]
}

# Write the database for the final stage
write_db $top_build/eco.odb
puts "eco: wrote $top_build/eco.odb"
