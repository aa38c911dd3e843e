# Top clock tree report
source flow/top/setup.tcl
source /opt/signoff/sdc.tcl

# Read the settings
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "repaired"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]
set failures {}
set results {}

# Record one figure against its limit
proc judge {name value limit {sense max}} {
  global failures results
  if {$sense eq "max"} {
    set ok [expr {$value <= $limit}]
  } else {
    set ok [expr {$value >= $limit}]
  }
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  puts [format "clock report: %-34s %8.1f ps  limit %s %6.1f ps  %s" $name $value \
    [expr {$sense eq "max" ? "<=" : ">="}] $limit $verdict]
  dict set results $name $value
  if {!$ok} {
    lappend failures $name
  }
}

# Set the limits
# CLOCK_LIMITS overrides any of them, as a Tcl dictionary, to see the report fail.
set limits [dict create spread 15.0 core_insertion 595.0 divided_insertion 714.0 \
  core_skew 100.0 divided_skew 100.0 register_match 20.0]
if {[info exists ::env(CLOCK_LIMITS)]} {
  set limits [dict merge $limits $::env(CLOCK_LIMITS)]
}

if {[catch {
  if {![info exists ::env(SLICE_INSERTION)]} {
    error "SLICE_INSERTION is not set: give the slice's tree at this corner in ps (0 for ideal views)"
  }
  set slice_insertion $::env(SLICE_INSERTION)
  if {![string is double -strict $slice_insertion]} {
    error "SLICE_INSERTION is \"$slice_insertion\", not a time in ps"
  }

  # Read the slice's earliest and latest register arrival at this corner
  if {![info exists ::env(SLICE_INSERTION_RANGE)]} {
    error "SLICE_INSERTION_RANGE is not set: give the slice's insertion_range file for $corner"
  }
  set range_file $::env(SLICE_INSERTION_RANGE)
  if {[catch {open $range_file r} stream]} {
    error "can't read the slice's register range: $stream"
  }
  set range_text [string trim [read $stream]]
  close $stream
  if {![regexp {^(-?[0-9]+(?:\.[0-9]+)?)\s+(-?[0-9]+(?:\.[0-9]+)?)$} $range_text -> slice_earliest slice_latest]} {
    error "$range_file holds \"$range_text\", not the earliest and latest arrival in ps"
  }

  # Refuse a mean outside the range, since the two files then come from different views
  if {$slice_earliest > $slice_latest || $slice_insertion < $slice_earliest - 0.1 || $slice_insertion > $slice_latest + 0.1} {
    error "the slice's mean arrival $slice_insertion ps lies outside its range $slice_earliest to $slice_latest ps ($range_file)"
  }

  # Load the corner and the stage
  puts "clock report: $stage at $corner, parasitics $parasitics, slice tree $slice_insertion ps"
  puts "clock report: slice registers from $slice_earliest to $slice_latest ps after the slice's clock pin ($range_file)"
  read_top_lefs
  read_top_libs $corner
  read_db $top_build/$stage.odb
  set ::clock_tree_built 1
  read_sdc constraints/dcc_func.sdc
  set_top_rc
  switch -glob $parasitics {
    placement {
      set_wire_rc -clock -layer M7
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    *.spef {
      read_spef $parasitics
    }
    default {
      error "unknown parasitics $parasitics"
    }
  }

  # Arrival of a pin in ps, midway between early and late
  proc arrival {pin_name clock_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found $clock_name]} {
      error "no $clock_name arrival at $pin_name"
    }
    return [sta::time_sta_ui [lindex [dict get $found $clock_name] 1]]
  }

  # Register arrivals of one clock in ps
  # Each entry is the register's clock pin and its arrival.
  proc register_arrivals {clock_name} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock_name]} {
      error "no register is clocked by $clock_name"
    }
    set found {}
    dict for {pin corners} [dict get $all $clock_name] {
      lappend found [list [get_full_name $pin] [sta::time_sta_ui [lindex $corners 1]]]
    }
    return $found
  }

  # Sum of a list
  proc total {values} {
    return [tcl::mathop::+ 0.0 {*}$values]
  }

  # Measure the taps
  set taps {}
  foreach index {0 1 2 3} {
    set pin u_slice$index/clk
    if {[get_pins -quiet $pin] eq ""} {
      error "no clock pin $pin"
    }
    set value [arrival $pin clk]
    lappend taps $value
    puts [format "clock report: tap u_slice%d/clk at %.1f ps" $index $value]
  }
  set tap_mean [expr {[total $taps] / 4}]
  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  if {$corner eq "SS"} {
    judge "tap arrival spread" $spread [dict get $limits spread]
  } else {
    puts [format "clock report: tap arrival spread %.1f ps (judged at SS only)" $spread]
  }

  # Measure the core registers
  # Each slice adds its earliest and latest register to the sinks of clk, at
  # its tap plus the range of its own tree at this corner. Its mean arrival
  # (SLICE_INSERTION) is kept for the match with the top's registers. The
  # view's clock tree arcs are printed beside them, though a view of a slice
  # with an ideal clock holds only its unbuffered clock net there.
  set view [open [string map [list _SS.lib _$corner.lib] $slice_lib] r]
  set text [read $view]
  close $view
  foreach kind {min max} {
    set pattern "${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {[regexp $pattern $text -> value]} {
      puts [format "clock report: slice view %s clock tree path %.1f ps" $kind $value]
    }
  }
  # The divider's register is a clock source, clocked apart, and stays out.
  set core {}
  foreach entry [register_arrivals clk] {
    if {[string match u_clock_divider.* [lindex $entry 0]]} {
      puts [format "clock report: divider register %s at %.1f ps, left out" {*}$entry]
    } else {
      lappend core $entry
    }
  }
  set core_times [lmap entry $core {lindex $entry 1}]
  set slice_times [lmap value $taps {expr {$value + $slice_insertion}}]
  set top_mean [expr {[total $core_times] / [llength $core_times]}]
  set slice_mean [expr {[total $slice_times] / 4}]
  puts [format "clock report: %d top registers on clk from %.1f to %.1f ps, mean %.1f ps" \
    [llength $core_times] [tcl::mathfunc::min {*}$core_times] [tcl::mathfunc::max {*}$core_times] $top_mean]
  puts [format "clock report: slices' registers at %.1f ps on average (taps %.1f ps plus %.1f ps)" \
    $slice_mean $tap_mean $slice_insertion]

  # Collect every sink of clk
  set sinks $core
  foreach index {0 1 2 3} tap $taps {
    set earliest [expr {$tap + $slice_earliest}]
    set latest [expr {$tap + $slice_latest}]
    lappend sinks [list "u_slice$index earliest register" $earliest] [list "u_slice$index latest register" $latest]
    puts [format "clock report: u_slice%d registers from %.1f to %.1f ps" $index $earliest $latest]
  }
  set sinks [lsort -real -index 1 $sinks]
  set first [lindex $sinks 0]
  set last [lindex $sinks end]
  puts [format "clock report: earliest sink %s at %.1f ps, latest %s at %.1f ps" {*}$first {*}$last]
  judge "core insertion delay" [lindex $last 1] [dict get $limits core_insertion]
  judge "core skew" [expr {[lindex $last 1] - [lindex $first 1]}] [dict get $limits core_skew]
  if {$corner in {SS FF}} {
    judge "top registers against slices'" [expr {abs($top_mean - $slice_mean)}] [dict get $limits register_match]
  } else {
    puts [format "clock report: top registers against slices' %.1f ps (judged at SS and FF only)" \
      [expr {$top_mean - $slice_mean}]]
  }

  # Measure the ledger SRAM clock pins
  set sram_offsets {}
  foreach master $ledger_srams {
    foreach inst [instances_of $master] {
      set value [arrival [$inst getName]/clk clk]
      lappend sram_offsets [expr {abs($value - $slice_mean)}]
      puts [format "clock report: ledger SRAM %s clock at %.1f ps" [$inst getName] $value]
    }
  }
  if {![llength $sram_offsets]} {
    error "no ledger SRAM found"
  }
  if {$corner in {SS FF}} {
    judge "ledger SRAMs against slices'" [tcl::mathfunc::max {*}$sram_offsets] [dict get $limits register_match]
  }

  # Measure the divided clock registers
  set divided [register_arrivals axil_clk]
  set divided_times [lmap entry $divided {lindex $entry 1}]
  puts [format "clock report: %d registers on axil_clk from %.1f to %.1f ps, mean %.1f ps" \
    [llength $divided_times] [tcl::mathfunc::min {*}$divided_times] [tcl::mathfunc::max {*}$divided_times] \
    [expr {[total $divided_times] / [llength $divided_times]}]]
  judge "divided insertion delay" [tcl::mathfunc::max {*}$divided_times] [dict get $limits divided_insertion]
  judge "divided skew" [expr {[tcl::mathfunc::max {*}$divided_times] - [tcl::mathfunc::min {*}$divided_times]}] \
    [dict get $limits divided_skew]

  # List the earliest and latest registers
  foreach {name entries} [list clk $core axil_clk $divided] {
    set ordered [lsort -real -index 1 $entries]
    foreach entry [concat [lrange $ordered 0 2] [lrange $ordered end-2 end]] {
      puts [format "clock report: on %s: %s at %.1f ps" $name {*}$entry]
    }
  }
} message]} {
  puts "clock report: ERROR $message"
  lappend failures "error"
}

# Check that every section was reported
set expected [list "core insertion delay" "core skew" "divided insertion delay" "divided skew"]
if {$corner eq "SS"} {
  lappend expected "tap arrival spread"
}
if {$corner in {SS FF}} {
  lappend expected "top registers against slices'" "ledger SRAMs against slices'"
}
foreach name $expected {
  if {![dict exists $results $name]} {
    puts "clock report: section \"$name\" is missing"
    lappend failures "missing $name"
  }
}

# Give the verdict
if {[llength $failures]} {
  puts "clock report: FAIL ([join $failures {, }])"
  exit 1
}
puts "clock report: PASS"
exit 0
