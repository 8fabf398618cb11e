# ==============================================================================
# gds_picture.py : PNG of the routed GDS, drawn by KLayout
# ==============================================================================
#
# Run as: $PYTHON_EXE scripts/gds_picture.py GDS LYP PNG

import sys

import klayout.lay as lay

SIZE = 640

gds, layer_properties, png = sys.argv[1:4]
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, SIZE, SIZE)
