# Slice global route
source flow/slice/setup.tcl
read_slice_lefs
read_slice_libs
read_db $slice_build/placed.odb
read_sdc constraints/dcc_slice_func.sdc
set_slice_rc

# Route on M2 to M6
# The slice owns M1 to M6, and M1 serves only the cells' own pins.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
puts "groute: global route"
global_route -congestion_report_file $slice_build/congestion.rpt -allow_congestion -verbose

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $slice_build/groute.odb
puts "groute: wrote $slice_build/groute.odb"
