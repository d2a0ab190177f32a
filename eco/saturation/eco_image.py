# ECO region picture from the geometry that eco_image_dump.tcl writes

import os
import sys

import klayout.db as db
import klayout.lay as lay

source = os.environ["IMAGE_TXT"]
out = os.environ["IMAGE_PNG"]
if not os.path.exists(source):
    sys.exit(f"eco image: {source} not found")

# Build a scratch layout with one layer for each kind of shape
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ECO_REGION")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
edges = layout.layer(3, 0)
colours = {"bank": 0x1f77b4, "engine": 0xd62728, "slave": 0x2ca02c, "clock": 0x9467bd, "repair": 0xff7f0e}
group_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(colours)}
cells = 0
with open(source) as lines:
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "DIE":
            box = db.DBox(*[float(value) for value in fields[1:]])
            top.shapes(outline).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                  db.DPoint(box.left, box.top), box.p1], 4.0))
        elif kind == "MACRO":
            top.shapes(macros).insert(db.DBox(*[float(value) for value in fields[1:]]))
        elif kind == "EDGE":
            x0, y0, x1, y1 = [float(value) for value in fields[1:]]
            top.shapes(edges).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 1.5))
        elif kind == "CELL":
            group = "bank" if fields[1].startswith("bank") else fields[1]
            x, y = float(fields[2]), float(fields[3])
            top.shapes(group_layers[group]).insert(db.DBox(x - 7, y - 7, x + 7, y + 7))
            cells += 1
if cells == 0:
    sys.exit("eco image: no cell of the change")

# Draw the layers in fixed colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "ECO_REGION"


def show(layer_index, colour, dither=0):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


show(macros, 0xc8c8c8)
show(outline, 0x000000)
show(edges, 0x888888)
for name, colour in colours.items():
    show(group_layers[name], colour)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 1000)
print(f"eco image: {out}, {cells} cells")
