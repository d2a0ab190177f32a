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

# Mark chosen boxes, one "x0 y0 x1 y1" line in um each, on a layer of their own
marks = os.environ.get("IMAGE_MARKS")
if marks:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    mark_layer = layout.layer(1000, 0)
    with open(marks) as lines:
        for line in lines:
            x0, y0, x1, y1 = (float(value) for value in line.split())
            top.shapes(mark_layer).insert(db.DBox(x0, y0, x1, y1))
    mark = lay.LayerPropertiesNode()
    mark.source = "1000/0@1"
    mark.fill_color = 0xFF00CC
    mark.frame_color = 0xFF00CC
    mark.dither_pattern = 0
    view.insert_layer(view.end_layers(), mark)

view.zoom_fit()
view.save_image(out, 1600, 1000)
print(f"layout image: {out}")
