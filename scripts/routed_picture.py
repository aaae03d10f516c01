"""Picture of a routed GDS with the platform's layer colours (run with $PYTHON_EXE)."""
import sys
import klayout.lay as lay

gds_path, layer_properties, png_path = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)

# signal metal M2 to M7 only: the supply straps on M8 and M9 cover the block
shown = {20, 30, 40, 50, 60, 70}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 700, 1100)
