# Probe: the clock trunks that leave M6 and M7 routed again, with every other net held
#
# Not part of the flow. It was written as a stage between the ECO and the swap stage
# (flow/trunk_route.py, reading 5_eco.odb and writing 5_trunks.odb), and ran once, as that file,
# on a copy of r5's 5_route.odb saved as BUILD/5_eco.odb, on 4 threads beside r5's ECO. Only this
# header is new (*Clock trunks and reserved tracks*, fourth attempt). It found 73 trunk nets with
# 118 wires over 1 um below M6 and planned 4 rounds of 35, 22, 11 and 5 nets; the first round's
# route went 131, 57, 56, 26, 26, 17 and 17 markers in 7 passes (56 minutes, 18.9 GB at its peak)
# and was stopped, so no round was kept and no count after the route exists.
#
# What it does: the detailed router has no layer limit for one net, and it joins nearby trunk
# pins on M2 to M5 whenever that is cheaper than climbing. This script takes the routed database
# and routes those trunk nets again, a few at a time, with every other net held in place:
#   - every other routed net becomes a special net for the route: its wires are copied to special
#     wires, which the router treats as fixed shapes, its own wire is detached and its pins are
#     disconnected (the router writes no access point for a pin without a net; with the pins
#     connected it crashed in dbITerm::setAccessPoint);
#   - M2 to M5 are blocked everywhere except a window at each pin of the nets being routed, so no wire
#     below M6 can run further than a window: a window is the pin grown by WINDOW_MARGIN_UM on each
#     side, at most WINDOW_SIZE_UM on each axis, and two windows of one net that come closer than
#     WINDOW_GAP_UM are cut apart between their pins;
#   - the nets go in rounds, so that no two nets of one round have windows closer than WINDOW_GAP_UM,
#     since a window is open to every net;
#   - a round whose route leaves a marker is taken back and routed again without the nets in
#     markers; if markers remain, the round is taken back whole and its nets keep their old wires.
# Afterwards every held net gets its wire, pins and global routes back, and the script fails unless
# each of them has the same shapes as before. That check has not been seen to fail on a bad input.
#
# Reads BUILD/5_eco.odb; writes BUILD/5_trunks.odb, BUILD/reports/5_7_trunks.txt and one marker
# report a route. Environment: BUILD, ROOT, NUM_THREADS, TRUNK_PASSES.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

BUILD = os.environ["BUILD"]
ROOT = os.environ["ROOT"]
LOWER = ("M2", "M3", "M4", "M5")
TRUNK_LAYERS = ("M6", "M7")
# The rule allows a trunk wire of up to 1 um below M6, which covers the via stack at a pin
PIN_ACCESS_UM = 1.0
WINDOW_MARGIN_UM = 0.35
WINDOW_SIZE_UM = 0.9
WINDOW_GAP_UM = 0.1
PASSES = int(os.environ.get("TRUNK_PASSES", "20"))

started = time.time()
openroad_tech = Tech()
design = Design(openroad_tech)
design.readDb(f"{BUILD}/5_eco.odb")
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
log_lines = []


def say(text):
    print(f"trunks: {text}", flush=True)
    log_lines.append(text)


def tcl(command):
    design.evalTclString(command)


def microns(value):
    return int(round(value * dbu))


tcl(f"set_thread_count {os.environ['NUM_THREADS']}")
tcl("set_routing_layers -signal M2-M7 -clock M6-M7")


def path_shapes(wire):
    """A wire's shapes with their path points, in wire order"""
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            yield path_shape.shape, path_shape.point


def signature(wire):
    items = []
    for shape, _ in path_shapes(wire):
        layer = shape.getTechLayer()
        items.append((layer.getName() if layer else "", shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), shape.isVia()))
    return tuple(items)


def rule_wires(wire):
    """Wire segments below M6 longer than the pin access allowance, as (layer, length in um)"""
    found = []
    if wire is None:
        return found
    for shape, _ in path_shapes(wire):
        if shape.isVia():
            continue
        layer = shape.getTechLayer()
        if layer is None or layer.getType() != "ROUTING" or layer.getName() in TRUNK_LAYERS:
            continue
        length = max(shape.getBox().dx(), shape.getBox().dy()) / dbu
        if length > PIN_ACCESS_UM:
            found.append((layer.getName(), length))
    return found


# Find the trunk nets, by the flow's own definition
names_file = f"{BUILD}/objects/5_7_trunk_nets.txt"
tcl(f"source {ROOT}/flow/trunks.tcl; set out [open {names_file} w]; "
    "foreach net [trunk_nets [ord::get_db_block]] { puts $out [$net getName] }; close $out")
with open(names_file) as handle:
    trunk_names = set(handle.read().split())
