# Flat timing across both levels
source [file join [file dirname [info script]] asap7_libs.tcl]
set check "flat timing"

# Check the settings and inputs
foreach name {OWN_TOP_NETLIST OWN_SLICE_NETLIST OWN_TOP_SPEF OWN_SLICE_SPEF OWN_CORNER OWN_REPORTS} {
  if {![info exists ::env($name)]} {
    own_fail $check "$name is not set"
  }
}
foreach name {OWN_TOP_NETLIST OWN_SLICE_NETLIST OWN_TOP_SPEF OWN_SLICE_SPEF} {
  if {![file exists $::env($name)]} {
    own_fail $check "no file $::env($name) ($name)"
  }
}
set corner $::env(OWN_CORNER)
if {$corner ni {SS FF}} {
  own_fail $check "corner $corner is neither SS nor FF"
}
set mode [expr {[info exists ::env(OWN_MODE)] ? $::env(OWN_MODE) : "func"}]
set sdc [expr {[info exists ::env(OWN_SDC)] ? $::env(OWN_SDC) : "constraints/dcc_$mode.sdc"}]
if {![file exists $sdc]} {
  own_fail $check "no constraints $sdc"
}
set reports $::env(OWN_REPORTS)
file mkdir $reports
puts "$check: $mode mode at $corner"

# Read the libraries and both netlists
# The slice has no Liberty view here, so each dcc_slice instance links to the
# slice's own netlist.
own_read_libs $corner
puts "$check: reading $::env(OWN_SLICE_NETLIST)"
read_verilog $::env(OWN_SLICE_NETLIST)
puts "$check: reading $::env(OWN_TOP_NETLIST)"
read_verilog $::env(OWN_TOP_NETLIST)

# Link, with no cell left as a black box
sta::redirect_string_begin
set status [catch {link_design dcc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} {
  own_fail $check "link: $message"
}
set black_boxes [regexp -all {Creating black box} $text]
if {$black_boxes} {
  own_fail $check "$black_boxes instances have no Liberty or netlist and would be black boxes"
}

# Find the slice instances
if {[llength [get_lib_cells -quiet */dcc_slice]] > 0} {
  own_fail $check "a Liberty view of dcc_slice was read, so the slices would not be flat"
}
set slices {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "dcc_slice"} {
    lappend slices [get_full_name $inst]
  }
}
if {[llength $slices] != 4} {
  own_fail $check "found [llength $slices] dcc_slice instances, expected 4"
}
puts "$check: slices [join $slices {, }]"

# Annotate the parasitics
# The top's SPEF covers the nets above the slices, and each slice copy reads
# the slice's SPEF under its instance path.
puts "$check: reading $::env(OWN_TOP_SPEF)"
read_spef $::env(OWN_TOP_SPEF)
foreach slice $slices {
  puts "$check: reading $::env(OWN_SLICE_SPEF) for $slice"
  read_spef -path $slice $::env(OWN_SLICE_SPEF)
}

# Read the constraints
# Clocks are propagated once both levels have their trees.
set ::clock_tree_built [expr {[info exists ::env(OWN_PROPAGATED)] && $::env(OWN_PROPAGATED)}]
puts "$check: reading $sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
read_sdc $sdc

# Set the 5% OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Check the annotation
# Drivers whose net has no load (unread ports, dummy clock loads, unused SRAM
# bits) need no parasitics. Any other unannotated driver fails the run.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set handle [open $reports/annotation.rpt]
set annotation [split [read $handle] "\n"]
close $handle
set found 0
set unannotated 0
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set found 1
    puts "$check: $count drivers without parasitics"
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    puts "$check: $count drivers with partial parasitics"
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set loads 1
    set net ""
    if {[set pin [get_pins -quiet $name]] ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set loads 0
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set loads 0
    }
    if {$net ne "" && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      if {$unannotated < 10} {
        puts "$check: no parasitics on $name, which has loads"
      }
      incr unannotated
    }
  }
}
if {!$found} {
  own_fail $check "the annotation report could not be read"
}
puts "$check: $unannotated loaded drivers without parasitics"

# Report setup and hold
set failures 0
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violators [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $reports/${label}_${mode}_${corner}.rpt
  puts [format "%s: %s %s %s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check $mode $corner $label \
    [expr {1e12 * $worst}] [expr {1e12 * $total}] $violators]
  report_checks -path_delay $side -group_path_count 5 -format end -digits 1
  if {$worst < 0} {
    incr failures
  }
}
if {$unannotated > 0} {
  incr failures
}
if {$failures} {
  own_fail $check "$mode $corner has $failures failing item(s), paths in $reports"
}
puts "$check: $mode $corner PASS"
