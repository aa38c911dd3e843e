# Top layout picture

# Load one stage
source flow/top/setup.tcl
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "placed"}]
read_db $top_build/$stage.odb

# Draw the cells, macros, M4, M7 and the clock
# save_image writes nothing from a session started with -gui and -exit, so the
# drawing runs inside gui::show, as in the stock flow's final report.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {M4 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -resolution 0.25 $top_build/$stage.png
} false
puts "picture: wrote $top_build/$stage.png"
