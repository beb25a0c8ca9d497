# ==============================================================================
# gds_picture.py    Picture of the chip GDS
# ==============================================================================

import sys

import klayout.lay as lay

gds_file, layer_file, image_file = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")

# Text objects are left out, because the seal ring's kit version line and
# the pin and pad labels would be drawn over the chip.
view.set_config("text-visible", "false")

view.load_layout(gds_file, 0)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 1200)
