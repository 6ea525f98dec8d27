# Database that breaks each manufacturability rule

import sys

import odb

good, bad = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def add_segment(net, layer_name, x0, y0, x1, y1):
    # Append a bare wire so that the net's own routing is kept
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire() or odb.dbWire_create(net))
    layer = tech.findLayer(layer_name)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x0, y0)
    encoder.addPoint(x1, y1)
    encoder.end()


# Route the clock root, a trunk net, 5 um on M3
# The root is taken from its port, because clock nets no longer carry a spacing rule to find them by.
trunk = block.findBTerm("clk_core").getNet()
x, y = trunk.getITerms()[0].getInst().getLocation()
add_segment(trunk, "M3", x, y, x, y + 5 * dbu)
print(f"break: {trunk.getName()} gets 5 um of M3")

# Lay a signal wire along the first reserved M7 track
layer = tech.findLayer("M7")
origin = block.findTrackGrid(layer).getGridPatternX(0)[0] % layer.getPitch()
core = block.getCoreArea()
signal = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getITerms())
add_segment(signal, "M7", origin, core.yMin() + 20 * dbu, origin, core.yMin() + 30 * dbu)
print(f"break: {signal.getName()} gets 10 um on the reserved M7 track at {origin / dbu:.3f} um")

# Shift a padded cell against its neighbour
rows = {}
for inst in block.getInsts():
    # Leave out fill and taps, which carry no signal pins
    name = inst.getMaster().getName()
    if not inst.getMaster().isBlock() and inst.isPlaced() and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
for row in rows.values():
    row.sort(key=lambda inst: inst.getBBox().xMin())
    pairs = [(left, right) for left, right in zip(row, row[1:])
             if len(right.getMaster().getMTerms()) >= 7 and left.getMaster().getName().startswith(("SDF", "DFF"))]
    if pairs:
        left, right = pairs[0]
        right.setPlacementStatus("PLACED")
        right.setLocation(left.getBBox().xMax(), right.getBBox().yMin())
        print(f"break: {right.getName()} moved against {left.getName()}")
        break

odb.write_db(db, bad)
