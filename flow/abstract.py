"""Brenta-SMI abstract openings"""

import re
import sys

import klayout.db as kdb
import odb

RESERVED_LAYERS = ("M6", "M7")
OPEN_ABOVE_KEEPOUT = ("M6", "M7", "M8", "M9", "Pad")


def reserved_tracks(platform):
    text = open(platform).read()
    match = re.search(r"set platform\(reserved_tracks\) \[list (.*)\]", text)
    if not match:
        sys.exit("abstract: no reserved tracks in the platform")
    tracks = {}
    for layer, axis, offset, pitch, step in re.findall(r"\{(\S+) (\S+) (\S+) (\S+) (\S+)\}", match.group(1)):
        tracks[layer] = (axis, float(offset), float(step))
    return tracks


def main():
    shapes_lef, database, platform, out = sys.argv[1:5]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Find the keep-out square
    keepout = None
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMin() == die.xMin() and box.yMin() == die.yMin():
            keepout = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if keepout is None:
        sys.exit("abstract: no keep-out blockage at the die origin")

    # Open a band over each reserved track, its width and spacing on either side
    cuts = {}
    for name, (axis, offset, step) in reserved_tracks(platform).items():
        layer = tech.findLayer(name)
        half = layer.getWidth() // 2 + layer.getSpacing()
        region = kdb.Region()
        position = int(round(offset * dbu))
        extent = die.yMax() if axis == "y" else die.xMax()
        while position < extent:
            if axis == "y":
                region.insert(kdb.Box(die.xMin(), position - half, die.xMax(), position + half))
            else:
                region.insert(kdb.Box(position - half, die.yMin(), position + half, die.yMax()))
            position += int(round(step * dbu))
        cuts[name] = region
        print(f"abstract: {region.count()} reserved tracks open on {name}, {2 * half / dbu:.3f} um each")

    # Keep the pins clear by their layer's spacing
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                grow = layer.getSpacing()
                cuts.setdefault(layer.getName(), kdb.Region()).insert(
                    kdb.Box(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))

    # Read the merged obstructions
    text = open(shapes_lef).read()
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    obstructions = {}
    order = []
    layer = None
    for line in text[start + 7:end].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            order.append(layer)
            obstructions[layer] = kdb.Region()
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (int(round(float(value) * dbu)) for value in words[1:5])
            obstructions[layer].insert(kdb.Box(x0, y0, x1, y1))
        elif words:
            sys.exit(f"abstract: unexpected obstruction line '{line.strip()}'")

    # Cut the openings and write the rectangles back
    lines = ["  OBS"]
    for layer in order:
        region = obstructions[layer].merged()
        before = region.area()
        if layer not in OPEN_ABOVE_KEEPOUT:
            region -= kdb.Region(keepout)
        if layer in cuts:
            region -= cuts[layer]
        lines.append(f"    LAYER {layer} ;")
        count = 0
        for polygon in region.each():
            for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                box = piece.bbox()
                if piece.area() != box.area():
                    sys.exit(f"abstract: {layer} obstruction is not rectilinear near {box}")
                lines.append(f"      RECT {box.left / dbu:.3f} {box.bottom / dbu:.3f} {box.right / dbu:.3f} {box.top / dbu:.3f} ;")
                count += 1
        print(f"abstract: {layer} {count} rectangles, {100.0 * region.area() / max(before, 1):.1f}% of the merged shapes kept")
    with open(out, "w") as handle:
        handle.write(text[:start + 1] + "\n".join(lines) + text[end:])
    print(f"abstract: wrote {out}")


main()
