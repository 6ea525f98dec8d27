# Probe: the wire copy of flow/trunk_eco.py, on good and on bad input
#
# Fifth attempt of *Clock trunks and reserved tracks*. Not part of the flow. The trunk ECO passes
# wires between its sessions as their encoding steps (wire_steps, encode) and compares shapes and
# patch rectangles with signature. This probe takes those functions from flow/trunk_eco.py as they
# stand and:
#   - makes every wire of the first 8,000 nets of DB again from its steps, and counts those whose
#     shapes, patches or steps differ (run on release 1.2's 6_final.odb: 7,342 wires, 5,510 of them
#     with patches, none differing);
#   - makes net4568's wire (a wire with a patch) again with its patch dropped, and with one point
#     moved by 36 nm, and prints whether signature still finds it equal (it found both different).
#
#   openroad -python -exit -no_splash runs/probes/trunk_roundtrip.py DB

import sys

import odb
from openroad import Design, Tech

source = open(__file__.replace("runs/probes/trunk_roundtrip.py", "flow/trunk_eco.py")).read()
exec(source[source.index("def path_shapes(wire):"):source.index("def save_guides(net):")])

tech_api = Tech()
design = Design(tech_api)
design.readDb(sys.argv[1])
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
TRUNK_LAYERS = ("M6", "M7")
PIN_ACCESS_UM = 1.0


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


differ = copied = patched = 0
for index, net in enumerate(block.getNets()):
    if index > 8000:
        break
    if net.getWire() is None:
        continue
    steps = wire_steps(net.getWire())
    shapes = signature(net.getWire())
    patched += any(step[0] == "rect" for step in steps)
    wire = encode(net, [steps])
    differ += signature(wire) != shapes or wire_steps(wire) != steps
    copied += 1
print(f"roundtrip: {copied} wires made again, {patched} with patches, {differ} differ")

net = block.findNet("net4568")
steps = wire_steps(net.getWire())
shapes = signature(net.getWire())
dropped = [step for step in steps if step[0] != "rect"]
moved = [list(step) for step in steps]
next(step for step in moved if step[0] == "point")[1] += 36
print(f"roundtrip: patch dropped, equal: {signature(encode(net, [dropped])) == shapes}")
print(f"roundtrip: point moved, equal: {signature(encode(net, [moved])) == shapes}")
