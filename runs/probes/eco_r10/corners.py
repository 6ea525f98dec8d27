# Probe r10k: the corner-spacing pairs that the ECO's sign-off found on run r10's database (make signoff
# of 8b31597), each between a trunk net and another net, and a repair of those against a signal net.
# Run by hand; make never runs it.
#   openroad -python -no_splash -exit runs/probes/eco_r10/corners.py find|fix
# Environment: BUILD (a scratch folder with 8_cleaned.odb, a copy of r10's 8_final.odb, and
# objects/8_trunk_nets.txt), NUM_THREADS.
#   find: writes every trunk wire with path type ROUTED (the database has them FIXED, as the clean step
#      wrote them, and the router's checks pass over a pair with a fixed net in it), runs the router's
#      check_drc over the whole die and writes reports/corners_find_<db>.rpt
#   fix: reads the markers of KINDS (default Corner Spacing) from MARKER_FILES (default the find
#      report; the tries ran on the sign-off's routing tile reports). For a marker between a trunk net and
#      another net, takes that net's wire off and puts an obstruction on the marker's layer over the
#      marker grown by GROW_NM; for a pair of two trunk nets, writes both as ROUTED, but those named in
#      KEEP_FIXED, and where one of the pair is kept, puts an obstruction over its marker. DESTROY_PINS: pins on which a try
#      before stopped with DRT-1231, whose nets' wires go too. Then routes as the clean step does (pin_access,
#      layers M2-M7), takes the obstructions off, writes every trunk wire FIXED again and writes
#      8_final.odb, .def, .v, also when the router stopped on an error (a weakness of the probe).
# Kept as the fourth try ran it (only this header was rewritten after the tries). Its wire_steps and
# encode repeat flow/trunk_eco.py's, which can't be imported, as that script runs its step on import;
# its keep-out band repeats trunk_eco.py's keepout_band.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

STEP = sys.argv[1]
DB = sys.argv[2] if len(sys.argv) > 2 else "8_cleaned"
BUILD = os.environ["BUILD"]
GROW_NM = int(os.environ.get("GROW_NM", "60"))
started = time.time()
tech_api = Tech()
design = Design(tech_api)
design.readDb(f"{BUILD}/{DB}.odb")
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
# names without escapes: the database escapes brackets and hierarchy slashes, the router's reports brackets only
def plain(name):
    return name.replace("\\", "")


trunk_names = {plain(name) for name in open(f"{BUILD}/objects/8_trunk_nets.txt").read().split()}
net_by_name = {plain(net.getName()): net for net in block.getNets()}
trunks = [net for name, net in net_by_name.items() if name in trunk_names]
design.evalTclString(f"set_thread_count {os.environ['NUM_THREADS']}")
os.makedirs(f"{BUILD}/reports", exist_ok=True)


def say(text):
    print(f"corners {STEP}: {text} ({time.time() - started:.0f} s)", flush=True)


RECT_OPCODE, OPCODE_MASK = 14, 0x1F


def wire_steps(wire):
    raw = [[wire.getData(i + k) for k in range(4)] for i in range(wire.length())
           if wire.getOpcode(i) & OPCODE_MASK == RECT_OPCODE]
    steps = []
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    op = dec.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op == odb.dbWireDecoder.PATH:
            steps.append(["path", dec.getLayer().getName(), dec.getWireType()])
        elif op == odb.dbWireDecoder.POINT:
            steps.append(["point", *dec.getPoint()])
        elif op == odb.dbWireDecoder.POINT_EXT:
            steps.append(["point_ext", *dec.getPoint_ext()])
        elif op == odb.dbWireDecoder.TECH_VIA:
            steps.append(["tech_via", dec.getTechVia().getName()])
        elif op == odb.dbWireDecoder.VIA:
            steps.append(["via", dec.getVia().getName()])
        elif op == odb.dbWireDecoder.RECT:
            steps.append(["rect", *raw.pop(0)])
        else:
            sys.exit(f"corners: step {op} not copied")
        op = dec.next()
    return steps


