# Slice clock tree repair

# Load the written tree
# The repair runs apart from the tree stage, because there repair_design
# stopped on a pin that the netlist no longer held (ORD-2018).
source flow/slice/setup.tcl
source flow/slice/settings.tcl
read_slice_lefs
read_slice_corners
read_db $slice_build/tree.odb
set ::clock_tree_built 1
read_slice_sdc constraints/dcc_slice_func.sdc
free_test_controls
set_slice_dont_use
set_slice_rc
set_wire_rc -clock -layer $clock_estimate_layer
set_placement_padding -global -left $cell_padding -right $cell_padding

# Give every tie load a tie cell of its own
# One TIELO drove 56 pins across the slice, and sign-off read 491 ps of slew
# on them (slice run 15).
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)x1_} $name]} {
    lappend tie_masters $name
  }
}
foreach name [lsort -unique $tie_masters] {
  set port [expr {[string match TIELO* $name] ? "L" : "H"}]
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$name/$port] 0]
}
detailed_placement
estimate_parasitics -placement
report_corner_slacks "cts before repair"

# Repair slew, fanout, setup and hold
# Setup repair is bounded, because deep clock gate enables once held it for
# over twenty minutes on one endpoint, and SLICE_SKIP_SETUP_REPAIR leaves it
# out. Hold repair may not break setup, so an input register keeps the time
# its port budget gives. The hold margin covers the 4 to 6 ps that flat
# timing at the top reads worse than the slice alone, and the kit's delay
# cells (HB*) are freed, since one does the work of several buffers.
puts "cts: repairing slew, fanout, setup and hold"
repair_design
if {![info exists ::env(SLICE_SKIP_SETUP_REPAIR)]} {
  repair_timing -setup -setup_margin $setup_margin -max_iterations 300 -skip_gate_cloning
}
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_connect
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_corner_slacks cts
write_db $slice_build/cts.odb
puts "cts: wrote $slice_build/cts.odb"
