# Probe: trunk-only route in pin windows that are cut apart
#
# Not part of the flow. Reads objects/5_5_eco_repaired.odb (the ECO's repaired database, every signal
# wire removed) and routes the trunk nets alone, with M2 to M5 blocked outside a window at each of
# their pins, as runs/probes/trunk_windows.py does. Windows closer than WINDOW_GAP_UM are cut apart in
# the middle between their pins: every such pair, or with SAME_NET_ONLY=1 (the default) only pairs of
# one net. Writes objects/5_5_eco_trunks_iso.odb and counts the trunk wires over 1 um below M6.
# Environment: BUILD, ROOT, NUM_THREADS, DROUTE_END_ITER, WINDOW_MARGIN_UM, WINDOW_SIZE_UM,
# WINDOW_GAP_UM, SAME_NET_ONLY.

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


# Windows at the trunk pins, kept apart from each other
# A window is the pin's box grown by the margin on each side, at most WINDOW_SIZE_UM on each axis
# around the pin's centre. Two windows closer than GAP are cut apart at the middle of the gap
# between their pins, along the axis where the pins lie further apart, so that no wire on M2 to
# M5 can run from one window into the next.
SAME_NET_ONLY = os.environ.get("SAME_NET_ONLY", "1") == "1"
GAP = microns(float(os.environ.get("WINDOW_GAP_UM", "0.1")))


def window(low, high, die_low, die_high):
    centre = (low + high) // 2
    half = min(high - low + 2 * microns(WINDOW_MARGIN_UM), microns(WINDOW_SIZE_UM)) // 2
    return max(die_low, centre - half), min(die_high, centre + half)


die = block.getDieArea()
pins = []
owners = []
for net in trunks:
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    for box in boxes:
        pins.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        owners.append(net.getName())
windows = []
for x0, y0, x1, y1 in pins:
    wx0, wx1 = window(x0, x1, die.xMin(), die.xMax())
    wy0, wy1 = window(y0, y1, die.yMin(), die.yMax())
    windows.append([wx0, wy0, wx1, wy1])

BUCKET = microns(2.0)
buckets = {}
for index, w in enumerate(windows):
    for bx in range(w[0] // BUCKET, w[2] // BUCKET + 1):
        for by in range(w[1] // BUCKET, w[3] // BUCKET + 1):
            buckets.setdefault((bx, by), []).append(index)
pairs = set()
for members in buckets.values():
    for i in members:
        for j in members:
            if i < j:
                pairs.add((i, j))
cuts = 0
unsplit = 0
for i, j in sorted(pairs):
    if SAME_NET_ONLY and owners[i] != owners[j]:
        continue
    a, b = windows[i], windows[j]
    if a[0] >= b[2] + GAP or b[0] >= a[2] + GAP or a[1] >= b[3] + GAP or b[1] >= a[3] + GAP:
        continue
    pa, pb = pins[i], pins[j]
    # separation of the pins along x and along y (negative where they overlap)
    sx = max(pb[0] - pa[2], pa[0] - pb[2])
    sy = max(pb[1] - pa[3], pa[1] - pb[3])
    if max(sx, sy) < GAP:
        unsplit += 1
        continue
    if sx >= sy:
        lo, hi = (a, b) if pa[0] < pb[0] else (b, a)
        plo, phi = (pa, pb) if pa[0] < pb[0] else (pb, pa)
        mid = (plo[2] + phi[0]) // 2
        lo[2] = min(lo[2], mid - GAP // 2)
        hi[0] = max(hi[0], mid + GAP // 2)
    else:
        lo, hi = (a, b) if pa[1] < pb[1] else (b, a)
        plo, phi = (pa, pb) if pa[1] < pb[1] else (pb, pa)
        mid = (plo[3] + phi[1]) // 2
        lo[3] = min(lo[3], mid - GAP // 2)
        hi[1] = max(hi[1], mid + GAP // 2)
    cuts += 1
windows = [tuple(w) for w in windows if w[0] < w[2] and w[1] < w[3]]
print(f"eco: {len(windows)} pin windows, {cuts} cut apart, {unsplit} pairs of pins closer than the gap")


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
marked, count = route(f"{reports}/5_5_eco_trunks_iso_drc.rpt", min(TRUNK_PASSES, int(os.environ["DROUTE_END_ITER"])))
print(f"eco: {count} markers after routing the trunk nets alone, on {len(marked)} nets")
for obstruction in fences:
    odb.dbObstruction_destroy(obstruction)
for name, guides in saved.items():
    net = block.findNet(name)
    for layer, via_layer, box, congested, to_term, jumper in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)




# Count the trunk nets' wires over 1 um below M6, as the rule script does
rule_wires = 0
for net in trunks:
    wire = net.getWire()
    if wire is None:
        continue
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            s = shape.shape
            if s.isVia() or s.getTechLayer().getName() in ("M6", "M7"):
                continue
            box = s.getBox()
            length = max(box.dx(), box.dy()) / dbu
            if length > 1.0:
                rule_wires += 1
                print(f"eco: rule wire {net.getName()} {length:.2f} um on {s.getTechLayer().getName()}")
print(f"eco: {rule_wires} trunk wires over 1 um below M6 after the trunk pass")
tcl(f"write_db {BUILD}/objects/5_5_eco_trunks_iso.odb")
