# Probe: a fixed via stack from every clock-trunk pin up to M6, routed as a net of its own
#
# Fifth attempt of *Clock trunks and reserved tracks*. Not part of the flow. Judges, on the trunk
# nets alone, whether every trunk pin can get its own access to M6 inside its footprint:
#   - every wire of every regular net is removed, and every regular net that is not a trunk net is
#     destroyed, so the trunk pins meet only the cells, the supply grid and the obstructions;
#   - each pin of a trunk net (instance pin or port) is moved onto a stack net of its own, whose other
#     pin is a port with an M6 box straight above the pin (a landing): on a kept M6 track within the
#     pin's height and one M6 pitch around it, 0.4 um long, centred on the pin; landings of different
#     pins keep 0.1 um apart on one track and clear of the supply shapes on M6;
#   - the stack nets are routed from M2 to M6 (global and detailed router), so the router draws each
#     stack and its jogs itself, with its own design rules.
# It reports the router's markers, and every stack wire below M6 longer than the rule's 1 um pin
# allowance. The database keeps the stack nets for the second probe (runs/probes/trunk_tops.py).
#
#   BUILD=<scratch> ROOT=<checkout> NUM_THREADS=8 START_DB=<release 1.2 6_final.odb> \
#   openroad -python -exit -no_splash runs/probes/trunk_stacks.py
# Writes BUILD/stacks.odb, BUILD/stacks_drc.rpt, BUILD/stacks.txt.

import os
import sys
import time

import odb
from openroad import Design, Tech

BUILD = os.environ["BUILD"]
ROOT = os.environ["ROOT"]
PASSES = int(os.environ.get("STACK_PASSES", "20"))
LANDING_UM = float(os.environ.get("LANDING_UM", "0.4"))
LANDING_GAP_UM = 0.1
PIN_ACCESS_UM = 1.0

started = time.time()
tech_api = Tech()
design = Design(tech_api)
design.readDb(os.environ["START_DB"])
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
m6 = tech.findLayer("M6")
lines = []


def say(text):
    print(f"stacks: {text}", flush=True)
    lines.append(text)


def tcl(command):
    design.evalTclString(command)


def um(value):
    return int(round(value * dbu))


tcl(f"set_thread_count {os.environ['NUM_THREADS']}")

# The trunk nets, by the flow's own definition
names_file = f"{BUILD}/trunk_nets.txt"
tcl(f"source {ROOT}/flow/trunks.tcl; set out [open {names_file} w]; "
    "foreach net [trunk_nets [ord::get_db_block]] { puts $out [$net getName] }; close $out")
trunk_names = set(open(names_file).read().split())
say(f"{len(trunk_names)} trunk nets")

# M6 tracks that the grid keeps (the reserved ones are out of it)
grid = block.findTrackGrid(m6)
m6_tracks = sorted({origin + index * step
                    for origin, count, step in (grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY()))
                    for index in range(count)})
half_width = m6.getWidth() // 2

# Supply shapes on M6, which a landing keeps clear of
supply_m6 = []
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getBlockVia() or sbox.getTechVia()
                x, y = sbox.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6":
                        supply_m6.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            elif sbox.getTechLayer().getName() == "M6":
                supply_m6.append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "M6":
        supply_m6.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
say(f"{len(supply_m6)} supply and obstruction shapes on M6")
# by the tracks that each shape comes within a spacing of
supply_by_track = {}
for shape in supply_m6:
    for track in m6_tracks:
        if shape[1] - m6.getSpacing() - half_width < track < shape[3] + m6.getSpacing() + half_width:
            supply_by_track.setdefault(track, []).append(shape)


def pin_box(term):
    """Bounding box of a pin's shapes"""
    box = term.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def clear(rect, others, gap):
    return all(rect[0] >= o[2] + gap or o[0] >= rect[2] + gap or rect[1] >= o[3] + gap or o[1] >= rect[3] + gap
               for o in others)


# Collect the pins, then clear the block of every regular net's wire and of every other net
pins = []
for name in sorted(trunk_names):
    net = block.findNet(name)
    for iterm in net.getITerms():
        pins.append((name, iterm))
    for bterm in net.getBTerms():
        # A port on M6 or M7 needs no stack: the trunk joins it there
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if not layers <= {"M6", "M7"}:
            pins.append((name, bterm))
say(f"{len(pins)} trunk pins")
destroyed = 0
for net in list(block.getNets()):
    if net.isSpecial():
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.clearGuides()
    if net.getName() not in trunk_names:
        odb.dbNet_destroy(net)
        destroyed += 1
say(f"{destroyed} other nets destroyed, every wire removed")

