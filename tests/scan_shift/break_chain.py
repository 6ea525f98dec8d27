# Scan chain break

import sys

import odb

# Read the arguments
source, listing_path, broken, chain, position = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5])

# Find the flop at the chosen chain position
name = None
with open(listing_path) as listing:
    for line in listing:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and fields[0] == str(chain) and fields[2] == str(position):
            name = fields[3]
if name is None:
    sys.exit(f"break: {listing_path} has no position {position} in chain {chain}")

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
inst = block.findInst(name)
if inst is None:
    inst = next((candidate for candidate in block.getInsts() if candidate.getName().replace("\\", "") == name), None)
if inst is None:
    sys.exit(f"break: no instance {name} in {source}")

# Open its SI pin and save a copy
scan_input = inst.findITerm("SI")
net = scan_input.getNet()
if net is None:
    sys.exit(f"break: {name}/SI is already open")
scan_input.disconnect()
odb.write_db(database, broken)
print(f"break: chain {chain} position {position}, {name}/SI taken off {net.getName()}, wrote {broken}")
