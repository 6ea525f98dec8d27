# Manufacturability rule check

import sys

import odb

TRUNK_LAYERS = {"M6", "M7"}
RESERVED_EVERY = 5
PADDED_PINS = 5
PIN_ACCESS_UM = 1.0


def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def shapes_of(net):
    wire = net.getWire()
    if wire is None:
        return
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                # Via boxes count from the via's origin, which is the path point
                via = shape.getTechVia() or shape.getVia()
                x, y = path_shape.point.getX(), path_shape.point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        yield layer, odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), True
            else:
                yield shape.getTechLayer(), shape.getBox(), False


def covered_tracks(low, high, positions, half):
    for position in positions:
        if low < position + half and high > position - half:
            yield position


def on_reserved(reserved, layer, rect):
    horizontal, positions, half = reserved[layer.getName()]
    low, high = (rect.yMin(), rect.yMax()) if horizontal else (rect.xMin(), rect.xMax())
    return next(covered_tracks(low, high, positions, half), None)


# A trunk net lies above the last buffer level: one of its loads is a clock buffer, or a clock
# gate whose output net is trunk. Dummy loads of the tree builder drive nothing and don't count.
def load_kind(term):
    master = term.getInst().getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(("DFF", "SDF")):
        return "sink"
    if name.startswith("ICG"):
        return "gate"
    for output in term.getInst().getITerms():
        net = output.getNet()
        if output.getIoType() == "OUTPUT" and net is not None:
            if any(load.getIoType() == "INPUT" for load in net.getITerms()):
                return "buffer"
    return "dummy"


def main(path, out):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    lines = []
    counts = {"trunk_layers": 0, "padding": 0, "reserved_tracks": 0}

    def violation(rule, text):
        counts[rule] += 1
        if counts[rule] <= 200:
            lines.append(f"{rule}\t{text}")

    # Find the reserved tracks
    # Every fifth track of the layer's pitch, counted from the kit's offset at the die origin, is
    # reserved. The offset is read off the tracks that the grid keeps, and a grid that still offers
    # a reserved track is a violation of its own.
    reserved = {}
    for name in ("M6", "M7"):
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        if grid is None:
            print(f"RULES FAIL: no track grid on {name}")
            sys.exit(1)
        horizontal = layer.getDirection() == "HORIZONTAL"
        if horizontal:
            patterns = [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())]
            extent = block.getDieArea().yMax()
        else:
            patterns = [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())]
            extent = block.getDieArea().xMax()
        kept = {origin + index * step for origin, count, step in patterns for index in range(count)}
        pitch = layer.getPitch()
        offset = min(kept) % pitch
        positions = list(range(offset, extent, RESERVED_EVERY * pitch))
        for position in positions:
            if position in kept:
                violation("reserved_tracks", f"{name} track grid offers the reserved track at {position / dbu:.3f} um")
        half = layer.getWidth() // 2
        reserved[name] = (horizontal, positions, half)
        print(f"{name}: {len(positions)} reserved tracks, first at {offset / dbu:.3f} um, every {RESERVED_EVERY * pitch / dbu:.3f} um")

    # Check the reserved tracks against every shape
    for net in block.getNets():
        for layer, rect, _ in shapes_of(net):
            if layer.getName() in reserved and (where := on_reserved(reserved, layer, rect)) is not None:
                violation("reserved_tracks", f"{net.getName()} {layer.getName()} track at {where / dbu:.3f} um")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    layers = [via_box.getTechLayer() for via_box in (box.getTechVia() or box.getBlockVia()).getBoxes()]
                else:
                    layers = [box.getTechLayer()]
                for layer in layers:
                    if layer is not None and layer.getName() in reserved and (where := on_reserved(reserved, layer, box)) is not None:
                        violation("reserved_tracks", f"{net.getName()} supply {layer.getName()} track at {where / dbu:.3f} um")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer.getName() in reserved and (where := on_reserved(reserved, layer, box)) is not None:
                    violation("reserved_tracks", f"pin {bterm.getName()} {layer.getName()} track at {where / dbu:.3f} um")

    # Find the clock trunks
    clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    trunk_names = set()
    changed = True
    while changed:
        changed = False
        for net in clock_nets:
            if net.getName() in trunk_names:
                continue
            for term in net.getITerms():
                if term.getIoType() != "INPUT":
                    continue
                kind = load_kind(term)
                below = None
                if kind == "gate" and term.getMTerm().getName() == "CLK":
                    output = term.getInst().findITerm("GCLK")
                    below = output.getNet() if output is not None else None
                if kind == "buffer" or (below is not None and below.getName() in trunk_names):
                    trunk_names.add(net.getName())
                    changed = True
                    break

    # Check the trunk layers
    trunks = 0
    for net in clock_nets:
        if net.getName() not in trunk_names:
            continue
        trunks += 1
        for layer, rect, is_via in shapes_of(net):
            if is_via or layer.getName() in TRUNK_LAYERS or layer.getType() != "ROUTING":
                continue
            length = max(rect.dx(), rect.dy()) / dbu
            if length > PIN_ACCESS_UM:
                violation("trunk_layers", f"{net.getName()} {length:.2f} um on {layer.getName()}")
    print(f"trunk nets: {trunks}")

    # Check the padding of cells with many signal pins
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst, signal_pins(master)))
    site = block.getRows()[0].getSite().getWidth()
    padded = 0
    for row in rows.values():
        row.sort(key=lambda item: item[0])
        for index, (left, right, inst, pins) in enumerate(row):
            if pins < PADDED_PINS:
                continue
            padded += 1
            if index > 0:
                _, before_right, before, before_pins = row[index - 1]
                if before_pins > 0 and left - before_right < site:
                    violation("padding", f"{inst.getName()} ({inst.getMaster().getName()}) touches {before.getName()} on its left")
            if index + 1 < len(row):
                after_left, _, after, after_pins = row[index + 1]
                if after_pins > 0 and after_left - right < site:
                    violation("padding", f"{inst.getName()} ({inst.getMaster().getName()}) touches {after.getName()} on its right")
    print(f"padded cells: {padded}")

    # Write the report
    summary = ["rule\tviolations", *(f"{rule}\t{count}" for rule, count in counts.items())]
    text = "\n".join([f"# manufacturability rules on {path}", *summary, "", "# first violations of each rule", *lines]) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    print("\n".join(summary))
    total = sum(counts.values())
    print("RULES PASS" if total == 0 else f"RULES FAIL ({total} violations)")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else None)