def encode(net, steps, wire_type):
    odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    for step in steps:
        kind = step[0]
        if kind == "path":
            enc.newPath(tech.findLayer(step[1]), wire_type)
        elif kind == "point":
            enc.addPoint(step[1], step[2])
        elif kind == "point_ext":
            enc.addPoint(step[1], step[2], step[3], 0)
        elif kind == "tech_via":
            enc.addTechVia(tech.findVia(step[1]))
        elif kind == "via":
            enc.addVia(block.findVia(step[1]))
        elif kind == "rect":
            enc.addRect(*step[1:])
    enc.end()


def read_markers(path):
    text = open(path).read()
    found = []
    for block_text in text.split("violation type: ")[1:]:
        kind = block_text.splitlines()[0].strip()
        nets = [plain(n) for n in re.findall(r"net:(\S+)", block_text)]
        m = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block_text)
        found.append((kind, nets, [float(m.group(i)) for i in range(1, 5)], m.group(5)))
    return found


if STEP == "find":
    for net in trunks:
        encode(net, wire_steps(net.getWire()), "ROUTED")
    say("trunk wires written as ROUTED")
    report = f"{BUILD}/reports/corners_find_{DB}.rpt"
    design.evalTclString(f"drt::check_drc -output_file {report}")
    markers = read_markers(report)
    with_trunk = [m for m in markers if any(n in trunk_names for n in m[1])]
    say(f"{len(markers)} markers, {len(with_trunk)} with a trunk net")
    kinds = {}
    for kind, nets, box, layer in markers:
        key = (kind, layer, "trunk" if any(n in trunk_names for n in nets) else "other")
        kinds[key] = kinds.get(key, 0) + 1
    for key, count in sorted(kinds.items()):
        say(f"  {key[0]} {key[1]} {key[2]}: {count}")
    for kind, nets, box, layer in with_trunk:
        say(f"  {kind} {layer} {' '.join(nets)} at {box[0]:.3f} {box[1]:.3f}")

