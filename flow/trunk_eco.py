# Brenta-SMI metal-only ECO: every clock-trunk wire on M6 and M7
#
# Runs on the final database of release 1.2 and changes wires and vias only: no cell is added,
# removed, resized, swapped or moved, and no pin or port changes. The detailed router has no layer
# range for one net, and routed with the other nets it joins nearby trunk pins on M2 to M5
# (*Clock trunks and reserved tracks*), so the trunk nets are routed again on their own, in three
# steps, each an OpenROAD session of its own (the router keeps its design between two calls in one
# session and does not see ports made after the first):
#   stacks: on a scratch copy with every other regular net removed, each trunk pin is moved onto a
#      stack net of its own whose other pin is a port with an M6 box straight above the pin (a landing
#      on a kept M6 track inside the pin's height, clear of other landings, the supply shapes and the
#      reserved-track obstructions), and the stack nets are routed from M2 to M6, so the router draws
#      each pin's via stack and its short jogs itself. The stack wires go to BUILD/objects/8_stacks.json.
#   tops: on a new scratch copy, each trunk net gets the M6 shapes of its stacks as ports in place of its
#      pins, and is routed with the routing layers set to M6 and M7, so that none of its wires can lie
#      below M6. The top wires go to BUILD/objects/8_tops.json, and the trunk nets alone, put together,
#      to BUILD/8_trunks_alone.odb.
#   signals: on release 1.2's database, each trunk net's wire is replaced by its stack and top wires,
#      and every signal net is taken off and routed again on its own global routes (TRUNK_ECO_REROUTE=all,
#      the default; with near, only those with a shape within CLEAR_PITCHES pitches of a new trunk
#      shape), except the nets close to a slew or capacitance limit in release 1.2 that keep clear of
#      the new trunk shapes (MARGIN_FILES); every net not routed again is held in place (special
#      wires, pins disconnected, as the router would otherwise crash in dbITerm::setAccessPoint).
#      Writes BUILD/8_signals.odb.
#   repair: on the signal step's database, the signal nets that flow/trunk_margins.tcl finds over
#      TRUNK_ECO_REPAIR of a slew or capacitance limit there (REPAIR_FILES) have their global routes
#      moved from M2 and M3 to M4 and M5 outside their pins' gcells and are routed again, every other
#      net held. Writes BUILD/8_repaired.odb.
#   clean: on the repair step's database, every net is routed once more as the regular net it is, with
#      its wire in place, so that the router mends the corner spacing that it does not check against
#      held wires; the trunk wires first get the joints that the router's connectivity check needs
#      (flow/trunk_joints.py) and guides on their own gcells. Run by flow/trunk_retry.sh, which retries
#      after a pin without access point. Writes BUILD/8_cleaned.odb, with the trunk wires FIXED.
#   corners_find: the router's check of the whole die (check_drc) on the clean step's database, with
#      the trunk wires read as ROUTED, since the router passes over a pair with a FIXED wire in it (run
#      r10: 35 corner-spacing pairs with a trunk net at sign-off, after a clean route without markers).
#   corners: each signal net in a corner-spacing marker of the find with a trunk net is taken off and
#      routed again, with an obstruction over the marker, every trunk wire FIXED (flow/trunk_retry.sh).
#      A marker of two trunk nets fails it: the stack step keeps landings on neighbouring tracks apart
#      (NEIGHBOUR_GAP_UM) so that there are none. Writes BUILD/8_corners.odb.
#   corners_check: the router's check of the whole die again, which fails on any corner-spacing marker
#      with a trunk net; the final views are written.
# A step fails on any marker of its route (the corners step: but those against its own obstructions,
# which go with them), on a held net whose shapes changed, or on a trunk wire below M6 longer than the
# rule's 1 um pin allowance.
#
#   openroad -python -no_splash -exit flow/trunk_eco.py stacks|tops|signals|repair|clean|corners_find|corners|corners_check
# Reads BUILD/6_final.odb (the repair step BUILD/8_signals.odb, the clean step BUILD/8_repaired.odb,
# the corners_find and corners steps BUILD/8_cleaned.odb, corners_check BUILD/8_corners.odb); writes
# BUILD/8_signals.odb (signals), BUILD/8_repaired.odb (repair), BUILD/8_cleaned.odb (clean),
# BUILD/8_corners.odb (corners), BUILD/8_final.odb, .def, .v and _pg.v (corners_check), the marker
# reports of the routes and checks and BUILD/reports/8_trunks_<step>.txt. Environment: ROOT, BUILD, NUM_THREADS, DROUTE_END_ITER,
# TRUNK_ECO_REROUTE (near or all, see REROUTE below) and TRUNK_ECO_REPAIR (for the report).

import bisect
import json
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

STEP = sys.argv[1]
BUILD = os.environ["BUILD"]
ROOT = os.environ["ROOT"]
sys.path.insert(0, f"{ROOT}/scripts")
import check_rules  # noqa: E402  the rule script's own shape walk
sys.path.insert(0, f"{ROOT}/flow")
import trunk_joints  # noqa: E402
PASSES = int(os.environ.get("DROUTE_END_ITER", "64"))
TRUNK_LAYERS = ("M6", "M7")
PIN_ACCESS_UM = 1.0
# A landing is an M6 box over the pin; two landings on one track keep this gap
LANDING_UM = 0.4
LANDING_GAP_UM = 0.1
# A landing keeps this gap from the supply's M6 shapes on its track and the tracks beside it. With the
# layer's spacing alone, the trunk-only route of the probe (runs/probes/trunk_tops.py) kept one marker:
# a stack top one track below an M6 pad of the supply's M5-M8 via stack (54 nm tall, 21 nm from the
# track's wire) left its join no way to M7 but past the pad. 0.3 um leaves at least four M7 tracks
# for the join's via on either side of the top.
SUPPLY_GAP_UM = 0.3
# Landings on two neighbouring M6 tracks keep this gap along the track and never overlap there. The
# layer's corner spacing rule (0.04 um) holds between two such landings when they stand diagonally,
# and the router reads a landing as a fixed pin shape, against which it does not check that rule: in
# run r10 the five corner-spacing pairs of two trunk nets were all two landings one track apart, with
# 0 to 37 nm between their drawn ends (runs/trunks.rst, "Run r10"). A landing's drawn metal lies
# inside its box but for the M6 enclosure of its via (7 nm past the box at most), and only part of the
# box may be drawn, so an overlap along the track does not keep two drawn ends from standing
# diagonally; 0.064 um (one M6 pitch) leaves at least 0.05 um between drawn ends.
NEIGHBOUR_GAP_UM = 0.064
# A signal shape closer than this many pitches of its layer to a new trunk shape is routed again
CLEAR_PITCHES = 2
# Which signal nets the signals step routes again: "all" (every signal net, with only the trunk nets
# held, as the release's own ECO stage routes the block again; the default) or "near" (those within
# CLEAR_PITCHES of a new trunk shape). With "near", run r6 stopped at 1,315 markers after 10 passes,
# since the few nets taken off could not pass between the held wires at the DMA port buffers; with
# "all", run r6b reached 0 markers in 10 passes (runs/trunks.rst, fifth attempt).
REROUTE = os.environ.get("TRUNK_ECO_REROUTE", "all")
# Signal nets that the signals step holds as release 1.2 routed them, unless they come within
# CLEAR_PITCHES of a new trunk shape: those with a pin over a fraction of its slew or capacitance
# limit in any mode and corner, as flow/trunk_margins.tcl lists them (see there for why)
MARGIN_FILES = [f"{BUILD}/objects/8_margins_{mode}_{corner}.txt" for mode in ("func", "shift") for corner in ("SS", "FF")]
# Signal nets that the repair step routes again mostly on M4 and M5: those with a pin over
# TRUNK_ECO_REPAIR of its limit after the signal step, as flow/trunk_margins.tcl lists them there
REPAIR_FILES = [f"{BUILD}/objects/8_repair_{mode}_{corner}.txt" for mode in ("func", "shift") for corner in ("SS", "FF")]
# Its nets' global routes on M2 and M3 move two layers up, to M4 and M5, except in the gcells of
# their pins, which keep their guides and get a guide on every layer up to M5
LIFT = {"M2": "M4", "M3": "M5"}
PIN_STACK = ("M1", "M2", "M3", "M4", "M5")
# The corners steps: the router's own check of the whole die, before and after the corners route,
# and the obstruction over each corner-spacing marker, the marker grown by this on each side
CORNERS_FIND_REPORT = f"{BUILD}/reports/8_trunks_corners_find.rpt"
CORNERS_CHECK_REPORT = f"{BUILD}/reports/8_trunks_corners_check.rpt"
CORNER_GROW_UM = 0.06
STACKS_FILE = f"{BUILD}/objects/8_stacks.json"
TOPS_FILE = f"{BUILD}/objects/8_tops.json"

