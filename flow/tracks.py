"""Brenta-SMI reserved tracks"""

import re
import sys

import odb
from openroad import Design, Tech


def reserved(platform):
    text = open(platform).read()
    items = re.search(r"set platform\(reserved_tracks\) \[list (.*)\]", text).group(1)
    return [(layer, axis, float(offset), float(step)) for layer, axis, offset, _, step in
            re.findall(r"\{(\S+) (\S+) (\S+) (\S+) (\S+)\}", items)]


def wire_boxes(wire):
    # Yield (layer, rect) for every segment and via cut or pad of a routed net.
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                # Via boxes count from the via's origin, which is the path point
                via = item.getTechVia() or item.getVia()
                x, y = shape.point.getX(), shape.point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None:
                        yield layer.getName(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            else:
                yield item.getTechLayer().getName(), item.getBox()


def hits_track(low, high, offset, step, half):
    first = int((low - offset - half) // step)
    for index in range(first, first + int((high - low) // step) + 3):
        centre = offset + index * step
        if centre + half > low and centre - half < high:
            return True
    return False


def main():
    platform, database = sys.argv[1:3]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    rules = []
    for layer, axis, offset, step in reserved(platform):
        half = tech.getDB().getTech().findLayer(layer).getWidth() // 2
        rules.append((layer, axis, int(round(offset * dbu)), int(round(step * dbu)), half))

    # Count shapes on reserved tracks
    hits = {}
    for net in block.getNets():
        shapes = []
        if net.getWire() is not None:
            shapes += list(wire_boxes(net.getWire()))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    x, y = sbox.getViaXY()
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    for box in via.getBoxes():
                        shapes.append((box.getTechLayer().getName(),
                                       odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
                else:
                    shapes.append((sbox.getTechLayer().getName(),
                                   odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
        for layer_name, axis, offset, step, half in rules:
            for layer, rect in shapes:
                if layer != layer_name:
                    continue
                low, high = (rect.yMin(), rect.yMax()) if axis == "y" else (rect.xMin(), rect.xMax())
                if hits_track(low, high, offset, step, half):
                    hits[(layer, net.getName())] = hits.get((layer, net.getName()), 0) + 1

    for (layer, net), count in sorted(hits.items())[:20]:
        print(f"tracks: {count} shapes of {net} on reserved {layer} tracks")
    total = sum(hits.values())
    print(f"tracks: {total} shapes on reserved tracks")
    return 1 if total else 0


sys.exit(main())