# Landings: a kept M6 track over the pin, nearest the pin's centre, clear of other landings
landings = {}  # by track: list of rects
length = um(LANDING_UM)
gap = um(LANDING_GAP_UM)
placed = []
failed = []
for index, (name, term) in enumerate(pins):
    x0, y0, x1, y1 = pin_box(term)
    cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
    tracks = [t for t in m6_tracks if y0 - m6.getPitch() <= t <= y1 + m6.getPitch()]
    tracks.sort(key=lambda t: (abs(t - cy), t))
    choice = None
    for shift in (0, -length // 2, length // 2, -length, length):
        for track in tracks:
            rect = (cx + shift - length // 2, track - half_width, cx + shift + length // 2, track + half_width)
            if rect[0] < 0 or rect[2] > block.getDieArea().xMax():
                continue
            if clear(rect, landings.get(track, []), gap) and clear(rect, supply_by_track.get(track, []), m6.getSpacing()):
                choice = rect
                break
        if choice:
            break
    if choice is None:
        failed.append(f"{name} {term.getName() if isinstance(term, odb.dbBTerm) else term.getInst().getName()}")
        continue
    landings.setdefault(choice[1] + half_width, []).append(choice)
    placed.append((index, name, term, choice))
say(f"{len(placed)} landings placed, {len(failed)} without a landing")
for item in failed[:20]:
    say(f"no landing: {item}")

# One stack net a pin: the pin, and a port with the landing box
for index, name, term, rect in placed:
    stack = odb.dbNet_create(block, f"stk_{index}")
    stack.setSigType("SIGNAL")
    if isinstance(term, odb.dbITerm):
        term.disconnect()
        term.connect(stack)
    else:
        term.disconnect()
        term.connect(stack)
    top = odb.dbBTerm_create(stack, f"stk_{index}_top")
    top.setIoType("INOUT")
    top.setSigType("SIGNAL")
    bpin = odb.dbBPin_create(top)
    odb.dbBox_create(bpin, m6, *rect)
    bpin.setPlacementStatus("FIRM")
say(f"stack nets made ({time.time() - started:.0f} s)")

tcl("set_routing_layers -signal M2-M6")
tcl(f"global_route -verbose")
say(f"global route done ({time.time() - started:.0f} s)")
# The global router gives a net whose pins share a routing cell guides one layer above its top
# pin; the stacks end on M6, so their M7 guides go
trimmed = 0
for net in block.getNets():
    if not net.getName().startswith("stk_"):
        continue
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
               guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
    kept = [item for item in guides if item[0].getName() != "M7"]
    if len(kept) == len(guides):
        continue
    trimmed += 1
    net.clearGuides()
    for layer, via_layer, box, congested, to_term, jumper in kept:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)
say(f"M7 guides taken off {trimmed} stack nets")
report = f"{BUILD}/stacks_drc.rpt"
tcl(f"detailed_route -output_drc {report} "
    f"-droute_end_iter {PASSES} -verbose 1")
say(f"detailed route done ({time.time() - started:.0f} s)")
markers = open(report).read().count("violation type") if os.path.exists(report) else -1
say(f"markers: {markers}")


# Stack wires below M6 over the allowance, and the stack's reach from its pin
def shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            yield shape.shape


long_wires = []
unrouted = []
reach = []
for index, name, term, rect in placed:
    net = block.findNet(f"stk_{index}")
    found = list(shapes(net))
    if not found:
        unrouted.append(net.getName())
        continue
    x0, y0, x1, y1 = pin_box(term)
    far = 0
    for item in found:
        box = item.getBox()
        far = max(far, x0 - box.xMin(), box.xMax() - x1, y0 - box.yMin(), box.yMax() - y1)
        if item.isVia():
            continue
        layer = item.getTechLayer()
        if layer.getName() != "M6" and max(box.dx(), box.dy()) > um(PIN_ACCESS_UM):
            long_wires.append(f"{net.getName()} ({name}) {max(box.dx(), box.dy()) / dbu:.2f} um on {layer.getName()}")
    reach.append(far)
reach.sort()
say(f"unrouted stacks: {len(unrouted)}")
say(f"stack wires below M6 over {PIN_ACCESS_UM} um: {len(long_wires)}")
for item in long_wires[:40]:
    say(f"long: {item}")
if reach:
    say(f"stack reach outside its pin (um): median {reach[len(reach) // 2] / dbu:.3f}, "
        f"max {reach[-1] / dbu:.3f}")
tcl(f"write_db {BUILD}/stacks.odb")
with open(f"{BUILD}/stacks.txt", "w") as handle:
    handle.write("# via stacks from the trunk pins to M6 (runs/probes/trunk_stacks.py)\n" + "\n".join(lines) + "\n")
say(f"done in {time.time() - started:.0f} s")
