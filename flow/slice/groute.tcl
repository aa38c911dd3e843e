# Slice global route

# Load the repaired tree
source flow/slice/setup.tcl
source flow/slice/settings.tcl
source flow/slice/tracks.tcl
read_slice_lefs
read_slice_corners
read_db $slice_build/cts.odb
set ::clock_tree_built 1
read_slice_sdc constraints/dcc_slice_func.sdc
free_test_controls
set_slice_dont_use
set_slice_rc
set_placement_padding -global -left $cell_padding -right $cell_padding

# Route on M2 to M6
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Give M4 and M6 more of their tracks
# Every M4 track along an SRAM's pin edge carries a pin, so any adjustment
# leaves fewer tracks than pins in the gcells there. Over an SRAM only M5
# and M6 are free, and the memory-side wires cross the eastern data SRAM on
# M6. A region adjustment replaces the layer's adjustment everywhere, so both
# are set for the whole layer.
set_global_routing_layer_adjustment M4 $m4_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment

# Route globally
# An overflow left after the router's iterations is reported and stops the
# stage unless SLICE_ALLOW_OVERFLOW is set, so that detailed routing can
# still be tried on a late run.
puts "groute: global route"
utl::teeStringBegin
global_route -congestion_report_file $slice_build/congestion.rpt -congestion_report_iter_step 10 \
  -allow_congestion -verbose
set text [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
  error "groute: no overflow figure in the router's report"
}
puts "groute: overflow $overflow"
if {$overflow > 0 && ![info exists ::env(SLICE_ALLOW_OVERFLOW)]} {
  error "groute: $overflow overflow left, see $slice_build/congestion.rpt"
}
write_global_route_segments $slice_build/route.segments

# Count the tracks across each band
# The SRAM band starts at the data SRAMs' halo.
set band_split Inf
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set band_split [expr {min($band_split, $bottom - $macro_halo)}]
  }
}
set worst_use [report_track_budget $slice_build/route.segments $band_split $slice_build/tracks.rpt]
puts [format "groute: worst cut uses %.0f%% of its free tracks" [expr {100 * $worst_use}]]

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_corner_slacks "groute before repair"
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Repair on the routed estimate
# Repaired cells are legalized and their nets routed again. Buffers that
# repair puts on long wires over an SRAM or in the channel lie farther from
# a row than the legalizer's default reach, hence the wider one.
puts "groute: repair"
set setup_iterations 300
# Slew is repaired to 15% under the limit. Routed wires came out up to 12%
# over the estimate's slew, at clock gate enables and long nets (slice run
# 14n, 360 pins over at SS).
repair_design -slew_margin 15
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $slice_build/congestion_repair_design.rpt
estimate_parasitics -global_routing
# Setup repair is bounded: the clock gate enables that are too deep to close
# would hold it for hours.
if {![info exists ::env(SLICE_SKIP_SETUP_REPAIR)]} {
  repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_iterations
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
mend_hold_misses groute
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $slice_build/congestion_repair_timing.rpt
global_connect
check_placement -verbose

# Report the repaired slice
estimate_parasitics -global_routing
report_corner_slacks groute
report_tns
report_clock_skew -setup
report_design_area
write_global_route_segments $slice_build/route.segments
write_db $slice_build/groute.odb
puts "groute: wrote $slice_build/groute.odb"
