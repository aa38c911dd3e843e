# Slice layout and congestion pictures

# Read the physical views
source flow/slice/setup.tcl
read_slice_lefs

# Draw the routed slice when asked, else the global route
# save_image writes nothing from a session started with -gui and -exit, so
# the drawing runs inside gui::show.
if {[info exists ::env(SLICE_PICTURE)] && $::env(SLICE_PICTURE) eq "routed"} {
  read_db $slice_build/final.odb
  gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    save_image -resolution 0.25 $slice_build/routed.png
  } false
  if {![file exists $slice_build/routed.png]} {
    error "picture: $slice_build/routed.png was not written"
  }
  puts "picture: wrote $slice_build/routed.png"
  exit
}

# Draw the global route and its congestion
read_db $slice_build/groute.odb
read_global_route_segments $slice_build/route.segments
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution 0.25 $slice_build/placed.png

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::dump_heatmap Routing $slice_build/congestion.csv
  save_image -resolution 0.25 $slice_build/congestion.png
} false
foreach image {placed congestion} {
  if {![file exists $slice_build/$image.png]} {
    error "picture: $slice_build/$image.png was not written"
  }
}
puts "picture: wrote $slice_build/placed.png and congestion.png"
