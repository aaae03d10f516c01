"""Picture of a routed GDS with the platform's layer colours (run with $PYTHON_EXE)."""
import sys
import klayout.lay as lay

gds_path, layer_properties, png_path = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 700, 1100)
