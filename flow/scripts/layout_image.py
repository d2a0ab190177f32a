# Layout picture from the GDS

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds = os.environ["IMAGE_GDS"]
layers = os.environ["IMAGE_LYP"]
out = os.environ["IMAGE_PNG"]
if not os.path.exists(gds):
    sys.exit(f"layout image: {gds} not found")

# Load the layout with the kit's layer colours
view = lay.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Hide the grid's top metal so the cells and signal routing stay visible
for node in view.each_layer():
    if node.source_layer in (126, 134):
        node.visible = False

view.zoom_fit()
view.save_image(out, 1600, 1000)
print(f"layout image: {out}")
