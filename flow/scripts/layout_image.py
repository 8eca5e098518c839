# Layout picture
# Run as: klayout -zz -rd gds=FILE -rd layers=FILE.lyp -rd image=FILE.png -r layout_image.py

import pya

# Load the layout with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# Show the routing layers above met1 only
# The wells, the cell layers and the met1 rails would cover the whole core at this scale.
for layer in view.each_layer():
    layer.visible = layer.source_layer in (69, 70, 71, 72) and layer.source_datatype in (20, 44)

# Write the picture
view.zoom_fit()
view.save_image(image, 1600, 1200)
print("layout image: written", image)
