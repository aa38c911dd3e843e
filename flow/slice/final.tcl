# Slice fill and final database

# Load the trimmed slice
source flow/slice/setup.tcl
source flow/slice/settings.tcl
read_slice_lefs
read_slice_corners
read_db $slice_build/trim.odb
set ::clock_tree_built 1
read_slice_sdc constraints/dcc_slice_func.sdc
free_test_controls
set_slice_rc

# Fill the rows
# Fillers only: decap cells added after routing can break spacing to wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Grow the SRAM supply vias' M4 pads to a legal height
# Done here rather than in the grid stage, so that the routed slice need not
# be built again: the pads grow inside the SRAMs' M4 obstruction only.
source flow/common/sram_vias.tcl
puts "final: [legalize_sram_via_pads] SRAM via rules changed"

# Write the database, the DEF and the netlist
# Taps and fillers carry no logic and stay out of the netlist.
write_db $slice_build/final.odb
write_def $slice_build/final.def
set physical {}
foreach master [concat $filler_cells TAPCELL_ASAP7_75t_R] {
  lappend physical $master
}
write_verilog -remove_cells $physical $slice_build/dcc_slice.v

# Extract the parasitics and report the final timing
extract_slice_parasitics $slice_build/dcc_slice.spef
report_corner_slacks final
report_tns
report_clock_skew -setup
report_clock_skew -hold
report_design_area
puts "final: wrote $slice_build/final.odb, final.def, dcc_slice.v and dcc_slice.spef"
