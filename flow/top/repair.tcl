# Top timing repair after the tree
source flow/top/setup.tcl
read_top_lefs

# Load the slow and fast corners
# Both corners are repaired in one session. The divided clock then takes the
# slow latency up to its divider at the fast corner too, so a few AXI4-Lite
# hold repairs are more than sign-off needs.
define_corners slow fast
read_top_libs SS slow
read_top_libs FF fast
read_db $top_build/htree.odb
set_top_dont_use

# Time the built tree
set ::clock_tree_built 1
read_sdc constraints/dcc_func.sdc
set_top_rc
set_wire_rc -clock -layer M7
set block [ord::get_db_block]

# Free the scan enable
# Left free, the chains' shift paths are timed in this mode and get hold
# repair. test_mode stays at 0, because the clock mux would otherwise carry
# clk to the AXI4-Lite registers as a second clock.
unset_case_analysis [get_ports scan_en]

# Leave hold at the slices' data pins to sign-off
# Until the slice's own repair and the route stage's clock trim, those pins
# show hold misses that are not real, and repairing them here stopped at over
# 7,000 buffers. TOP_SLICE_PIN_HOLD=1 times them when the views hold the
# slice's tree (SLICE_INSERTION above 0).
set slice_pin_hold [expr {[info exists ::env(TOP_SLICE_PIN_HOLD)] ? $::env(TOP_SLICE_PIN_HOLD) : 0}]
if {$::env(SLICE_INSERTION) == 0 || !$slice_pin_hold} {
  set_false_path -hold -to [get_pins {u_slice*/fab_in_* u_slice*/fab_out_ready u_slice*/mem_*}]
}

# Report timing before repair
estimate_parasitics -placement
report_corner_slack "repair: before repair" {slow fast}
report_tns

# Repair slew and capacitance behind the tree
repair_design

# Repair setup, then hold with a margin
# The margin of 20 ps covers the move from placement estimates to routed
# parasitics and the views of the routed slice.
set hold_margin [expr {[info exists ::env(TOP_HOLD_MARGIN)] ? $::env(TOP_HOLD_MARGIN) : 20}]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Legalize the repair buffers
move_off_macros
join_fences
keep_port_nets
detailed_placement
check_placement -verbose

# Report timing after repair
estimate_parasitics -placement
report_corner_slack "repair: after repair" {slow fast}
report_tns
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
report_design_area
write_db $top_build/repaired.odb
puts "repair: wrote $top_build/repaired.odb"