started = time.time()
tech_api = Tech()
design = Design(tech_api)
# The repair step starts from the signal step's database, the clean step from the repair step's, the
# corners_find and corners steps from the clean step's, the corners_check step from the corners step's,
# the others from release 1.2's
design.readDb({"repair": f"{BUILD}/8_signals.odb", "clean": f"{BUILD}/8_repaired.odb",
               "corners_find": f"{BUILD}/8_cleaned.odb", "corners": f"{BUILD}/8_cleaned.odb",
               "corners_check": f"{BUILD}/8_corners.odb"}.get(STEP, f"{BUILD}/6_final.odb"))
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
m6 = tech.findLayer("M6")
log_lines = []


def say(text):
    print(f"trunk_eco {STEP}: {text}", flush=True)
    log_lines.append(text)


def write_log():
    with open(f"{BUILD}/reports/8_trunks_{STEP}.txt", "w") as handle:
        handle.write(f"# metal-only trunk ECO, step {STEP} (flow/trunk_eco.py)\n" + "\n".join(log_lines) + "\n")


def fail(text):
    say(f"FAIL {text}")
    write_log()
    # The database as it stands, for study; make never reads it
    tcl(f"write_db {BUILD}/8_trunks_{STEP}_failed.odb")
    sys.exit(1)


def tcl(command):
    design.evalTclString(command)


def um(value):
    return int(round(value * dbu))


def elapsed():
    return f"{time.time() - started:.0f} s"


tcl(f"set_thread_count {os.environ['NUM_THREADS']}")


def path_shapes(wire):
    """A wire's shapes with their path points, in wire order"""
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            yield path_shape.shape, path_shape.point


def boxes_of(wire):
    """(layer name, x0, y0, x1, y1) of every wire segment and every via box, cuts included"""
    for shape, point in path_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None:
                    yield (layer.getName(), box.xMin() + point.getX(), box.yMin() + point.getY(),
                           box.xMax() + point.getX(), box.yMax() + point.getY())
        else:
            box = shape.getBox()
            yield shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
    yield from patches(wire)


def signature(wire):
    return (tuple((shape.getTechLayer().getName() if shape.getTechLayer() else "", shape.xMin(), shape.yMin(),
                   shape.xMax(), shape.yMax(), shape.isVia()) for shape, _ in path_shapes(wire)),
            tuple(patches(wire)))


def rule_wires(wire):
    """Wire segments below M6 longer than the pin access allowance, as (layer, length in um), walked
    as the rule script walks them (scripts/check_rules.py, shapes_of)"""
    found = []
    if wire is None:
        return found
    for layer, rect, is_via in check_rules.shapes_of(wire.getNet()):
        if is_via or layer.getType() != "ROUTING" or layer.getName() in TRUNK_LAYERS:
            continue
        length = max(rect.dx(), rect.dy()) / dbu
        if length > PIN_ACCESS_UM:
            found.append((layer.getName(), length))
    return found


# A wire as a list of its encoding steps, and back; the router writes paths, points, tech vias and
# rectangles (patches) only, and any other step fails. The decoder's rectangle takes output arguments
# that Python can't pass, so the patches are read from the wire's own opcodes (a rectangle opcode
# and three operands, in decoding order).
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def wire_steps(wire):
    raw_rects = [[wire.getData(index + k) for k in range(4)] for index in range(wire.length())
                 if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op == odb.dbWireDecoder.PATH:
            steps.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
        elif op == odb.dbWireDecoder.POINT:
            steps.append(["point", *decoder.getPoint()])
        elif op == odb.dbWireDecoder.POINT_EXT:
            steps.append(["point_ext", *decoder.getPoint_ext()])
        elif op == odb.dbWireDecoder.TECH_VIA:
            steps.append(["tech_via", decoder.getTechVia().getName()])
        elif op == odb.dbWireDecoder.VIA:
            steps.append(["via", decoder.getVia().getName()])
        elif op == odb.dbWireDecoder.RECT:
            if not raw_rects:
                fail(f"wire of {wire.getNet().getName()}: more rectangles decoded than its opcodes hold")
            steps.append(["rect", *raw_rects.pop(0)])
        else:
            fail(f"wire of {wire.getNet().getName()} has an encoding step {op} that the ECO does not copy")
        op = decoder.next()
    if raw_rects:
        fail(f"wire of {wire.getNet().getName()}: rectangles left undecoded")
    return steps


def patches(wire):
    """(layer name, x0, y0, x1, y1) of the wire's rectangles, which the path iterator leaves out: each
    counts from the last point, on the path's layer at that point"""
    found = []
    layer, point = None, None
    for step in wire_steps(wire):
        kind = step[0]
        if kind == "path":
            layer = tech.findLayer(step[1])
        elif kind in ("point", "point_ext"):
            point = (step[1], step[2])
        elif kind in ("tech_via", "via"):
            via = tech.findVia(step[1]) if kind == "tech_via" else block.findVia(step[1])
            top, bottom = via.getTopLayer(), via.getBottomLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
        elif kind == "rect":
            found.append((layer.getName(), point[0] + step[1], point[1] + step[2], point[0] + step[3], point[1] + step[4]))
    return found


def encode(net, step_lists):
    """Make the net's wire from the steps of one or more wires"""
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for steps in step_lists:
        for step in steps:
            kind = step[0]
            if kind == "path":
                encoder.newPath(tech.findLayer(step[1]), step[2])
            elif kind == "point":
                encoder.addPoint(step[1], step[2])
            elif kind == "point_ext":
                # with four arguments, so that the extension is not taken for a point property
                encoder.addPoint(step[1], step[2], step[3], 0)
            elif kind == "tech_via":
                encoder.addTechVia(tech.findVia(step[1]))
            elif kind == "via":
                encoder.addVia(block.findVia(step[1]))
            elif kind == "rect":
                encoder.addRect(*step[1:])
    encoder.end()
    return wire


def save_guides(net):
    return [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
             guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]


def put_guides(net, guides):
    net.clearGuides()
    for layer, via_layer, box, congested, to_term, jumper in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)


