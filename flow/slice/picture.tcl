# Slice layout and congestion pictures
read_db build/dcc_slice/groute.odb

# Draw the layout
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.1 build/dcc_slice/placed.png

# Draw the routing congestion
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 0.1 build/dcc_slice/congestion.png
puts "picture: wrote build/dcc_slice/placed.png and congestion.png"
