# Picture of clock-trunk wires and stacks around a group of cells
#
# Fifth attempt of *Clock trunks and reserved tracks*. Not part of the flow. Two steps, since the
# database needs OpenROAD's Python and the drawing needs KLayout's:
#   openroad -python -exit -no_splash runs/probes/trunk_picture.py dump DB 'REGEX' OUT.json NAMES [MARGIN_UM]
#   $PYTHON_EXE runs/probes/trunk_picture.py draw OUT.json OUT.png
# dump writes the cell outlines, the trunk pins and every wire shape of the trunk nets in a window
# around the cells whose names match REGEX (the window is their bounding box grown by MARGIN_UM); NAMES
# is a file of the trunk net names, one a line, as trunk_stacks.py writes it;
# draw renders them, one colour a layer, with wires of other nets left out.

import json
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
COLOURS = {"M1": 0x808080, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e, "M5": 0xd62728, "M6": 0x9467bd,
           "M7": 0x17becf, "cell": 0xc8c8c8}


def dump(database, pattern, out, names_file, margin_um):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    chosen = [inst for inst in block.getInsts() if re.search(pattern, inst.getName())]
    if not chosen:
        sys.exit(f"picture: no cell matches {pattern}")
    margin = int(margin_um * dbu)
    x0 = min(i.getBBox().xMin() for i in chosen) - margin
    y0 = min(i.getBBox().yMin() for i in chosen) - margin
    x1 = max(i.getBBox().xMax() for i in chosen) + margin
    y1 = max(i.getBBox().yMax() for i in chosen) + margin

    def inside(box):
        return box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0

    cells = []
    for inst in block.getInsts():
        box = inst.getBBox()
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if inside(rect) and not inst.getMaster().getName().startswith(("FILLER", "TAPCELL")):
            cells.append(rect)
    trunk = set(open(names_file).read().split())
    shapes = {name: [] for name in LAYERS}
    for name in sorted(trunk):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None:
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    px, py = path_shape.point.getX(), path_shape.point.getY()
                    boxes = [(b.getTechLayer().getName(), (b.xMin() + px, b.yMin() + py, b.xMax() + px, b.yMax() + py))
                             for b in via.getBoxes() if b.getTechLayer() is not None]
                else:
                    box = shape.getBox()
                    boxes = [(shape.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))]
                for layer, rect in boxes:
                    if layer in shapes and inside(rect):
                        shapes[layer].append(rect)
        for iterm in net.getITerms():
            box = iterm.getBBox()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if inside(rect):
                shapes["M1"].append(rect)
    with open(out, "w") as handle:
        json.dump({"dbu": dbu, "window": [x0, y0, x1, y1], "cells": cells, "shapes": shapes,
                   "database": database, "pattern": pattern}, handle)
    print(f"picture: {len(chosen)} cells matched, {len(cells)} cells and "
          f"{sum(len(v) for v in shapes.values())} trunk shapes in the window")


def draw(data_file, png):
    import klayout.db as kdb
    import klayout.lay as lay
    data = json.load(open(data_file))
    layout = kdb.Layout()
    layout.dbu = 1 / data["dbu"]
    top = layout.create_cell("window")
    order = ["cell"] + LAYERS
    index = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(order)}
    for rect in data["cells"]:
        top.shapes(index["cell"]).insert(kdb.Box(*rect))
    for layer, rects in data["shapes"].items():
        for rect in rects:
            top.shapes(index[layer]).insert(kdb.Box(*rect))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for number, name in enumerate(order):
        node = lay.LayerProperties()
        node.source = f"{number + 1}/0"
        node.fill_color = COLOURS[name]
        node.frame_color = COLOURS[name] if name != "cell" else 0x606060
        node.dither_pattern = 1 if name == "cell" else 0
        node.transparent = name != "cell"
        node.name = name
        view.insert_layer(view.end_layers(), node)
    x0, y0, x1, y1 = data["window"]
    view.zoom_box(kdb.DBox(x0 / data["dbu"], y0 / data["dbu"], x1 / data["dbu"], y1 / data["dbu"]))
    width = 1600
    view.save_image(png, width, int(width * (y1 - y0) / (x1 - x0)))
    print(f"picture: wrote {png}")


if sys.argv[1] == "dump":
    dump(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], float(sys.argv[6]) if len(sys.argv) > 6 else 1.0)
else:
    draw(sys.argv[2], sys.argv[3])
