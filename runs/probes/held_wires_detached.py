# Probe: one short route around trunk nets held as special wires, their own wires detached
#
# Not part of the flow. Reads objects/5_5_eco_trunks_iso.odb, holds every routed trunk net as special
# wires with its own wire detached, routes 300 other nets for one pass and gives the wires back.
# The router crashed while it wrote access points back (runs/trunks.rst).

import os, odb
from openroad import Design, Tech
BUILD = os.environ["BUILD"]; ROOT = os.environ["ROOT"]
t = Tech(); design = Design(t)
design.readDb(f"{BUILD}/objects/5_5_eco_trunks_iso.odb")
block = design.getBlock()
def tcl(c): design.evalTclString(c)
tcl(f"set_thread_count {os.environ['NUM_THREADS']}")
tcl("set_routing_layers -signal M2-M7 -clock M6-M7")
names = set(open(f"{BUILD}/objects/5_5_trunk_nets.txt").read().split())
trunks = [n for n in block.getNets() if n.getName() in names]
def shapes(net):
    it = odb.dbWirePathItr(); it.begin(net.getWire())
    p = odb.dbWirePath(); ps = odb.dbWirePathShape()
    while it.getNextPath(p):
        while it.getNextShape(ps):
            yield ps.shape, ps.point
def count(net):
    return sum(1 for _ in shapes(net))
held = []
for net in trunks:
    if net.getWire() is None:
        continue
    n_before = count(net)
    sw = odb.dbSWire_create(net, "ROUTED")
    for s, p in shapes(net):
        if s.isVia():
            odb.dbSBox_create(sw, s.getTechVia() or s.getVia(), p.getX(), p.getY(), "NONE")
        else:
            b = s.getBox()
            odb.dbSBox_create(sw, s.getTechLayer(), b.xMin(), b.yMin(), b.xMax(), b.yMax(), "NONE")
    wire = net.getWire()
    wire.detach()
    net.clearGuides()
    net.setSpecial()
    held.append((net, wire, n_before))
print(f"test: {len(held)} trunk nets held, wire detached")
kept = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if kept < 300 and len(net.getGuides()) > 0 and net.getITermCount() >= 2:
        kept += 1
        continue
    net.clearGuides()
print(f"test: {kept} other nets routed")
tcl(f"detailed_route -output_drc {BUILD}/reports/hold_test_drc.rpt -droute_end_iter 1 -verbose 1")
print("test: route returned")
bad = 0
for net, wire, n_before in held:
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)
    if net.getWire() is None or count(net) != n_before:
        bad += 1
print(f"test: {len(held)} wires given back, {bad} changed")
