# Slice abstract views

# Choose the source stage
source flow/slice/setup.tcl
read_slice_lefs
set source placed
if {[info exists ::env(SLICE_VIEW_SOURCE)]} {
  set source $::env(SLICE_VIEW_SOURCE)
}

if {![info exists ::env(SLICE_CORNER)]} {

  # Write the LEF when no corner is named
  read_db $slice_build/$source.odb
  write_abstract_lef -bloat_occupied_layers $slice_build/dcc_slice.lef
  puts "abstract: wrote $slice_build/dcc_slice.lef from $source.odb"

} else {

  # Load one corner alone
  # With several corners loaded, a fast view takes the slow clock-to-output
  # and hides hold misses at the top.
  set corner $::env(SLICE_CORNER)
  read_slice_libs $corner
  read_db $slice_build/$source.odb

  # Read the constraints without port drivers
  # A driving cell on the clock port would be counted into every arc of the
  # model, so this copy of the SDC leaves set_driving_cell out. Past the
  # tree, the slice is timed through its tree, and the routed slice on
  # extracted parasitics.
  if {$source ne "placed"} {
    set ::clock_tree_built 1
  }
  read_slice_sdc $slice_build/abstract.sdc
  set_slice_rc
  if {$source eq "final"} {
    read_spef $slice_build/dcc_slice.spef
  } else {
    estimate_parasitics -placement
  }

  # Write the timing model
  write_timing_model -library_name dcc_slice_$corner -cell_name dcc_slice $slice_build/dcc_slice_$corner.lib

  # Write the registers' mean clock arrival from the clock pin, in ps
  # The top's tree allows for it at this corner. A placed slice has no tree.
  set insertion [expr {$source eq "placed" ? 0.0 : [mean_clock_arrival clk]}]
  set stream [open $slice_build/insertion_$corner.txt w]
  puts $stream [format %.1f $insertion]
  close $stream
  puts [format "abstract: registers' mean clock arrival %.1f ps at %s" $insertion $corner]

  # Write the earliest and latest register arrival beside the mean, in ps
  # The top's clock report judges insertion and skew over every register of the slice.
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {scene time} $corners {
      lappend arrivals [sta::time_sta_ui $time]
    }
  }
  if {$source eq "placed"} {
    set arrivals {0.0}
  } elseif {![llength $arrivals]} {
    error "abstract: no register arrival of clk at $corner"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set stream [open $slice_build/insertion_range_$corner.txt w]
  puts $stream [format "%.1f %.1f" $earliest $latest]
  close $stream
  puts [format "abstract: registers' clock arrival from %.1f to %.1f ps at %s" $earliest $latest $corner]
  puts "abstract: wrote $slice_build/dcc_slice_$corner.lib from $source.odb"
}
