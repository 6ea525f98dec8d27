# Probe: ECO routing with the clock trunks first, then every other net
#
# Not part of the flow. It takes the place of the detailed route at the end of flow/eco.tcl, whose
# copy for the probe ends instead with global_route -end_incremental and
# write_db $BUILD/objects/5_5_eco_repaired.odb, the database that this script reads
# (runs/trunks.rst, second attempt).
#
# The ECO's repaired database comes with every signal wire removed and its global routes in place.
# The detailed router connects two nearby pins of a trunk net on M2 to M5 whenever that is cheaper
# than climbing to M6, off its global routes: routed alone on the block, with no other net in the
# way, the trunk nets still came out with 108 wires over 1 um on M2 to M5. So the trunk nets are
# routed first, alone, with M2 to M5 blocked everywhere except a window at each of their pins, and
# their wires are then held as fixed shapes while every other net is routed around them.

import os
import re

import odb
from openroad import Design, Tech

BUILD = os.environ["BUILD"]
ROOT = os.environ["ROOT"]
LOWER = ("M2", "M3", "M4", "M5")
# A window reaches this far past its pin on each side, and is at most this long on each axis,
# which keeps every wire inside it under the rule script's 1 um of pin access
WINDOW_MARGIN_UM = float(os.environ.get("WINDOW_MARGIN_UM", "0.35"))
WINDOW_SIZE_UM = float(os.environ.get("WINDOW_SIZE_UM", "0.9"))
TRUNK_PASSES = 10

openroad_tech = Tech()
design = Design(openroad_tech)
design.readDb(f"{BUILD}/objects/5_5_eco_repaired.odb")
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
reports = f"{BUILD}/reports"


def tcl(command):
    design.evalTclString(command)


def microns(value):
    return int(round(value * dbu))


tcl(f"set_thread_count {os.environ['NUM_THREADS']}")
tcl("set_routing_layers -signal M2-M7 -clock M6-M7")


def route(report, end_iter):
    """Route, and return the names of the nets in the router's last markers and the marker count"""
    if os.path.exists(report):
        os.remove(report)
    tcl(f"detailed_route -output_drc {report} -droute_end_iter {end_iter} -verbose 1")
    if not os.path.exists(report):
        raise SystemExit(f"eco: the router wrote no report {report}")
    with open(report) as handle:
        text = handle.read()
    marked = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", text)}
    return marked, text.count("violation type")


# Keep routing off the top edge of the keep-out
# In r2 the router left two M3 spacing markers against the keep-out's obstruction, where M2-M3 vias
# on the lowest M2 tracks above the keep-out put their M3 landing 13 nm from its top edge. M2 to M4
# are blocked from that edge up to the rail of the first row above it, which holds no cell, while
# the block is routed; the blockages are removed again before the database is written.
with open(f"{BUILD}/objects/die.tcl") as handle:
    side = microns(float(re.search(r"set keepout_side ([0-9.]+)", handle.read()).group(1)))
first_row = min(row.getBBox().yMin() for row in block.getRows()
                if row.getBBox().xMin() < side and row.getBBox().yMin() >= side)
m2 = tech.findLayer("M2")
band_top = first_row - m2.getWidth() // 2 - m2.getSpacing()
band = [odb.dbObstruction_create(block, tech.findLayer(name), 0, side, side, band_top)
        for name in ("M2", "M3", "M4")]
print(f"eco: M2 to M4 blocked from {side / dbu:.3f} to {band_top / dbu:.3f} um over the keep-out")

# Find the trunk nets, by the flow's own definition
names_file = f"{BUILD}/objects/5_5_trunk_nets.txt"
tcl(f"source {ROOT}/flow/trunks.tcl; set out [open {names_file} w]; "
    "foreach net [trunk_nets [ord::get_db_block]] { puts $out [$net getName] }; close $out")
with open(names_file) as handle:
    trunk_names = set(handle.read().split())
trunks = [net for net in block.getNets() if net.getName() in trunk_names]
print(f"eco: {len(trunks)} trunk nets")