trunks = [net for net in block.getNets() if net.getName() in trunk_names]
before_rule = {net.getName(): rule_wires(net.getWire()) for net in trunks}
targets = [net for net in trunks if before_rule[net.getName()]]
say(f"{len(trunks)} trunk nets, {len(targets)} with {sum(len(v) for v in before_rule.values())} wires over "
    f"{PIN_ACCESS_UM} um below M6")
if not targets:
    tcl(f"write_db {BUILD}/5_trunks.odb")
    say("nothing to route")
    sys.exit(0)
for net in targets:
    if net.getWire() is None or not list(net.getGuides()):
        sys.exit(f"trunks: {net.getName()} has no wire or no global route")


# Windows at the pins of each net, cut apart where two of one net come close
def span(low, high, die_low, die_high):
    centre = (low + high) // 2
    half = min(high - low + 2 * microns(WINDOW_MARGIN_UM), microns(WINDOW_SIZE_UM)) // 2
    return max(die_low, centre - half), min(die_high, centre + half)


gap = microns(WINDOW_GAP_UM)


def apart(a, b):
    return a[0] >= b[2] + gap or b[0] >= a[2] + gap or a[1] >= b[3] + gap or b[1] >= a[3] + gap


def net_windows(net):
    pins = [iterm.getBBox() for iterm in net.getITerms()]
    pins += [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    pins = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in pins]
    windows = []
    for pin in pins:
        x0, x1 = span(pin[0], pin[2], die.xMin(), die.xMax())
        y0, y1 = span(pin[1], pin[3], die.yMin(), die.yMax())
        windows.append([x0, y0, x1, y1])
    close = 0
    for i in range(len(pins)):
        for j in range(i + 1, len(pins)):
            a, b = windows[i], windows[j]
            if apart(a, b):
                continue
            pa, pb = pins[i], pins[j]
            sx = max(pb[0] - pa[2], pa[0] - pb[2])
            sy = max(pb[1] - pa[3], pa[1] - pb[3])
            if max(sx, sy) < gap:
                close += 1
                continue
            if sx >= sy:
                lo, hi, plo, phi = (a, b, pa, pb) if pa[0] < pb[0] else (b, a, pb, pa)
                mid = (plo[2] + phi[0]) // 2
                lo[2] = min(lo[2], mid - gap // 2)
                hi[0] = max(hi[0], mid + gap // 2)
            else:
                lo, hi, plo, phi = (a, b, pa, pb) if pa[1] < pb[1] else (b, a, pb, pa)
                mid = (plo[3] + phi[1]) // 2
                lo[3] = min(lo[3], mid - gap // 2)
                hi[1] = max(hi[1], mid + gap // 2)
    return [tuple(w) for w in windows if w[0] < w[2] and w[1] < w[3]], close


windows = {}
too_close = 0
for net in targets:
    windows[net.getName()], close = net_windows(net)
    too_close += close
say(f"{sum(len(w) for w in windows.values())} pin windows, {too_close} pairs of pins of one net too close to cut")


# Rounds: no two nets of a round have windows that touch
def touching(first, second):
    return any(not apart(a, b) for a in windows[first] for b in windows[second])


names = sorted(windows, key=lambda name: (-len(windows[name]), name))
conflicts = {name: {other for other in names if other != name and touching(name, other)} for name in names}
rounds = []
for name in sorted(names, key=lambda n: (-len(conflicts[n]), n)):
    for members in rounds:
        if not conflicts[name] & members:
            members.add(name)
            break
    else:
        rounds.append({name})
say(f"{len(rounds)} rounds of {', '.join(str(len(r)) for r in rounds)} nets")


# Cover the die outside the windows with rectangles
def outside(open_windows):
    edges = sorted({die.yMin(), die.yMax()} | {y for w in open_windows for y in (w[1], w[3])})
    rects = []
    open_rects = {}
    for low, high in zip(edges, edges[1:]):
        spans = sorted((w[0], w[2]) for w in open_windows if w[1] <= low and w[3] >= high)
        gaps = []
        x = die.xMin()
        for start, end in spans:
            if start > x:
                gaps.append((x, start))
            x = max(x, end)
        if x < die.xMax():
            gaps.append((x, die.xMax()))
        current = {}
        for item in gaps:
            current[item] = open_rects.pop(item, low)
        for (x0, x1), y0 in open_rects.items():
            rects.append((x0, y0, x1, low))
        open_rects = current
    for (x0, x1), y0 in open_rects.items():
        rects.append((x0, y0, x1, die.yMax()))
    return rects


# Hold every routed net: special wires in place of its wire, pins disconnected, no global routes
class Held:
    def __init__(self, net):
        self.net = net
        self.wire = net.getWire()
        self.signature = signature(self.wire)
        self.guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                        guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
        self.pins = list(net.getITerms())
        self.hold()

    def hold(self):
        swire = odb.dbSWire_create(self.net, "ROUTED")
        for shape, point in path_shapes(self.wire):
            if shape.isVia():
                odb.dbSBox_create(swire, shape.getTechVia() or shape.getVia(), point.getX(), point.getY(), "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        self.wire.detach()
        for iterm in self.pins:
            iterm.disconnect()
        self.net.clearGuides()
        self.net.setSpecial()

    def free(self, attach=True):
        """Make the net regular again, with its pins and global routes, and its wire if attach"""
        self.net.destroySWires()
        self.net.clearSpecial()
        for iterm in self.pins:
            iterm.connect(self.net)
        for layer, via_layer, box, congested, to_term, jumper in self.guides:
            guide = odb.dbGuide_create(self.net, layer, via_layer, box, congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)
        if attach:
            self.wire.attach(self.net)


held = {}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    held[net.getName()] = Held(net)
say(f"{len(held)} routed nets held ({time.time() - started:.0f} s)")


def route(label, members):
    """Route the members alone in their windows; return the marker count and the nets in markers"""
    open_windows = [w for name in members for w in windows[name]]
    fences = [odb.dbObstruction_create(block, tech.findLayer(layer), *rect)
              for layer in LOWER for rect in outside(open_windows)]
    report = f"{BUILD}/reports/5_7_trunks_{label}_drc.rpt"
    if os.path.exists(report):
        os.remove(report)
    tcl(f"detailed_route -output_drc {report} -droute_end_iter {PASSES} -verbose 1")
    for fence in fences:
        odb.dbObstruction_destroy(fence)
    if not os.path.exists(report):
        sys.exit(f"trunks: the router wrote no report {report}")
    with open(report) as handle:
        text = handle.read()
    marked = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", text)}
    return text.count("violation type"), marked, len(fences)


# Route each round; a net's old wire stays detached until its round is kept
kept = []
restored = []
for index, members in enumerate(rounds, 1):
    attempt = sorted(members)
    for tries in (1, 2):
        for name in attempt:
            held[name].free(attach=False)
        count, marked, fences = route(f"r{index}_{tries}", attempt)
        say(f"round {index}, try {tries}: {len(attempt)} nets, {fences} blockages, {count} markers "
            f"({time.time() - started:.0f} s)")
        if count == 0:
            break
        # Take the round back: the new wires go, the old ones come back and are held again
        for name in attempt:
            net = block.findNet(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            held[name].wire.attach(net)
            held[name].hold()
        marked_names = {name for name in attempt if name.replace("\\", "") in marked}
        attempt = [name for name in attempt if name not in marked_names]
        say(f"round {index}, try {tries}: taken back; nets in markers: {' '.join(sorted(marked_names)) or 'none named'}")
        if not attempt or tries == 2:
            attempt = []
            break
    for name in sorted(members):
        if name in attempt:
            net = block.findNet(name)
            if net.getWire() is None:
                sys.exit(f"trunks: {name} has no wire after its round")
            # The old wire is destroyed while attached, the usual way, and the new one is held
            new = net.getWire()
            new.detach()
            held[name].wire.attach(net)
            odb.dbWire_destroy(net.getWire())
            new.attach(net)
            held[name].wire = new
            held[name].signature = signature(new)
            held[name].hold()
            kept.append(name)
        else:
            restored.append(name)

# Give every net back, and check that each net not routed again has its old shapes
changed = []
for name, item in held.items():
    item.free()
    if item.net.getWire() is None or signature(item.net.getWire()) != item.signature:
        changed.append(name)
if changed:
    sys.exit(f"trunks: {len(changed)} nets lost or changed their wires: {' '.join(changed[:5])}")

after_rule = {net.getName(): rule_wires(net.getWire()) for net in trunks}
left = {name: wires for name, wires in after_rule.items() if wires}
say(f"{len(kept)} nets routed again and kept, {len(restored)} kept their old wires")
say(f"trunk wires over {PIN_ACCESS_UM} um below M6: {sum(len(v) for v in before_rule.values())} before, "
    f"{sum(len(v) for v in left.values())} after, on {len(left)} nets")
for name in sorted(left):
    for layer, length in left[name]:
        say(f"left: {name} {length:.2f} um on {layer}")
tcl(f"write_db {BUILD}/5_trunks.odb")
with open(f"{BUILD}/reports/5_7_trunks.txt", "w") as handle:
    handle.write("# clock trunks routed again in pin windows (flow/trunk_route.py)\n")
    handle.write("\n".join(log_lines) + "\n")
say(f"done in {time.time() - started:.0f} s")
