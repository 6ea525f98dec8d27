# Abstract LEF check

import os
import re
import sys

import odb
from check_rules import covered_tracks, shapes_of

KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5")
SUPPLY_LAYER = "M9"

lef_path, database_path, platform_path = sys.argv[1:4]
failures = []


def fail(item, text):
    failures.append(item)
    if failures.count(item) <= 5:
        print(f"FAIL {item}: {text}")


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def edge_of(box, die):
    sides = []
    if box.yMax() == die.yMax():
        sides.append("N")
    if box.yMin() == die.yMin():
        sides.append("S")
    if box.xMin() == die.xMin():
        sides.append("W")
    if box.xMax() == die.xMax():
        sides.append("E")
    return "".join(sides) or "inside"


# Read the final database
for path in (lef_path, database_path, platform_path):
    if not os.path.isfile(path):
        print(f"LEF CHECK FAIL: no file {path}")
        sys.exit(1)
block_db = odb.dbDatabase.create()
odb.read_db(block_db, database_path)
block = block_db.getChip().getBlock()
tech = block_db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
print(f"lef: database {database_path}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")

# Read the abstract beside the database's technology
platform = open(platform_path).read()
tech_lef = re.search(r"set platform\(tech_lef\) (\S+)", platform).group(1)
abstract_db = odb.dbDatabase.create()
odb.read_lef(abstract_db, tech_lef)
library = odb.read_lef(abstract_db, lef_path)
master = library.findMaster(block.getName()) if library else None
if master is None:
    print(f"LEF CHECK FAIL: {lef_path} has no macro {block.getName()}")
    sys.exit(1)
print(f"lef: abstract {lef_path}, macro {master.getName()}")

# Check the outline
if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()) or die.xMin() or die.yMin():
    fail("outline", f"{master.getWidth() / dbu:.3f} x {master.getHeight() / dbu:.3f} um against the die")
print("lef: outline checked")

# Check every pin against the database
lef_pins = {}
for mterm in master.getMTerms():
    boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    lef_pins[mterm.getName()] = (mterm, boxes)
signal = 0
supply = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if name not in lef_pins:
        fail("pins/missing", f"{name} is not in the abstract")
        continue
    mterm, lef_boxes = lef_pins.pop(name)
    expected = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes)
    found = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in lef_boxes)
    if bterm.getSigType() in ("POWER", "GROUND"):
        supply += 1
        if mterm.getSigType() != bterm.getSigType():
            fail("pins/supply", f"{name} is {mterm.getSigType()} in the abstract")
        if any(layer != SUPPLY_LAYER for layer, *_ in found) or not found:
            fail("pins/supply", f"{name} has shapes off {SUPPLY_LAYER}")
        if found != expected:
            fail("pins/supply", f"{name} straps differ from the database")
        continue
    signal += 1
    if mterm.getIoType() != bterm.getIoType():
        fail("pins/direction", f"{name} is {mterm.getIoType()}, the database has {bterm.getIoType()}")
    if len(found) != 1 or len(expected) != 1:
        fail("pins/shape", f"{name} has {len(found)} shapes, the database {len(expected)}")
        continue
    layer, x0, y0, x1, y1 = found[0]
    if layer != expected[0][0]:
        fail("pins/layer", f"{name} on {layer}, the database has {expected[0][0]}")
    if edge_of(lef_boxes[0], die) != edge_of(boxes[0], die):
        fail("pins/edge", f"{name} on edge {edge_of(lef_boxes[0], die)}, the database has {edge_of(boxes[0], die)}")
    if found[0] != expected[0]:
        fail("pins/position", f"{name} at {x0 / dbu:.3f} {y0 / dbu:.3f}, the database has "
             f"{expected[0][1] / dbu:.3f} {expected[0][2] / dbu:.3f}")
for name in lef_pins:
    fail("pins/extra", f"{name} is not a port of the database")
print(f"lef: {signal} signal pins and {supply} supply pins checked")

# Collect the abstract's shapes by layer
shapes = {}
for box in master.getObstructions():
    shapes.setdefault(box.getTechLayer().getName(), []).append(("obstruction", box))
for mterm in master.getMTerms():
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            shapes.setdefault(box.getTechLayer().getName(), []).append((f"pin {mterm.getName()}", box))

# Check that no obstruction covers a pin of its layer
for mterm in master.getMTerms():
    for mpin in mterm.getMPins():
        for pin_box in mpin.getGeometry():
            for kind, box in shapes.get(pin_box.getTechLayer().getName(), []):
                if kind == "obstruction" and overlaps(box, pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax()):
                    fail("pins/covered", f"{mterm.getName()} lies under an obstruction")
