# Hand-off constraints of one mode
source [file join [file dirname [info script]] session.tcl]
foreach name {VIEWS_LEVEL VIEWS_MODE VIEWS_DB VIEWS_SPEF VIEWS_SDC VIEWS_WORK} {
  if {![info exists ::env($name)]} {
    puts "constraints: FAIL $name is not set"
    exit 1
  }
}
set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set work $::env(VIEWS_WORK)
set slice_views [expr {[info exists ::env(VIEWS_SLICE)] ? $::env(VIEWS_SLICE) : ""}]
set source_sdc constraints/${level}_$mode.sdc

# Load the slow and fast corners
# The project's constraints count port delays from the register nearest the
# clock's mean arrival at every corner loaded, so both corners of the limits
# are loaded to pick one register for the whole file.
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  read_view_libs $level $corner $work $slice_views $corner
}
puts "constraints: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# Read the project's constraints on the routed level
set ::clock_tree_built 1
puts "constraints: reading $source_sdc"
lassign [run_counted [list read_sdc $source_sdc]] status message warnings
if {$status} {
  puts "constraints: FAIL $source_sdc: $message"
  exit 1
}
if {$warnings} {
  puts "constraints: FAIL $source_sdc gave $warnings warnings, shown above"
  exit 1
}

# Report the registers' mean clock arrival at each corner
# The procedure comes with the sign-off file that the project's constraints
# source.
if {[info commands mean_clock_arrival] ne ""} {
  foreach corner $corners {
    puts [format "constraints: %s mean clock arrival %.1f ps at %s" $level [mean_clock_arrival clk $corner] $corner]
  }
}

# Write the constraints as the timer holds them
# Every expression is resolved here, so the file needs nothing from the
# sign-off installation that the project's constraints source.
write_sdc -no_timestamp $::env(VIEWS_SDC)
set stream [open $::env(VIEWS_SDC)]
set text [read $stream]
close $stream
set pins {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  lappend pins $pin
}
foreach pin [lsort -unique $pins] {
  puts "constraints: port delays count from $pin"
}
puts "constraints: wrote $::env(VIEWS_SDC)"