elif STEP == "fix":
    # the markers: the find report's, or the reports listed in MARKER_FILES (the sign-off's routing tiles)
    files = os.environ.get("MARKER_FILES", f"{BUILD}/reports/corners_find_{DB}.rpt").split()
    markers = sorted({(kind, tuple(sorted(nets)), tuple(box), layer) for path in files
                      for kind, nets, box, layer in read_markers(path)})
    kinds = os.environ.get("KINDS", "Corner Spacing").split(",")
    markers = [m for m in markers if m[0] in kinds]
    say(f"{len(markers)} distinct markers of {', '.join(kinds)} in {len(files)} reports")
    # a pair of two trunk nets: both written as ROUTED, so that the router sees the pair and may take the
    # nets up, inside the guides that the clean step gave them (the gcells of their own wires)
    regular = set()
    for kind, nets, box, layer in markers:
        if len(nets) == 2 and all(n in trunk_names for n in nets):
            regular.update(nets)
            say(f"  {kind} {layer}: trunk pair {' '.join(nets)} at {box[0]:.3f} {box[1]:.3f}, both written as ROUTED")
    # trunk nets that stay FIXED all the same (KEEP_FIXED): the router took one of them below M6 in a try before
    keep_fixed = set(os.environ.get("KEEP_FIXED", "").split())
    for name in sorted(keep_fixed & regular):
        say(f"  {name} stays FIXED: a try before took it below M6")
    regular -= keep_fixed
    for name in sorted(regular):
        net = net_by_name.get(name)
        encode(net, wire_steps(net.getWire()), "ROUTED")
    grow = GROW_NM * dbu // 1000
    obstructions, taken = [], set()
    for kind, nets, box, layer in markers:
        trunk = [n for n in nets if n in trunk_names]
        other = [n for n in nets if n not in trunk_names]
        if not trunk or len(other) != 1:
            continue
        keep_out = not any(n in regular for n in trunk)
        net = net_by_name.get(other[0])
        if net is None or net.getWire() is None or net.isSpecial():
            say(f"  {other[0]}: no routed signal net")
            continue
        if other[0] not in taken:
            odb.dbWire_destroy(net.getWire())
            taken.add(other[0])
        if not keep_out:
            say(f"  {kind} {layer}: {other[0]} taken off, no obstruction (its trunk net is routed as regular)")
            continue
        x0, y0, x1, y1 = (int(round(v * dbu)) for v in box)
        obstructions.append(odb.dbObstruction_create(block, tech.findLayer(layer), x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        say(f"  {kind} {layer}: {other[0]} taken off, obstruction at {box[0]:.3f} {box[1]:.3f}")
    # pins on which a try before stopped the router (DRT-1231, no access point): their nets' wires go too
    for pin in os.environ.get("DESTROY_PINS", "").split():
        inst = block.findInst(os.path.dirname(pin))
        iterm = inst.findITerm(os.path.basename(pin)) if inst is not None else None
        if iterm is None or iterm.getNet() is None:
            sys.exit(f"corners: no pin {pin}")
        if iterm.getNet().getWire() is not None:
            odb.dbWire_destroy(iterm.getNet().getWire())
            taken.add(plain(iterm.getNet().getName()))
            say(f"  {plain(iterm.getNet().getName())} taken off: pin {pin} had no access point in a try before")
    # a trunk pair with one net kept FIXED: an obstruction over the marker moves the other one, as for a signal net
    for kind, nets, box, layer in markers:
        if len(nets) == 2 and all(n in trunk_names for n in nets) and len(set(nets) & keep_fixed) == 1:
            x0, y0, x1, y1 = (int(round(v * dbu)) for v in box)
            obstructions.append(odb.dbObstruction_create(block, tech.findLayer(layer), x0 - grow, y0 - grow, x1 + grow, y1 + grow))
            say(f"  {kind} {layer}: trunk pair {' '.join(nets)}, obstruction at {box[0]:.3f} {box[1]:.3f}")
    say(f"{len(taken)} signal nets taken off, {len(obstructions)} obstructions")
    # keep routing off the top edge of the keep-out, as the clean step does
    text = open(f"{BUILD}/objects/die.tcl").read()
    side = int(round(float(re.search(r"set keepout_side (\S+)", text).group(1)) * dbu))
    first_row = min(row.getBBox().yMin() for row in block.getRows()
                    if row.getBBox().xMin() < side and row.getBBox().yMin() >= side)
    m2 = tech.findLayer("M2")
    top = first_row - m2.getWidth() // 2 - m2.getSpacing()
    obstructions += [odb.dbObstruction_create(block, tech.findLayer(name), 0, side, side, top) for name in ("M2", "M3", "M4")]
    design.evalTclString("pin_access")
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M6-M7")
    report = f"{BUILD}/reports/corners_fix_drc.rpt"
    design.evalTclString(f"detailed_route -output_drc {report} -drc_report_iter_step 1 "
                         f"-droute_end_iter {os.environ.get('DROUTE_END_ITER', '64')} -verbose 1")
    routed = open(report).read().count("violation type") if os.path.exists(report) else -1
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    unrouted = [name for name in taken if net_by_name.get(name).getWire() is None]
    say(f"routed: {routed} markers, {len(unrouted)} of the nets taken off left without a wire {' '.join(unrouted)}")
    # every trunk wire FIXED again, as the clean step leaves them
    for net in trunks:
        if net.getWire() is None:
            sys.exit(f"corners: trunk net {net.getName()} left without a wire")
        encode(net, wire_steps(net.getWire()), "FIXED")
    design.evalTclString(f"write_db {BUILD}/8_final.odb")
    design.evalTclString(f"write_def {BUILD}/8_final.def")
    design.evalTclString(f"write_verilog {BUILD}/8_final.v")
    say("8_final.odb and .def written")
