# Move one cell of a GDS file by one site

import sys

import klayout.db as db

source, target, cell_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Take the cell's lowest-left instance, so that the choice repeats
instances = [instance for instance in top.each_inst() if instance.cell.name == cell_name]
if not instances:
    print(f"damage: no instance of {cell_name} in {source}")
    sys.exit(1)
instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
before = str(instance.trans)

# Shift it by one placement site (0.48 um)
site = round(0.48 / layout.dbu)
instance.transform(db.Trans(site, 0))
print(f"damage: {cell_name} moved from {before} to {instance.trans}")
layout.write(target)
