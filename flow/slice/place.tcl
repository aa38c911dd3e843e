# Slice global placement
source flow/slice/setup.tcl
source flow/common/scan_stitch.tcl
read_slice_lefs
read_slice_libs
read_db $slice_build/floorplan.odb
read_sdc constraints/dcc_slice_func.sdc
set_slice_rc

# Free the test controls
# Under case analysis the repair skips scan_en and test_mode, which fan out to
# every scan register and clock gate. They are held only by sign-off's modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Place the cells
# Pins and SRAMs are fixed by the floorplan. The target density sits just
# above the core's utilization so that the placer spreads the cells.
puts "place: global placement"
global_placement -density 0.88 -pad_left 0 -pad_right 0

# Stitch the scan chains by location
stitch_scan_chains 8 scan_in scan_out

# Repair slew and fanout, then legalize
puts "place: repair and legalization"
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
write_db $slice_build/placed.odb
puts "place: wrote $slice_build/placed.odb"