# Windows at the trunk pins
def window(low, high, die_low, die_high):
    centre = (low + high) // 2
    half = min(high - low + 2 * microns(WINDOW_MARGIN_UM), microns(WINDOW_SIZE_UM)) // 2
    return max(die_low, centre - half), min(die_high, centre + half)


die = block.getDieArea()
windows = []
for net in trunks:
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    for box in boxes:
        x0, x1 = window(box.xMin(), box.xMax(), die.xMin(), die.xMax())
        y0, y1 = window(box.yMin(), box.yMax(), die.yMin(), die.yMax())
        windows.append((x0, y0, x1, y1))


# Cover the die outside the windows with rectangles
# Horizontal bands between consecutive window edges; a band takes the gaps between the windows
# that span it, and equal neighbouring bands are merged.
def outside(windows):
    edges = sorted({die.yMin(), die.yMax()} | {y for w in windows for y in (w[1], w[3])})
    rects = []
    open_rects = {}
    for low, high in zip(edges, edges[1:]):
        spans = sorted((w[0], w[2]) for w in windows if w[1] <= low and w[3] >= high)
        gaps = []
        x = die.xMin()
        for start, end in spans:
            if start > x:
                gaps.append((x, start))
            x = max(x, end)
        if x < die.xMax():
            gaps.append((x, die.xMax()))
        current = {}
        for gap in gaps:
            current[gap] = open_rects.pop(gap, low)
        for (x0, x1), y0 in open_rects.items():
            rects.append((x0, y0, x1, low))
        open_rects = current
    for (x0, x1), y0 in open_rects.items():
        rects.append((x0, y0, x1, die.yMax()))
    return rects


# Route the trunk nets alone
# The other nets' global routes are taken off, so that the router sees the trunk nets only.
saved = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in trunk_names:
        continue
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
               guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
    if guides:
        saved[net.getName()] = guides
        net.clearGuides()
rects = outside(windows)
fences = [odb.dbObstruction_create(block, tech.findLayer(name), *rect) for name in LOWER for rect in rects]
print(f"eco: {len(windows)} pin windows, {len(fences)} blockages on M2 to M5")
# A pass limit keeps a first route that does not converge short.
marked, count = route(f"{reports}/5_5_eco_trunks_drc.rpt", min(TRUNK_PASSES, int(os.environ["DROUTE_END_ITER"])))
print(f"eco: {count} markers after routing the trunk nets alone, on {len(marked)} nets")
for obstruction in fences:
    odb.dbObstruction_destroy(obstruction)
for name, guides in saved.items():
    net = block.findNet(name)
    for layer, via_layer, box, congested, to_term, jumper in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)


# Hold the trunk wires as fixed shapes
# Each routed trunk net becomes special for the second route, with a copy of its wires and vias
# as special wires, which the router leaves in place; its own wire stays on the net.
def shapes(net):
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            yield path_shape.shape, path_shape.point


# A trunk net in a marker of the first route is not held, since the second route could not mend
# it: its wires are removed, and it is routed again with the other nets.
held = []
for net in trunks:
    if net.getWire() is None:
        print(f"eco: trunk net {net.getName()} has no route after the first pass")
        continue
    if net.getName().replace("\\", "") in marked:
        odb.dbWire_destroy(net.getWire())
        print(f"eco: trunk net {net.getName()} is routed again with the other nets")
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape, point in shapes(net):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            odb.dbSBox_create(swire, via, point.getX(), point.getY(), "NONE")
        else:
            box = shape.getBox()
            odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    # A special net keeps no global route: the router stops on its guides (DRT-0218) otherwise.
    net.clearGuides()
    net.setSpecial()
    held.append(net)
print(f"eco: {len(held)} trunk nets held")

# Route every other net
marked, count = route(f"{reports}/5_5_eco_drc.rpt", int(os.environ["DROUTE_END_ITER"]))
print(f"eco: {count} markers after routing the block")

# Give the trunk nets back their own wires only, and lift the band
for net in held:
    net.destroySWires()
    net.clearSpecial()
for obstruction in band:
    odb.dbObstruction_destroy(obstruction)
tcl(f"write_db {BUILD}/5_eco.odb")
