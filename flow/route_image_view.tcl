# Routed layout picture view

# Show cells and macros, the clock nets, and the wiring on Metal4 and Metal5 over the TopMetal1 straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save it 800 pixels wide
gui::fit
save_image -width 800 $::env(TSA_IMAGE)
puts "route_image_view.tcl: wrote $::env(TSA_IMAGE)"
