# Slice detailed route

# Load the globally routed slice
source flow/slice/setup.tcl
source flow/slice/settings.tcl
read_slice_lefs
read_slice_corners
read_db $slice_build/groute.odb
set ::clock_tree_built 1
read_slice_sdc constraints/dcc_slice_func.sdc
free_test_controls
set_slice_rc

# Route on the global route's guides
puts "route: detailed route"
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $slice_build/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
write_db $slice_build/route.odb

# Count the violations left
set violations [count_route_violations $slice_build/route_drc.rpt]
puts "route: $violations violations left"

# Report timing on extracted parasitics
extract_slice_parasitics $slice_build/route.spef
report_corner_slacks route
report_tns
report_design_area

# Stop on violations unless they are allowed
# A layout with violations goes on to fill and GDS only with
# SLICE_ALLOW_ROUTE_VIOLATIONS set, so that sign-off can read a first pass.
if {$violations && ![info exists ::env(SLICE_ALLOW_ROUTE_VIOLATIONS)]} {
  error "route: $violations violations left, see $slice_build/route_drc.rpt"
}
puts "route: wrote $slice_build/route.odb"
