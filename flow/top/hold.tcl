# Top hold repair in one mode

# Load one mode at one corner
# The repair stage times func alone with both corners loaded, where the
# divided clock takes the slow latency at the fast corner too, and sign-off
# then missed hold between the core and the AXI4-Lite registers. The make
# target runs this stage for shift at SS and FF and for func at FF, each on
# the previous database.
source flow/top/setup.tcl
read_top_lefs
foreach name {TOP_HOLD_IN TOP_HOLD_OUT TOP_HOLD_MODE TOP_HOLD_CORNER} {
  if {![info exists ::env($name)]} {
    error "hold: $name is not set"
  }
}
set mode $::env(TOP_HOLD_MODE)
set corner $::env(TOP_HOLD_CORNER)
read_top_libs $corner
read_db $top_build/$::env(TOP_HOLD_IN).odb
set_top_dont_use
set ::clock_tree_built 1
read_sdc constraints/dcc_$mode.sdc
set_top_rc
set_wire_rc -clock -layer M7

# Time the chains' shift paths in func as the repair stage does
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}

# Leave the slices' data pins to sign-off, as the repair stage does
set slice_pin_hold [expr {[info exists ::env(TOP_SLICE_PIN_HOLD)] ? $::env(TOP_SLICE_PIN_HOLD) : 0}]
if {$::env(SLICE_INSERTION) == 0 || !$slice_pin_hold} {
  set_false_path -hold -to [get_pins {u_slice*/fab_in_* u_slice*/fab_out_ready u_slice*/mem_*}]
}

# Allow for what placement's estimate misses between clock groups
# Only the crossings get extra hold uncertainty, so that in-group paths take
# no delay cells (a 70 ps margin on every path put 918 delay cells on 759
# endpoints). In func the estimate read about 30 ps more hold slack from
# axil_clk than sign-off did on the routed top, hence 50 ps. In shift the
# test clock reaches the AXI4-Lite registers through the clock mux, and with
# the libraries read without the gate condition that crossing needs only the
# estimate's error, taken as 30 ps.
if {$mode eq "shift"} {
  create_generated_clock -name shift_mux -source [get_ports clk] -divide_by 1 [get_pins u_clock_mux.u_mux/Y]
  set_propagated_clock [get_clocks shift_mux]
  set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks shift_mux]
} else {
  set_clock_uncertainty -hold 50 -from [get_clocks axil_clk] -to [get_clocks clk]
}

# Find the worst slack of one delay type
proc hold_worst_slack {delay} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "hold: no $delay path timed"
  }
  return $worst
}

# Repair hold with the repair stage's margin
estimate_parasitics -placement
puts [format "hold: %s %s before repair: hold worst slack %.1f ps" $mode $corner [hold_worst_slack min]]
report_checks -path_delay min -group_path_count 5 -format end
set hold_margin [expr {[info exists ::env(TOP_HOLD_MARGIN)] ? $::env(TOP_HOLD_MARGIN) : 20}]
repair_timing -hold -hold_margin $hold_margin

# Legalize the new buffers
move_off_macros
join_fences
keep_port_nets
detailed_placement
check_placement -verbose

# Report hold after repair
estimate_parasitics -placement
puts [format "hold: %s %s after repair: hold worst slack %.1f ps, setup worst slack %.1f ps" $mode $corner \
  [hold_worst_slack min] [hold_worst_slack max]]
report_checks -path_delay min -group_path_count 5 -format end
write_db $top_build/$::env(TOP_HOLD_OUT).odb
puts "hold: wrote $top_build/$::env(TOP_HOLD_OUT).odb"
