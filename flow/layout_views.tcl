# Placement and density views

# Show cells, macros and pins without the power grid
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Save the cells and macros
save_image -resolution 2.5 build/flow/reports/layout_place.png
puts "layout_image: written build/flow/reports/layout_place.png"

# Save the placement density map
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution 2.5 build/flow/reports/density_place.png
puts "layout_image: written build/flow/reports/density_place.png"
