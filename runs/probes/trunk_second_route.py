# Probe: second route of the trunk-first ECO
#
# Not part of the flow. Reads objects/5_5_eco_trunks_iso.odb, holds every trunk net that the
# trunk-only route left without a marker (special wires, own wire detached, pins disconnected),
# routes every other net, gives the trunk wires back, removes the keep-out band and counts the
# trunk wires over 1 um below M6. Writes objects/5_5_eco_second.odb.

import os, re, odb
from openroad import Design, Tech
BUILD = os.environ["BUILD"]
t = Tech(); design = Design(t)
design.readDb(f"{BUILD}/objects/5_5_eco_trunks_iso.odb")
block = design.getBlock(); dbu = block.getDbUnitsPerMicron()
def tcl(c): design.evalTclString(c)
tcl(f"set_thread_count {os.environ['NUM_THREADS']}")
tcl("set_routing_layers -signal M2-M7 -clock M6-M7")
names = set(open(f"{BUILD}/objects/5_5_trunk_nets.txt").read().split())
trunks = [n for n in block.getNets() if n.getName() in names]
with open(f"{BUILD}/reports/5_5_eco_trunks_iso_drc.rpt") as handle:
    marked = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", handle.read())}
def shapes(net):
    it = odb.dbWirePathItr(); it.begin(net.getWire())
    p = odb.dbWirePath(); ps = odb.dbWirePathShape()
    while it.getNextPath(p):
        while it.getNextShape(ps):
            yield ps.shape, ps.point
held = []
for net in trunks:
    if net.getWire() is None:
        continue
    if net.getName().replace("\\", "") in marked:
        odb.dbWire_destroy(net.getWire())
        print(f"probe: trunk net {net.getName()} routed again with the other nets")
        continue
    sw = odb.dbSWire_create(net, "ROUTED")
    count = 0
    for s, p in shapes(net):
        count += 1
        if s.isVia():
            odb.dbSBox_create(sw, s.getTechVia() or s.getVia(), p.getX(), p.getY(), "NONE")
        else:
            b = s.getBox()
            odb.dbSBox_create(sw, s.getTechLayer(), b.xMin(), b.yMin(), b.xMax(), b.yMax(), "NONE")
    wire = net.getWire(); wire.detach()
    pins = list(net.getITerms())
    for iterm in pins:
        iterm.disconnect()
    net.clearGuides(); net.setSpecial()
    held.append((net, wire, count, pins))
print(f"probe: {len(held)} trunk nets held")
report = f"{BUILD}/reports/5_5_eco_second_drc.rpt"
tcl(f"detailed_route -output_drc {report} -droute_end_iter {os.environ['DROUTE_END_ITER']} -verbose 1")
print(f"probe: {open(report).read().count('violation type')} markers after the second route")
bad = 0
for net, wire, count, pins in held:
    net.destroySWires(); net.clearSpecial()
    for iterm in pins:
        iterm.connect(net)
    wire.attach(net)
    if net.getWire() is None or sum(1 for _ in shapes(net)) != count:
        bad += 1
print(f"probe: {len(held)} wires given back, {bad} changed")
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    if box.xMin() == 0 and box.getTechLayer().getName() in ("M2", "M3", "M4") and box.yMax() - box.yMin() < 0.2 * dbu:
        odb.dbObstruction_destroy(obstruction)
longer = 0
for net in trunks:
    if net.getWire() is None:
        continue
    for s, p in shapes(net):
        if s.isVia() or s.getTechLayer().getName() in ("M6", "M7"):
            continue
        b = s.getBox()
        if max(b.dx(), b.dy()) / dbu > 1.0:
            longer += 1
print(f"probe: {longer} trunk wires over 1 um below M6 after the whole route")
tcl(f"write_db {BUILD}/objects/5_5_eco_second.odb")