def uncovered(box, rects):
    """The parts of a box (x0, y0, x1, y1) that no rectangle of the list covers"""
    left = [box]
    for r in rects:
        rest = []
        for x0, y0, x1, y1 in left:
            if r[0] >= x1 or r[2] <= x0 or r[1] >= y1 or r[3] <= y0:
                rest.append((x0, y0, x1, y1))
                continue
            if x0 < r[0]:
                rest.append((x0, y0, r[0], y1))
            if r[2] < x1:
                rest.append((r[2], y0, x1, y1))
            cx0, cx1 = max(x0, r[0]), min(x1, r[2])
            if y0 < r[1]:
                rest.append((cx0, y0, cx1, r[1]))
            if r[3] < y1:
                rest.append((cx0, r[3], cx1, y1))
        left = rest
    return left


def joints_inside(wire, joints):
    """Whether every joint's drawn box lies inside the metal that the wire draws already"""
    by_layer = {}
    for layer, *box in boxes_of(wire):
        by_layer.setdefault(layer, []).append(box)
    for joint in joints:
        found, _ = trunk_joints.pieces(joint, tech, block)
        for piece in found:
            if uncovered(piece.box, by_layer.get(piece.layer, [])):
                return False
    return True


def wire_guides(net):
    """Guides on the gcells of the net's own wire: each segment's gcells on its layer, and at each via
    the gcell on both its layers with a guide between them (the one off M1 joins a pin)"""
    grid = block.getGCellGrid()
    xs = sorted(set(grid.getGridX()) | {die.xMax()})
    ys = sorted(set(grid.getGridY()) | {die.yMax()})

    def span(low, high, lines):
        i = min(max(bisect.bisect_right(lines, low) - 1, 0), len(lines) - 2)
        j = min(max(bisect.bisect_right(lines, high) - 1, 0), len(lines) - 2)
        return lines[i], lines[j + 1]

    def cell_box(x0, y0, x1, y1):
        (a, c), (b, d) = span(x0, x1, xs), span(y0, y1, ys)
        return (a, b, c, d)

    found, via_pairs = trunk_joints.pieces(wire_steps(net.getWire()), tech, block)
    guides = []
    for index, piece in enumerate(found):
        guides.append((piece.layer, piece.layer, cell_box(piece.x0, piece.y0, piece.x1, piece.y1), False))
    for a, b in via_pairs:
        low, high = found[a], found[b]
        box = cell_box(low.x0, low.y0, low.x0, low.y0)
        guides.append((low.layer, high.layer, box, low.layer == "M1"))
    unique = sorted(set(guides))
    return [(tech.findLayer(layer), tech.findLayer(via_layer), odb.Rect(*box), False, to_term, False)
            for layer, via_layer, box, to_term in unique]


def copy_to_special(net, wire):
    """Copy a wire to special wires of its net, which the router takes as fixed shapes"""
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape, point in path_shapes(wire):
        if shape.isVia():
            odb.dbSBox_create(swire, shape.getTechVia() or shape.getVia(), point.getX(), point.getY(), "NONE")
        else:
            box = shape.getBox()
            odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    for layer, x0, y0, x1, y1 in patches(wire):
        odb.dbSBox_create(swire, tech.findLayer(layer), x0, y0, x1, y1, "NONE")


def route(label):
    """Run the detailed router; return its marker count and the nets it names in markers"""
    report = f"{BUILD}/reports/8_trunks_{label}_drc.rpt"
    if os.path.exists(report):
        os.remove(report)
    tcl(f"detailed_route -output_drc {report} -drc_report_iter_step 1 -droute_end_iter {PASSES} -verbose 1")
    if not os.path.exists(report):
        fail(f"the router wrote no marker report for {label}")
    text = open(report).read()
    return text.count("violation type"), {name.replace("\\", "") for name in re.findall(r"net:(\S+)", text)}


# Keep routing off the top edge of the keep-out, as the ECO of release 1.2 does (flow/eco.tcl)
def keepout_band():
    text = open(f"{BUILD}/objects/die.tcl").read()
    side = um(float(re.search(r"set keepout_side (\S+)", text).group(1)))
    first_row = min(row.getBBox().yMin() for row in block.getRows()
                    if row.getBBox().xMin() < side and row.getBBox().yMin() >= side)
    m2 = tech.findLayer("M2")
    top = first_row - m2.getWidth() // 2 - m2.getSpacing()
    return [odb.dbObstruction_create(block, tech.findLayer(name), 0, side, side, top) for name in ("M2", "M3", "M4")]


def assemble(tops, records):
    """Each trunk net's wire: its top wire, then its stack wires in the order of the stack file"""
    stacks_of = {}
    for record in records:
        stacks_of.setdefault(record["net"], []).append(record["steps"])
    for net in trunks:
        encode(net, [tops[net.getName()]] + stacks_of.get(net.getName(), []))


def pin_key(term):
    return ["PORT", term.getName()] if isinstance(term, odb.dbBTerm) else [term.getInst().getName(), term.getMTerm().getName()]


def find_term(key):
    term = block.findBTerm(key[1]) if key[0] == "PORT" else block.findInst(key[0]).findITerm(key[1])
    if term is None:
        fail(f"no pin {'/'.join(key)}")
    return term


def listed_nets(paths):
    """The nets of flow/trunk_margins.tcl's listings, each of which must exist and be read in full"""
    nets = set()
    for path in paths:
        if not os.path.exists(path):
            fail(f"no {path}: run flow/trunk_margins.tcl first")
        for line in open(path):
            fields = line.split()
            if line.startswith("#"):
                continue
            if len(fields) != 5 or fields[0] not in ("slew", "capacitance"):
                fail(f"{path}: can't read the line '{line.strip()}'")
            nets.add(fields[2])
    unknown = [name for name in nets if block.findNet(name) is None]
    if unknown:
        fail(f"{len(unknown)} nets of the listings are not in the database: {' '.join(sorted(unknown)[:5])}")
    return nets


