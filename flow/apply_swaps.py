# Brenta-SMI threshold-voltage swaps on the routed block
#
# Makes the swaps that flow/vt_swap.tcl chose, in a database read by odb alone, so that no tool's
# callback touches the wires, and fails unless every net keeps every wire shape it had.

import os
import sys

import odb

BUILD = os.environ["BUILD"]


def wire_shapes(block):
    """Every routed net's wire shapes and vias, in wire order"""
    shapes = {}
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        items = []
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                layer = shape.getTechLayer()
                items.append((layer.getName() if layer else "", shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), shape.isVia()))
        shapes[net.getName()] = tuple(items)
    return shapes


db = odb.dbDatabase.create()
odb.read_db(db, f"{BUILD}/5_eco.odb")
block = db.getChip().getBlock()
before = wire_shapes(block)
failures = []
count = 0
with open(f"{BUILD}/objects/5_8_vt_swaps.txt") as handle:
    for line in handle:
        name, old, new = line.split()
        inst = block.findInst(name)
        master = db.findMaster(new)
        if inst is None or master is None or inst.getMaster().getName() != old:
            failures.append(f"can't swap {name} from {old} to {new}")
            continue
        inst.swapMaster(master)
        count += 1
after = wire_shapes(block)
if after != before:
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    failures.append(f"{len(changed)} nets changed their wires: {' '.join(changed[:5])}")
if failures:
    sys.exit("vt: " + "; ".join(failures))
odb.write_db(db, f"{BUILD}/5_vt.odb")
print(f"vt: {count} cells swapped, {len(after)} routed nets unchanged")
