# Probe: join the stack tops of every clock-trunk net on M6 and M7 alone
#
# Fifth attempt of *Clock trunks and reserved tracks*, second step. Not part of the flow. Reads
# the database of runs/probes/trunk_stacks.py, in which every trunk pin has its own routed stack
# net up to M6, and:
#   - takes each stack's wire off its stack net (the pin stays on it, without wire or global route,
#     so the router leaves it) and gives the trunk net a port on M6 made of the
#     stack's own M6 shapes (its top), so that the trunk net's pins are the stack tops, and its
#     ports on M6 or M7 (clk_core) stay;
#   - routes the trunk nets (global and detailed router) with the routing layers set to M6 and M7,
#     so that no wire of this step can lie below M6;
#   - puts each trunk net together again: its pins back on the net, the ports on M6 removed, and
#     its wire made of the stack wires and the wire of this step (dbWire append);
#   - counts the rule script's trunk-layer wires on the result (scripts/check_rules.py is run on
#     the written database separately).
#
#   BUILD=<scratch> ROOT=<checkout> NUM_THREADS=8 START_DB=<release 1.2 6_final.odb> \
#   openroad -python -exit -no_splash runs/probes/trunk_tops.py
# Reads BUILD/stacks.odb; writes BUILD/tops.odb (trunk nets only), BUILD/tops_drc.rpt, BUILD/tops.txt.

import os
import sys
import time

import odb
from openroad import Design, Tech

BUILD = os.environ["BUILD"]
ROOT = os.environ["ROOT"]
PASSES = int(os.environ.get("TOP_PASSES", "20"))
PIN_ACCESS_UM = 1.0

started = time.time()
lines = []


def say(text):
    print(f"tops: {text}", flush=True)
    lines.append(text)


# Which trunk net each pin belongs to, from the start database
start = odb.dbDatabase.create()
odb.read_db(start, os.environ["START_DB"])
owner = {}
for iterm in start.getChip().getBlock().getITerms():
    if iterm.getNet() is not None:
        owner[(iterm.getInst().getName(), iterm.getMTerm().getName())] = iterm.getNet().getName()
for bterm in start.getChip().getBlock().getBTerms():
    owner[("PORT", bterm.getName())] = bterm.getNet().getName()
start.destroy(start)

tech_api = Tech()
design = Design(tech_api)
design.readDb(f"{BUILD}/stacks.odb")
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
m6 = tech.findLayer("M6")


def tcl(command):
    design.evalTclString(command)


tcl(f"set_thread_count {os.environ['NUM_THREADS']}")


def path_shapes(wire):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            yield path_shape.shape, path_shape.point


def m6_boxes(wire):
    boxes = []
    for shape, point in path_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            for box in via.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6":
                    boxes.append((box.xMin() + point.getX(), box.yMin() + point.getY(),
                                  box.xMax() + point.getX(), box.yMax() + point.getY()))
        elif shape.getTechLayer().getName() == "M6":
            box = shape.getBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


# Each stack: its pin, its trunk net, its wire and its M6 top
stacks = []
missing = []
for net in list(block.getNets()):
    if not net.getName().startswith("stk_"):
        continue
    terms = list(net.getITerms()) + [t for t in net.getBTerms() if not t.getName().endswith("_top")]
    if len(terms) != 1:
        sys.exit(f"tops: {net.getName()} has {len(terms)} pins")
    term = terms[0]
    key = ("PORT", term.getName()) if isinstance(term, odb.dbBTerm) else (term.getInst().getName(), term.getMTerm().getName())
    wire = net.getWire()
    tops = m6_boxes(wire) if wire is not None else []
    if not tops:
        missing.append(net.getName())
        continue
    stacks.append((net, term, owner[key], wire, tops))
if missing:
    sys.exit(f"tops: {len(missing)} stacks without an M6 top: {' '.join(missing[:10])}")
say(f"{len(stacks)} stacks")

# Trunk nets get the stack tops as ports on M6; the stack nets lose their pins and wires
for index, (net, term, trunk, wire, tops) in enumerate(stacks):
    # The pin stays on its stack net for this route: a port without a net crashes the router
    # (processBTermsAboveTopLayer), and a net without a wire or global route is left alone
    wire.detach()
    net.clearGuides()
    for bterm in list(net.getBTerms()):
        if bterm.getName().endswith("_top"):
            odb.dbBTerm_destroy(bterm)
    trunk_net = block.findNet(trunk)
    port = odb.dbBTerm_create(trunk_net, f"top_{index}")
    port.setIoType("INOUT")
    port.setSigType("SIGNAL")
    bpin = odb.dbBPin_create(port)
    for box in tops:
        odb.dbBox_create(bpin, m6, *box)
    bpin.setPlacementStatus("FIRM")
trunk_names = sorted({item[2] for item in stacks})
say(f"{len(trunk_names)} trunk nets with stack tops ({time.time() - started:.0f} s)")

tcl("set_routing_layers -signal M6-M7 -clock M6-M7")
tcl("global_route -verbose")
say(f"global route done ({time.time() - started:.0f} s)")
report = f"{BUILD}/tops_drc.rpt"
if os.path.exists(report):
    os.remove(report)
tcl(f"detailed_route -output_drc {report} -droute_end_iter {PASSES} -verbose 1")
say(f"detailed route done ({time.time() - started:.0f} s)")
if not os.path.exists(report):
    sys.exit("tops: the router wrote no marker report")
markers = open(report).read().count("violation type")
say(f"markers: {markers}")

# Put each trunk net together again
for index, (net, term, trunk, wire, tops) in enumerate(stacks):
    trunk_net = block.findNet(trunk)
    odb.dbBTerm_destroy(block.findBTerm(f"top_{index}"))
    term.disconnect()
    term.connect(trunk_net)
    if trunk_net.getWire() is None:
        odb.dbWire_create(trunk_net)
    trunk_net.getWire().append(wire)
    odb.dbWire_destroy(wire)
    odb.dbNet_destroy(net)
left = [net.getName() for net in block.getNets() if net.getName().startswith("stk_")]
if left:
    sys.exit(f"tops: {len(left)} stack nets left")

# Trunk wires below M6 over the rule's allowance
long_wires = []
for name in trunk_names:
    net = block.findNet(name)
    for shape, _ in path_shapes(net.getWire()):
        if shape.isVia():
            continue
        layer = shape.getTechLayer()
        if layer.getName() in ("M6", "M7"):
            continue
        length = max(shape.getBox().dx(), shape.getBox().dy()) / dbu
        if length > PIN_ACCESS_UM:
            long_wires.append(f"{name} {length:.2f} um on {layer.getName()}")
say(f"trunk wires below M6 over {PIN_ACCESS_UM} um: {len(long_wires)}")
for item in long_wires[:40]:
    say(f"long: {item}")
tcl(f"write_db {BUILD}/tops.odb")
with open(f"{BUILD}/tops.txt", "w") as handle:
    handle.write("# trunk nets joined on M6 and M7 over their stacks (runs/probes/trunk_tops.py)\n" + "\n".join(lines) + "\n")
say(f"done in {time.time() - started:.0f} s")
