"""Picture of the release 1.4 change: taken spares and their wires over the routed layout."""

import os

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(os.environ["IMAGE_GDS"], 0)
view.max_hier()
view.load_layer_props(os.environ["IMAGE_LYP"])

# Dim the layout
# The TopMetal grid is hidden and every other layer drawn in grey, so that the change stands out.
for node in view.each_layer():
    if node.source_layer in (126, 134):
        node.visible = False
    node.fill_color = 0x383838
    node.frame_color = 0x505050
    node.dither_pattern = 9

# Draw the wires and the spares on layers of their own
layout = view.cellview(0).layout()
top = view.cellview(0).cell
for number, name, color in ((1001, "CHANGE_WIRES", 0x00E5FF), (1000, "CHANGE_SPARES", 0xFF00CC)):
    layer = layout.layer(number, 0)
    with open(os.environ[name]) as lines:
        for line in lines:
            x0, y0, x1, y1 = (float(value) for value in line.split())
            grow = 1.5 if number == 1001 else 2.0
            top.shapes(layer).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# Frame the change
x0, y0, x1, y1 = (float(value) for value in os.environ["IMAGE_WINDOW"].split())
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(os.environ["IMAGE_PNG"], 1000, 1300)
print(f"change image: {os.environ['IMAGE_PNG']}")