def lift_guides(net):
    """Move the net's global route from M2 and M3 to M4 and M5 outside its pins' gcells (see LIFT);
    return the guide counts by layer before and after"""
    def count(guides):
        counts = {}
        for layer, via_layer, *_ in guides:
            key = layer.getName() if layer.getName() == via_layer.getName() else f"{layer.getName()}-{via_layer.getName()}"
            counts[key] = counts.get(key, 0) + 1
        return dict(sorted(counts.items()))
    old = save_guides(net)
    new = []
    seen = set()

    def add(layer, via_layer, box, congested, to_term, jumper):
        key = (layer, via_layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if key not in seen:
            seen.add(key)
            new.append((tech.findLayer(layer), tech.findLayer(via_layer), box, congested, to_term, jumper))

    for layer, via_layer, box, congested, to_term, jumper in old:
        low, high = layer.getName(), via_layer.getName()
        if to_term:
            # pin access: the guide stays, and the gcell gets a guide on every layer up to M5
            add(low, high, box, congested, to_term, jumper)
            for k, name in enumerate(PIN_STACK):
                add(name, name, box, congested, False, False)
                if k + 1 < len(PIN_STACK):
                    add(name, PIN_STACK[k + 1], box, congested, False, False)
        elif low in LIFT and high in LIFT:
            add(LIFT[low], LIFT[high], box, congested, to_term, jumper)
        else:
            add(low, high, box, congested, to_term, jumper)
    put_guides(net, new)
    return count(old), count(new)


class Held:
    """A routed net held as it is for a route of other nets: its wire copied to special wires and
    detached, its pins disconnected (the router would otherwise crash in dbITerm::setAccessPoint)"""
    def __init__(self, net):
        self.net = net
        self.wire = net.getWire()
        self.signature = signature(self.wire)
        self.guides = save_guides(net)
        self.iterms = list(net.getITerms())
        copy_to_special(net, self.wire)
        self.wire.detach()
        for iterm in self.iterms:
            iterm.disconnect()
        net.clearGuides()
        net.setSpecial()

    def free(self):
        self.net.destroySWires()
        self.net.clearSpecial()
        for iterm in self.iterms:
            iterm.connect(self.net)
        put_guides(self.net, self.guides)
        self.wire.attach(self.net)


def route_held(label, routed, done, what):
    """Route the given nets, whose wires are off, with every other routed net held; fail on a marker, a
    held net whose shapes changed or a routed net left without a wire"""
    names = {net.getName() for net in routed}
    held = [Held(net) for net in block.getNets()
            if not net.isSpecial() and net.getWire() is not None and net.getName() not in names]
    say(f"{len(held)} routed nets held ({elapsed()})")
    band = keepout_band()
    tcl("set_routing_layers -signal M2-M7 -clock M6-M7")
    markers, marked = route(label)
    say(f"{done}: {markers} markers ({elapsed()})")
    changed = []
    for item in held:
        item.free()
        if item.net.getWire() is None or signature(item.net.getWire()) != item.signature:
            changed.append(item.net.getName())
    for obstruction in band:
        odb.dbObstruction_destroy(obstruction)
    if markers:
        fail(f"{markers} markers after {what}, on {' '.join(sorted(marked)[:10])}")
    if changed:
        fail(f"{len(changed)} held nets changed their shapes: {' '.join(changed[:5])}")
    unrouted = [net.getName() for net in routed if net.getWire() is None]
    if unrouted:
        fail(f"{len(unrouted)} signal nets left without a wire: {' '.join(unrouted[:5])}")


# The trunk nets, by the flow's own definition
names_file = f"{BUILD}/objects/8_trunk_nets.txt"
tcl(f"source {ROOT}/flow/trunks.tcl; set out [open {names_file} w]; "
    "foreach net [trunk_nets [ord::get_db_block]] { puts $out [$net getName] }; close $out")
trunk_names = set(open(names_file).read().split())
trunks = sorted((net for net in block.getNets() if net.getName() in trunk_names), key=lambda n: n.getName())
for net in trunks:
    if net.getWire() is None:
        fail(f"trunk net {net.getName()} has no wire")


def plain(name):
    """A net's name without escapes: the database escapes brackets and hierarchy slashes, the router's
    marker reports brackets only"""
    return name.replace("\\", "")


trunk_plain = {plain(name) for name in trunk_names}
net_by_plain = {plain(net.getName()): net for net in block.getNets()}


def read_markers(path):
    """The markers of a router report: (kind, net names without escapes, box in um, layer, whether an
    obstruction is one of its sources)"""
    if not os.path.exists(path):
        fail(f"no marker report {path}")
    found = []
    for text in open(path).read().split("violation type: ")[1:]:
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
        if match is None:
            fail(f"{path}: a marker without a box: {text.splitlines()[0]}")
        sources = text.split("bbox")[0]
        found.append((text.splitlines()[0].strip(), sorted({plain(name) for name in re.findall(r"net:(\S+)", sources)}),
                      [float(match.group(i)) for i in range(1, 5)], match.group(5), "obstruction" in sources))
    return found


def trunk_corner_markers(markers):
    return [m for m in markers if m[0] == "Corner Spacing" and any(name in trunk_plain for name in m[1])]


def write_trunk_type(wire_type):
    for net in trunks:
        encode(net, [[["path", step[1], wire_type] if step[0] == "path" else step for step in wire_steps(net.getWire())]])


def check_corners(report):
    """The router's check of the whole die (check_drc) with the trunk wires written as ROUTED, since it
    passes over a pair with a FIXED wire in it; logs the markers by kind and layer and returns the
    corner-spacing markers with a trunk net. Probe r10k's whole-die check of run r10's database found
    the same 35 corner-spacing pairs with a trunk net as the ECO's sign-off (runs/trunks.rst). Its other
    markers, mostly end-of-line rules between signal nets (882 in all there), are not the sign-off's."""
    write_trunk_type("ROUTED")
    if os.path.exists(report):
        os.remove(report)
    tcl(f"drt::check_drc -output_file {report}")
    markers = read_markers(report)
    kinds = {}
    for kind, nets, box, layer, _ in markers:
        key = (kind, layer, "with a trunk net" if any(name in trunk_plain for name in nets) else "without")
        kinds[key] = kinds.get(key, 0) + 1
    say(f"router's check of the whole die: {len(markers)} markers ({elapsed()})")
    for key, count in sorted(kinds.items()):
        say(f"  {key[0]} {key[1]} {key[2]}: {count}")
    corners = trunk_corner_markers(markers)
    for kind, nets, box, layer, _ in corners:
        say(f"  {kind} {layer} {' '.join(nets)} at {box[0]:.3f} {box[1]:.3f}")
    return corners


def scratch():
    """Remove every other regular net and every trunk wire: the trunk nets meet only the cells, the
    supply, the obstructions and the keep-out band"""
    removed = 0
    for net in list(block.getNets()):
        if net.isSpecial() or net.getName() in trunk_names:
            continue
        odb.dbNet_destroy(net)
        removed += 1
    for net in trunks:
        odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    keepout_band()
    say(f"scratch copy: {removed} other nets removed, trunk wires removed ({elapsed()})")


if STEP == "stacks":
    before = {net.getName(): rule_wires(net.getWire()) for net in trunks}
    say(f"{len(trunks)} trunk nets, {sum(len(v) for v in before.values())} trunk wires below M6 over "
        f"{PIN_ACCESS_UM} um on {sum(1 for v in before.values() if v)} nets in release 1.2")
    scratch()

    # Landings: a kept M6 track over the pin, nearest the pin's centre, clear of other landings
    grid = block.findTrackGrid(m6)
    m6_tracks = sorted({origin + index * step
                        for origin, count, step in (grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY()))
                        for index in range(count)})
    half_width = m6.getWidth() // 2
    supply, obstructions = [], []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    x, y = sbox.getViaXY()
                    supply += [(x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax()) for b in via.getBoxes()
                               if b.getTechLayer() is not None and b.getTechLayer().getName() == "M6"]
                elif sbox.getTechLayer().getName() == "M6":
                    supply.append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "M6":
            obstructions.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    # By track: the supply shapes on it or beside it, and the obstructions (the reserved tracks) within
    # a spacing of its wire
    supply_by_track, obstruction_by_track = {}, {}
    for shapes, by_track, reach in ((supply, supply_by_track, m6.getPitch() + half_width),
                                    (obstructions, obstruction_by_track, m6.getSpacing() + half_width)):
        for shape in shapes:
            for track in m6_tracks:
                if shape[1] - reach < track < shape[3] + reach:
                    by_track.setdefault(track, []).append(shape)

    def clear(rect, others, gap):
        return all(rect[0] >= o[2] + gap or o[0] >= rect[2] + gap or rect[1] >= o[3] + gap or o[1] >= rect[3] + gap
                   for o in others)

    pins = []
    for net in trunks:
        for iterm in net.getITerms():
            pins.append((net.getName(), iterm))
        for bterm in net.getBTerms():
            # A port on M6 or M7 needs no stack: the trunk joins it there
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            if not layers <= set(TRUNK_LAYERS):
                pins.append((net.getName(), bterm))
    def clear_along(rect, others, gap):
        """Clear of each other box by at least the gap along the track (x), with no overlap there"""
        return all(rect[0] >= o[2] + gap or o[0] >= rect[2] + gap for o in others)

    # The tracks one pitch away from each track, above and below
    neighbours = {track: [m6_tracks[i] for i in (index - 1, index + 1)
                          if 0 <= i < len(m6_tracks) and abs(m6_tracks[i] - track) <= m6.getPitch()]
                  for index, track in enumerate(m6_tracks)}
    neighbour_gap = um(NEIGHBOUR_GAP_UM)
    far_landings = 0
    landings = {}
    length = um(LANDING_UM)
    gap = um(LANDING_GAP_UM)
    stacks = []
    for index, (name, term) in enumerate(pins):
        box = term.getBBox()
        cx, cy = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        tracks = sorted((t for t in m6_tracks if box.yMin() - m6.getPitch() <= t <= box.yMax() + m6.getPitch()),
                        key=lambda t: (abs(t - cy), t))
        choice = None
        for shift in (0, -length // 2, length // 2, -length, length, -3 * length // 2, 3 * length // 2):
            for track in tracks:
                rect = (cx + shift - length // 2, track - half_width, cx + shift + length // 2, track + half_width)
                if rect[0] < die.xMin() or rect[2] > die.xMax():
                    continue
                if (clear(rect, landings.get(track, []), gap)
                        and all(clear_along(rect, landings.get(other, []), neighbour_gap)
                                for other in neighbours.get(track, ()))
                        and clear(rect, supply_by_track.get(track, []), um(SUPPLY_GAP_UM))
                        and clear(rect, obstruction_by_track.get(track, []), m6.getSpacing())):
                    choice = rect
                    break
            if choice:
                break
        if choice is None:
            fail(f"no landing for a pin of {name}")
        if abs(choice[0] + length // 2 - cx) > length:
            far_landings += 1
        landings.setdefault(choice[1] + half_width, []).append(choice)
        stack = odb.dbNet_create(block, f"trunk_stack_{index}")
        stack.setSigType("SIGNAL")
        key = pin_key(term)
        term.disconnect()
        term.connect(stack)
        top = odb.dbBTerm_create(stack, f"trunk_stack_{index}_top")
        top.setIoType("INOUT")
        top.setSigType("SIGNAL")
        bpin = odb.dbBPin_create(top)
        odb.dbBox_create(bpin, m6, *choice)
        bpin.setPlacementStatus("FIRM")
        stacks.append((stack, key, name))
    say(f"{len(stacks)} trunk pins with a landing, {far_landings} of them over {LANDING_UM * 1.5:.1f} um from "
        f"the pin's centre ({elapsed()})")

    tcl("set_routing_layers -signal M2-M6 -clock M6-M7")
    tcl("global_route")
    # The global router gives a net whose pins share a routing cell guides one layer above its top pin;
    # the stacks end on M6, so their M7 guides go
    for stack, _, _ in stacks:
        guides = save_guides(stack)
        kept = [item for item in guides if item[0].getName() != "M7"]
        if len(kept) != len(guides):
            put_guides(stack, kept)
    markers, marked = route("stacks")
    say(f"stacks routed: {markers} markers ({elapsed()})")
    if markers:
        fail(f"{markers} markers after the stack route, on {' '.join(sorted(marked)[:10])}")
    records = []
    for stack, key, name in stacks:
        wire = stack.getWire()
        if wire is None:
            fail(f"{stack.getName()} has no wire")
        long_wires = rule_wires(wire)
        if long_wires:
            fail(f"{stack.getName()} has a wire below M6 over {PIN_ACCESS_UM} um: {long_wires[0]}")
        tops = [box[1:] for box in boxes_of(wire) if box[0] == "M6"]
        if not tops:
            fail(f"{stack.getName()} has no M6 shape")
        steps = wire_steps(wire)
        shapes = signature(wire)
        if signature(encode(stack, [steps])) != shapes:
            fail(f"{stack.getName()}: the wire made again from its steps differs")
        records.append({"net": name, "pin": key, "steps": steps, "top": tops})
    with open(STACKS_FILE, "w") as handle:
        json.dump(records, handle)
    say(f"{len(records)} stack wires written to {os.path.basename(STACKS_FILE)}")

elif STEP == "tops":
    records = json.load(open(STACKS_FILE))
    scratch()
    # Each trunk net's pins are the M6 shapes of its stacks. Its own pins are taken off, a port onto a
    # net of its own, since the router crashes on a port without a net (processBTermsAboveTopLayer).
    ports = []
    for index, record in enumerate(records):
        net = block.findNet(record["net"])
        term = find_term(record["pin"])
        term.disconnect()
        if isinstance(term, odb.dbBTerm):
            term.connect(odb.dbNet_create(block, f"trunk_port_{index}"))
        port = odb.dbBTerm_create(net, f"trunk_top_{index}")
        port.setIoType("INOUT")
        port.setSigType("SIGNAL")
        bpin = odb.dbBPin_create(port)
        for box in record["top"]:
            odb.dbBox_create(bpin, m6, *box)
        bpin.setPlacementStatus("FIRM")
        ports.append((port, term, net))
    tcl("set_routing_layers -signal M6-M7 -clock M6-M7")
    tcl("global_route")
    markers, marked = route("tops")
    say(f"tops routed on M6 and M7: {markers} markers ({elapsed()})")
    if markers:
        fail(f"{markers} markers after the top route, on {' '.join(sorted(marked)[:10])}")
    tops = {}
    for net in trunks:
        if net.getWire() is None:
            fail(f"{net.getName()} has no top wire")
        if rule_wires(net.getWire()):
            fail(f"{net.getName()} has a top wire below M6")
        tops[net.getName()] = wire_steps(net.getWire())
        shapes = signature(net.getWire())
        if signature(encode(net, [tops[net.getName()]])) != shapes:
            fail(f"{net.getName()}: the wire made again from its steps differs")
    with open(TOPS_FILE, "w") as handle:
        json.dump(tops, handle)
    # The trunk nets alone, put together, for the rule script and pictures
    for port, term, net in ports:
        odb.dbBTerm_destroy(port)
        if isinstance(term, odb.dbBTerm):
            dummy = term.getNet()
            term.disconnect()
            odb.dbNet_destroy(dummy)
        term.connect(net)
    assemble(tops, records)
    alone = sum(len(rule_wires(net.getWire())) for net in trunks)
    say(f"trunk nets alone: {alone} trunk wires below M6 over {PIN_ACCESS_UM} um")
    tcl(f"write_db {BUILD}/8_trunks_alone.odb")

elif STEP == "signals":
    records = json.load(open(STACKS_FILE))
    tops = json.load(open(TOPS_FILE))
    assemble(tops, records)
    after = {net.getName(): rule_wires(net.getWire()) for net in trunks}
    say(f"{len(trunks)} trunk nets with their new wires: {sum(len(v) for v in after.values())} trunk wires "
        f"below M6 over {PIN_ACCESS_UM} um")
    if any(after.values()):
        fail("a trunk wire below M6 is over the allowance")

    if REROUTE not in ("near", "all"):
        fail(f"TRUNK_ECO_REROUTE is {REROUTE}, not near or all")

    # Nets close to their slew or capacitance limits, from release 1.2's timing
    margin_nets = listed_nets(MARGIN_FILES)

    # Signal nets too close to a new trunk shape are routed again
    trunk_shapes = {}
    bin_size = um(2.0)
    for net in trunks:
        for layer, x0, y0, x1, y1 in boxes_of(net.getWire()):
            for bx in range(x0 // bin_size, x1 // bin_size + 1):
                for by in range(y0 // bin_size, y1 // bin_size + 1):
                    trunk_shapes.setdefault((layer, bx, by), []).append((x0, y0, x1, y1))
    clearance = {}
    for layer in tech.getLayers():
        pitch = layer.getPitch() if layer.getType() == "ROUTING" else 0
        if layer.getType() == "CUT":
            # a cut layer keeps the pitch of the routing layer below it
            below = layer.getLowerLayer()
            pitch = below.getPitch() if below is not None else 0
        clearance[layer.getName()] = CLEAR_PITCHES * pitch

    def too_close(net):
        for layer, x0, y0, x1, y1 in boxes_of(net.getWire()):
            room = clearance.get(layer, 0)
            for bx in range((x0 - room) // bin_size, (x1 + room) // bin_size + 1):
                for by in range((y0 - room) // bin_size, (y1 + room) // bin_size + 1):
                    for t in trunk_shapes.get((layer, bx, by), ()):
                        if x0 < t[2] + room and t[0] < x1 + room and y0 < t[3] + room and t[1] < y1 + room:
                            return True
        return False

    def routed_again(net):
        if REROUTE == "near" or net.getName() in margin_nets:
            return too_close(net)
        return True

    rerouted = [net for net in block.getNets() if not net.isSpecial() and net.getName() not in trunk_names
                and net.getWire() is not None and routed_again(net)]
    if REROUTE == "all":
        margin_rerouted = sorted(net.getName() for net in rerouted if net.getName() in margin_nets)
        say(f"{len(margin_nets)} signal nets close to a slew or capacitance limit; "
            f"{len(margin_nets) - len(margin_rerouted)} held, {len(margin_rerouted)} routed again as they come "
            f"within {CLEAR_PITCHES} pitches of a new trunk shape: {' '.join(margin_rerouted)}")
        say(f"every other signal net is routed again: {len(rerouted)} ({elapsed()})")
    else:
        say(f"{len(rerouted)} signal nets come within {CLEAR_PITCHES} pitches of a new trunk shape ({elapsed()})")
    for net in rerouted:
        if not list(net.getGuides()):
            fail(f"{net.getName()} has no global route")
        odb.dbWire_destroy(net.getWire())

    route_held("signals", rerouted, f"{len(rerouted)} signal nets routed again", "the signal route")
    final_rule = {net.getName(): rule_wires(net.getWire()) for net in trunks}
    say(f"trunk wires below M6 over {PIN_ACCESS_UM} um after the ECO: {sum(len(v) for v in final_rule.values())}")
    if any(final_rule.values()):
        fail("a trunk wire below M6 is over the allowance after the signal route")

    # The repair step reads it with the timing of its extracted routes
    tcl(f"write_db {BUILD}/8_signals.odb")

elif STEP == "repair":
    # Signal nets whose route broke a pin's slew or capacitance margin
    # A net's new route has about the old length, but the tree between its pins can come out longer
    # on its way to the far pins (run r6b: +13% slew at the 48 pins of net6781 with 2% more wire), and
    # most of its length lies on M2 and M3, which have about twice the resistance a length of M4 and M5
    # and three times that of M6 and M7. Such nets, as flow/trunk_margins.tcl lists them on the
    # signal step's database, have their global routes on M2 and M3 moved to M4 and M5 outside their
    # pins' gcells (lift_guides) and are routed again with every other net held, so that only their
    # pin access stays on M2 and M3. Two other ways were tried on r8's database: a rule of twice the
    # width on M3 to M7 left over 1,600 spacing and rectangle-only markers against the held wires, and
    # an incremental global route with the signal layers set to M4 to M7 still put the nets on M2 and
    # M3.
    repair = sorted(listed_nets(REPAIR_FILES))
    in_trunks = [name for name in repair if name in trunk_names]
    if in_trunks:
        fail(f"trunk nets over the repair margin: {' '.join(in_trunks)}")
    nets = [block.findNet(name) for name in repair]
    say(f"{len(nets)} signal nets over {os.environ.get('TRUNK_ECO_REPAIR', '?')} of a slew or capacitance limit: "
        f"{' '.join(repair)}")
    if nets:
        for net in nets:
            before, after = lift_guides(net)
            say(f"{net.getName()}: guides by layer {before} lifted to {after}")
            odb.dbWire_destroy(net.getWire())
        route_held("repair", nets, f"{len(nets)} signal nets routed again on their lifted global routes",
                   "the repair route")
    final_rule = {net.getName(): rule_wires(net.getWire()) for net in trunks}
    say(f"trunk wires below M6 over {PIN_ACCESS_UM} um in the final database: {sum(len(v) for v in final_rule.values())}")
    if any(final_rule.values()):
        fail("a trunk wire below M6 is over the allowance in the final database")

    # The clean step reads it
    tcl(f"write_db {BUILD}/8_repaired.odb")

elif STEP == "clean":
    # The signal and repair routes held every other net as special wires, and the router applies no
    # corner spacing rule against those: r8r's database, which had no marker in any of its routes, had
    # 121 Corner_Spacing pairs and 33 M2.S.6 and M3.S.6 errors at sign-off, each with a held net in it.
    # So the last route takes every net as the regular net it is, with its wire in place, and the router
    # mends what its checks find. Before it, two things that only a route of the trunk nets as regular
    # nets needs:
    #   joints: the router reads a wire's connectivity from its path points, and a top wire that starts
    #      inside a stack's line end without touching the stack's last point reads as broken (DRT-0206,
    #      "pin not visited", on 19 trunk nets of r8r's database in a probe); the joints
    #      (flow/trunk_joints.py) close those gaps inside metal that is already drawn;
    #   guides: a trunk net that the router takes up around a marker is routed again inside its guides,
    #      which are release 1.2's global routes on M2 to M5; its guides become the gcells of its own
    #      wire, layer by layer, so that it stays where its shapes are.
    # A pin that the router finds without an access point (DRT-1231, which stops it) has its net's wire
    # taken off too: flow/trunk_retry.sh lists such pins in 8_clean_destroy.txt from the log of the try
    # before and runs the step again.
    destroy_file = f"{BUILD}/objects/8_clean_destroy.txt"
    destroy = open(destroy_file).read().split() if os.path.exists(destroy_file) else []
    joints, joined_nets = 0, 0
    for net in trunks:
        steps = wire_steps(net.getWire())
        added = trunk_joints.add_joints(steps, tech, block)
        if added:
            if not joints_inside(net.getWire(), added):
                fail(f"a joint of {net.getName()} lies outside the metal of its wire")
            encode(net, [steps] + added)
            joints += len(added)
            joined_nets += 1
        groups, apart = trunk_joints.broken(net, wire_steps(net.getWire()), tech, block)
        if groups > 1 or apart:
            fail(f"{net.getName()} reads as {groups} pieces with its joints, pins apart: {' '.join(apart[:5])}")
    say(f"{joints} joints on {joined_nets} trunk nets; every trunk net reads as one piece that reaches all its pins")
    # The trunk wires are written as FIXED. The router reads a net whose first wire path is FIXED as a
    # fixed net: it does not take it up for a marker near it (canRipup), runs its all-net passes
    # incrementally (only nets without a wire), and does not write the net back to the database.
    for net in trunks:
        steps = wire_steps(net.getWire())
        encode(net, [[["path", step[1], "FIXED"] if step[0] == "path" else step for step in steps]])
    say("trunk wires written as FIXED")
    for net in trunks:
        put_guides(net, wire_guides(net))
    say(f"trunk nets' guides set to the gcells of their wires ({elapsed()})")
    before = {net.getName(): signature(net.getWire()) for net in block.getNets()
              if not net.isSpecial() and net.getWire() is not None}
    for name in destroy:
        inst = block.findInst(os.path.dirname(name))
        iterm = inst.findITerm(os.path.basename(name)) if inst is not None else None
        if iterm is None or iterm.getNet() is None or iterm.getNet().getWire() is None:
            fail(f"{destroy_file}: no routed pin {name}")
        if iterm.getNet().getName() in trunk_names:
            fail(f"{destroy_file}: {name} is a trunk pin")
        say(f"wire of {iterm.getNet().getName()} taken off: pin {name} had no access point in a try before")
        odb.dbWire_destroy(iterm.getNet().getWire())
    # The held routes disconnected the held nets' pins, which loses their access points: 219,056 of
    # 220,046 signal pins had none on r8r's database (1,112 in release 1.2, the macros' among them), and
    # the router stops (DRT-1231) on the first such pin of a net that it takes up. The pin access step
    # sets them again.
    tcl("pin_access")
    missing = sum(1 for iterm in block.getITerms() if iterm.getNet() is not None and not iterm.getNet().isSpecial()
                  and iterm.getNet().getSigType() not in ("POWER", "GROUND") and not iterm.getPrefAccessPoints())
    say(f"pin access: {missing} signal pins without an access point ({elapsed()})")
    band = keepout_band()
    tcl("set_routing_layers -signal M2-M7 -clock M6-M7")
    markers, marked = route("clean")
    for obstruction in band:
        odb.dbObstruction_destroy(obstruction)
    say(f"every net routed as a regular net: {markers} markers ({elapsed()})")
    if markers:
        fail(f"{markers} markers after the clean route, on {' '.join(sorted(marked)[:10])}")
    unrouted = [name for name in before if block.findNet(name).getWire() is None]
    if unrouted:
        fail(f"{len(unrouted)} nets left without a wire: {' '.join(unrouted[:5])}")
    changed = [name for name, shapes in before.items() if signature(block.findNet(name).getWire()) != shapes]
    trunk_changed = [name for name in changed if name in trunk_names]
    say(f"nets whose wire the clean route changed: {len(changed)}, {len(trunk_changed)} of them trunk nets: "
        f"{' '.join(sorted(trunk_changed)[:20])}")
    for net in trunks:
        groups, apart = trunk_joints.broken(net, wire_steps(net.getWire()), tech, block)
        if groups > 1 or apart:
            fail(f"{net.getName()} reads as {groups} pieces after the clean route, pins apart: {' '.join(apart[:5])}")
    final_rule = {net.getName(): rule_wires(net.getWire()) for net in trunks}
    say(f"trunk wires below M6 over {PIN_ACCESS_UM} um in the final database: {sum(len(v) for v in final_rule.values())}")
    if any(final_rule.values()):
        fail("a trunk wire below M6 is over the allowance in the final database: "
             f"{' '.join(name for name, found in final_rule.items() if found)}")

    # The corners steps read it
    tcl(f"write_db {BUILD}/8_cleaned.odb")

elif STEP == "corners_find":
    # The router's check of the whole die, with the trunk wires read as regular ones (not written back)
    check_corners(CORNERS_FIND_REPORT)

elif STEP == "corners":
    # Each corner-spacing marker of the find between a trunk net and a signal net: the signal net's
    # wire is taken off, and an obstruction on the marker's layer over the marker, grown by
    # CORNER_GROW_UM, keeps its new route off the corner; the trunk wires stay FIXED, as the clean step
    # wrote them. A marker of two trunk nets can't be parted here, since the router would take a freed
    # trunk net below M6 (probe r10k); the stack step's landings keep them apart (NEIGHBOUR_GAP_UM).
    corners = trunk_corner_markers(read_markers(CORNERS_FIND_REPORT))
    pairs = [m for m in corners if all(name in trunk_plain for name in m[1])]
    if pairs:
        fail(f"{len(pairs)} corner-spacing markers between two trunk nets: " +
             "; ".join(f"{m[3]} {' '.join(m[1])} at {m[2][0]:.3f} {m[2][1]:.3f}" for m in pairs[:5]))
    grow = um(CORNER_GROW_UM)
    obstructions, taken = [], set()
    for kind, nets, box, layer, _ in corners:
        others = [name for name in nets if name not in trunk_plain]
        net = net_by_plain.get(others[0]) if len(others) == 1 else None
        if net is None or net.isSpecial() or net.getWire() is None:
            fail(f"{kind} on {layer} at {box[0]:.3f} {box[1]:.3f}: {' '.join(nets) or 'no net'} is not a trunk net "
                 "and one routed signal net")
        if others[0] not in taken:
            odb.dbWire_destroy(net.getWire())
            taken.add(others[0])
        x0, y0, x1, y1 = (um(value) for value in box)
        obstructions.append(odb.dbObstruction_create(block, tech.findLayer(layer), x0 - grow, y0 - grow,
                                                     x1 + grow, y1 + grow))
        say(f"  {kind} {layer} at {box[0]:.3f} {box[1]:.3f}: {others[0]} taken off, obstruction over the marker")
    # A pin that the router found without an access point in a try before (flow/trunk_retry.sh)
    destroy_file = f"{BUILD}/objects/8_corners_destroy.txt"
    for name in (open(destroy_file).read().split() if os.path.exists(destroy_file) else []):
        inst = block.findInst(os.path.dirname(name))
        iterm = inst.findITerm(os.path.basename(name)) if inst is not None else None
        if iterm is None or iterm.getNet() is None or iterm.getNet().getWire() is None:
            fail(f"{destroy_file}: no routed pin {name}")
        if iterm.getNet().getName() in trunk_names:
            fail(f"{destroy_file}: {name} is a trunk pin")
        say(f"wire of {iterm.getNet().getName()} taken off: pin {name} had no access point in a try before")
        taken.add(plain(iterm.getNet().getName()))
        odb.dbWire_destroy(iterm.getNet().getWire())
    say(f"{len(corners)} corner-spacing markers with a trunk net: {len(taken)} signal nets taken off, "
        f"{len(obstructions)} obstructions ({elapsed()})")
    before = {net.getName(): signature(net.getWire()) for net in block.getNets()
              if not net.isSpecial() and net.getWire() is not None}
    if taken:
        # as in the clean step: the pin access step sets the access points that the held routes lost
        tcl("pin_access")
        band = keepout_band()
        tcl("set_routing_layers -signal M2-M7 -clock M6-M7")
        route("corners")
        for obstruction in obstructions + band:
            odb.dbObstruction_destroy(obstruction)
        # A marker against an obstruction goes with it; any other fails the step
        markers = read_markers(f"{BUILD}/reports/8_trunks_corners_drc.rpt")
        against = [m for m in markers if m[4]]
        left = [m for m in markers if not m[4]]
        say(f"signal nets routed again: {len(markers)} markers, {len(against)} of them against an obstruction "
            f"that is taken off ({elapsed()})")
        for kind, nets, box, layer, _ in against:
            say(f"  {kind} {layer} at {box[0]:.3f} {box[1]:.3f} against an obstruction: {' '.join(nets)}")
        if left:
            fail(f"{len(left)} markers after the corners route, on "
                 f"{' '.join(sorted({name for m in left for name in m[1]})[:10])}")
        unrouted = [name for name in taken if net_by_plain[name].getWire() is None]
        if unrouted:
            fail(f"{len(unrouted)} nets left without a wire: {' '.join(unrouted[:5])}")
        changed = [name for name, shapes in before.items() if signature(block.findNet(name).getWire()) != shapes]
        trunk_changed = [name for name in changed if name in trunk_names]
        say(f"nets whose wire the corners route changed besides those taken off: {len(changed)}")
        if trunk_changed:
            fail(f"the corners route changed trunk wires: {' '.join(trunk_changed[:10])}")
    # The corners_check step reads it
    tcl(f"write_db {BUILD}/8_corners.odb")

elif STEP == "corners_check":
    # The router's check of the whole die again: no corner-spacing marker with a trunk net may be left
    corners = check_corners(CORNERS_CHECK_REPORT)
    if corners:
        fail(f"{len(corners)} corner-spacing markers with a trunk net after the corners route: " +
             "; ".join(f"{m[3]} {' '.join(m[1])} at {m[2][0]:.3f} {m[2][1]:.3f}" for m in corners[:5]))
    write_trunk_type("FIXED")
    say("trunk wires written as FIXED again, as the clean step wrote them")
    final_rule = {net.getName(): rule_wires(net.getWire()) for net in trunks}
    say(f"trunk wires below M6 over {PIN_ACCESS_UM} um in the final database: {sum(len(v) for v in final_rule.values())}")
    if any(final_rule.values()):
        fail("a trunk wire below M6 is over the allowance in the final database")
    # Write the final views; the netlist must equal release 1.2's
    tcl(f"write_db {BUILD}/8_final.odb")
    tcl(f"write_def {BUILD}/8_final.def")
    tcl(f"write_verilog {BUILD}/8_final.v")
    tcl(f"write_verilog -include_pwr_gnd {BUILD}/8_final_pg.v")
    for suffix in (".v", "_pg.v"):
        if open(f"{BUILD}/8_final{suffix}").read() != open(f"{BUILD}/6_final{suffix}").read():
            fail(f"8_final{suffix} differs from 6_final{suffix}")
    say("8_final.v and 8_final_pg.v equal release 1.2's netlists")

else:
    sys.exit(f"trunk_eco: unknown step {STEP}")

write_log()
say(f"done in {elapsed()}")
