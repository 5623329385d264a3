# Congestion picture view

# Show cells and the routing congestion heat map with its legend
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::set_display_controls "Misc/Scale bar" visible true

# Save it 800 pixels wide
gui::fit
save_image -width 800 $::env(TSA_IMAGE)
puts "congestion_image_view.tcl: wrote $::env(TSA_IMAGE)"
