# Base layers of two GDS files

import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal and via layers of the kit, every purpose
METAL_NAME = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])\.")


def read_layer_table(path):
    names = {}
    metals = set()
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        match = re.match(r"^(\d+)/(\d+)", source or "")
        if not name or not match:
            continue
        layer, datatype = int(match.group(1)), int(match.group(2))
        names[(layer, datatype)] = name
        if METAL_NAME.match(name):
            metals.add(layer)
    return names, metals


def read_layout(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} not found")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def base_cells(layout, base_layers):
    keep = set()
    for cell in layout.each_cell():
        if any(not cell.bbox_per_layer(index).empty() for index in base_layers):
            keep.add(cell.cell_index())
    return keep


def placements(layout, top, keep):
    found = collections.Counter()
    skipped = 0
    for instance in top.each_inst():
        if instance.cell_index not in keep:
            skipped += 1
            continue
        place = str(instance.dcplx_trans)
        if instance.is_regular_array():
            place += f" array {instance.da} {instance.na} {instance.db} {instance.nb}"
        found[(instance.cell.name, place)] += 1
    return found, skipped


def main():
    if len(sys.argv) != 3:
        print("usage: base_layers.py BEFORE.gds AFTER.gds")
        return 2
    before_path, after_path = sys.argv[1:]
    table = os.environ.get("LAYER_TABLE") or os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    threads = min(int(os.environ.get("XOR_THREADS", "2")), 2)
    tile = float(os.environ.get("XOR_TILE_UM", "200"))
    if not os.path.isfile(table):
        raise RuntimeError(f"layer table {table} not found")
    names, metals = read_layer_table(table)
    print(f"base layers: metal and via layer numbers from {table}: {sorted(metals)}")

    # Read both layouts
    start = time.time()
    before, before_top = read_layout(before_path)
    after, after_top = read_layout(after_path)
    print(f"base layers: read {before_path} and {after_path} in {time.time() - start:.0f} s")
    if before_top.name != after_top.name:
        raise RuntimeError(f"top cells differ: {before_top.name} and {after_top.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        raise RuntimeError(f"database units differ: {before.dbu} and {after.dbu}")

    # List the base layers of either file
    infos = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in metals:
                infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    layers = sorted(infos)
    before_layers = [before.layer(infos[key]) for key in layers]
    after_layers = [after.layer(infos[key]) for key in layers]
    failed = False

    # Compare the placements in the top cell
    # Cells with shapes on metal and via layers only (the router's vias) are left out, since their instances are
    # wiring.
    before_placed, before_skipped = placements(before, before_top, base_cells(before, before_layers))
    after_placed, after_skipped = placements(after, after_top, base_cells(after, after_layers))
    missing = before_placed - after_placed
    added = after_placed - before_placed
    print(f"base layers: placements {sum(before_placed.values())} before, {sum(after_placed.values())} after, "
          f"{sum(missing.values())} missing, {sum(added.values())} added "
          f"(wiring cells left out: {before_skipped} before, {after_skipped} after)")
    for (name, trans), count in list(missing.items())[:10]:
        print(f"base layers: missing {name} at {trans} ({count})")
    for (name, trans), count in list(added.items())[:10]:
        print(f"base layers: added {name} at {trans} ({count})")
    if missing or added:
        failed = True

    # XOR every base layer in tiles
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    differences = []
    script = []
    for number, (before_index, after_index) in enumerate(zip(before_layers, after_layers)):
        processor.input(f"a{number}", before, before_top.cell_index(), before_index)
        processor.input(f"b{number}", after, after_top.cell_index(), after_index)
        differences.append(db.Region())
        processor.output(f"o{number}", differences[-1])
        script.append(f"_output(o{number}, (a{number} ^ b{number}) & _tile)")
    processor.queue(";".join(script))
    start = time.time()
    print(f"base layers: XOR of {len(layers)} layers in {tile:.0f} um tiles on {threads} threads")
    processor.execute("base layer XOR")
    print(f"base layers: XOR took {time.time() - start:.0f} s")
    for key, region in zip(layers, differences):
        region.merge()
        count = region.count()
        area = region.area() * before.dbu * before.dbu
        name = names.get(key, "unnamed")
        print(f"base layers: {name} {key[0]}/{key[1]}: {count} differences, {area:.3f} um2")
        if count:
            failed = True

    print(f"base layers: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"base layers: ERROR {error}")
        print("base layers: FAIL")
        sys.exit(2)
