# Top patch procedures

# Take the clock trim's threshold swaps onto the routed copy
proc take_trim_swaps {} {
  global top_build
  set block [ord::get_db_block]
  set stream [open $top_build/trim_swaps.txt r]
  set swapped 0
  while {[gets $stream line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "patch: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr swapped
  }
  close $stream
  return $swapped
}
