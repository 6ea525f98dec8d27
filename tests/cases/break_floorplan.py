# Bad floorplan for the floorplan check

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Turn the first macro of the row back to R0
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getBBox().xMin())
macros[0].setPlacementStatus("PLACED")
macros[0].setOrient("R0")
macros[0].setPlacementStatus("FIRM")

# Move one compute pin to the south edge
bterm = block.findBTerm("rd0_valid")
for bpin in bterm.getBPins():
    odb.dbBPin.destroy(bpin)
layer = db.getTech().findLayer("M5")
pin = odb.dbBPin.create(bterm)
die = block.getDieArea()
x = (die.xMin() + die.xMax()) // 2
odb.dbBox.create(pin, layer, x, die.yMin(), x + 24, die.yMin() + 100)
pin.setPlacementStatus("FIRM")

odb.write_db(db, sys.argv[2])
