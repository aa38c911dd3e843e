# Slice global route
source flow/slice/setup.tcl
source flow/slice/settings.tcl
source flow/slice/tracks.tcl
read_slice_lefs
read_slice_libs
read_db $slice_build/placed.odb
read_slice_sdc constraints/dcc_slice_func.sdc
set_slice_rc

# Route on M2 to M6
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
puts "groute: global route"
global_route -congestion_report_file $slice_build/congestion.rpt -allow_congestion -verbose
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
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
write_db $slice_build/groute.odb
puts "groute: wrote $slice_build/groute.odb"