print("lef: pin access checked")

# Check the keep-out square
keepout = None
for blockage in block.getBlockages():
    box = blockage.getBBox()
    if box.xMin() == die.xMin() and box.yMin() == die.yMin():
        keepout = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
if keepout is None:
    print("LEF CHECK FAIL: the database has no keep-out blockage at the die origin")
    sys.exit(1)
side = keepout[2] - keepout[0]
config = open(os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk")).read()
fraction = float(os.environ.get("KEEPOUT_FRACTION") or re.search(r"^KEEPOUT_FRACTION\s*:=\s*(\S+)", config, re.M).group(1))
if keepout[3] - keepout[1] != side or abs(side - fraction * die.dy()) > 270:
    fail("keepout/size", f"{side / dbu:.3f} um square, the rule is {fraction} of the height")
for layer in KEEPOUT_LAYERS:
    for kind, box in shapes.get(layer, []):
        if overlaps(box, *keepout):
            fail("keepout/closed", f"{kind} on {layer} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")
print(f"lef: keep-out {side / dbu:.3f} um square checked on {', '.join(KEEPOUT_LAYERS)}")

# Check every reserved track, with its width and spacing clear on either side
match = re.search(r"set platform\(reserved_tracks\) \[list (.*)\]", platform)
if not match:
    print("LEF CHECK FAIL: no reserved tracks in the platform")
    sys.exit(1)
bands = {}
for name, axis, offset, pitch, step in re.findall(r"\{(\S+) (\S+) (\S+) (\S+) (\S+)\}", match.group(1)):
    layer = tech.findLayer(name)
    half = layer.getWidth() // 2 + layer.getSpacing()
    first = int(round(float(offset) * dbu))
    every = int(round(float(step) * dbu))
    if every != 5 * int(round(float(pitch) * dbu)):
        fail("tracks/rule", f"{name} reserves every {every / dbu:.3f} um, not every fifth track")
    extent = die.yMax() if axis == "y" else die.xMax()
    bands[name] = (axis, half, list(range(first, extent, every)))
for name, (axis, half, positions) in sorted(bands.items()):
    closed = 0
    for kind, box in shapes.get(name, []):
        low, high = (box.yMin(), box.yMax()) if axis == "y" else (box.xMin(), box.xMax())
        for position in covered_tracks(low, high, positions, half):
            closed += 1
            fail("tracks/closed", f"{kind} on {name} covers the reserved track at {position / dbu:.3f} um")
    print(f"lef: {len(positions)} reserved tracks on {name} checked, {closed} covered")


# Check that the layout leaves the openings empty
def layout_shapes():
    for net in block.getNets():
        for layer, box, _ in shapes_of(net):
            yield net.getName(), layer, box
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for via_box in via.getBoxes():
                        layer = via_box.getTechLayer()
                        if layer is not None:
                            yield net.getName(), layer, odb.Rect(via_box.xMin() + x, via_box.yMin() + y,
                                                                 via_box.xMax() + x, via_box.yMax() + y)
                else:
                    yield net.getName(), box.getTechLayer(), box


print("lef: tracing the layout's wires in the openings")
for inst in block.getInsts():
    if overlaps(inst.getBBox(), *keepout):
        fail("layout/keepout", f"instance {inst.getName()} stands in the keep-out")
found = 0
for net_name, layer, box in layout_shapes():
    if layer is None:
        continue
    name = layer.getName()
    if name in KEEPOUT_LAYERS and overlaps(box, *keepout):
        found += 1
        fail("layout/keepout", f"{net_name} on {name} inside the keep-out")
    if name in bands:
        axis, half, positions = bands[name]
        low, high = (box.yMin(), box.yMax()) if axis == "y" else (box.xMin(), box.xMax())
        # Test only the tracks next to the shape's lower edge, because a shape that covers any reserved
        # track also covers one of these.
        index = (low - positions[0]) // (positions[1] - positions[0])
        for position in covered_tracks(low, high, positions[max(index - 1, 0):index + 2], half):
            found += 1
            fail("layout/tracks", f"{net_name} on {name} within a spacing of the reserved track at {position / dbu:.3f} um")
print(f"lef: layout traced, {found} shapes in the openings")

# Report
if failures:
    counts = {}
    for item in failures:
        counts[item] = counts.get(item, 0) + 1
    print("LEF CHECK FAIL (" + ", ".join(f"{item} {count}" for item, count in sorted(counts.items())) + ")")
    sys.exit(1)
print("LEF CHECK PASS")
