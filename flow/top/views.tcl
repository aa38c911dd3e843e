# Top hand-off views

# Prepare the views folder
source flow/top/setup.tcl
read_top_lefs
set views $top_build/views
file mkdir $views

if {![info exists ::env(TOP_CORNER)]} {

  # Write the LEF, netlist, parasitics and constraints
  read_db $top_build/final.odb
  write_abstract_lef -bloat_occupied_layers $views/dcc.lef
  file copy -force $top_build/final.v $views/dcc.v
  file copy -force $top_build/final.spef $views/dcc.spef
  file copy -force $top_build/final.gds $views/dcc.gds
  file copy -force constraints/dcc_func.sdc $views/dcc.sdc
  puts "views: wrote dcc.lef, dcc.v, dcc.spef, dcc.gds and dcc.sdc in $views"

} else {

  # Load one corner alone
  # With several corners loaded, a fast view takes the slow clock-to-output.
  set corner $::env(TOP_CORNER)
  read_top_libs $corner
  read_db $top_build/final.odb
  set ::clock_tree_built 1
  read_sdc constraints/dcc_func.sdc
  read_spef $top_build/final.spef

  # Report the corner's slack with the extracted parasitics
  puts "views: $corner corner"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end

  # Write the timing model without port drivers
  # A driving cell on the clock port would be counted into every arc.
  set_drive 0 [all_inputs]
  write_timing_model -library_name dcc_$corner -cell_name dcc $views/dcc_$corner.lib
  puts "views: wrote $views/dcc_$corner.lib"
}
