"""Brenta-SMI placement regions"""

import re
import sys

import odb
from openroad import Design, Tech

HALO = 0.5
ROB_DENSITY = 0.5
APB_DENSITY = 0.5
CROSSBAR_DENSITY = 0.3
CROSSBAR_GAP = 1.0


def um(value, dbu):
    return value / dbu


def snap_to_rows(block, x_low, y_low, x_high, y_high):
    # Snap a fence to whole sites and rows, since the legalizer fails on a fence that cuts a site
    rows = [row.getBBox() for row in block.getRows() if row.getBBox().yMin() >= y_low and row.getBBox().yMax() <= y_high
            and row.getBBox().xMin() < x_high and row.getBBox().xMax() > x_low]
    if not rows:
        sys.exit(f"regions: no rows inside ({x_low}, {y_low}) to ({x_high}, {y_high})")
    site = block.getRows()[0].getSite().getWidth()
    origin = min(row.xMin() for row in rows)
    x_low = max(origin + -(-(x_low - origin) // site) * site, max(row.xMin() for row in rows))
    x_high = min(origin + ((x_high - origin) // site) * site, min(row.xMax() for row in rows))
    return x_low, min(row.yMin() for row in rows), x_high, max(row.yMax() for row in rows)


def fence(block, name, boxes, insts):
    old = block.findRegion(name)
    if old is not None:
        odb.dbRegion_destroy(old)
    region = odb.dbRegion_create(block, name)
    region.setRegionType("EXCLUSIVE")
    dbu = block.getDbUnitsPerMicron()
    area = 0
    for box in boxes:
        x_low, y_low, x_high, y_high = snap_to_rows(block, *[int(value) for value in box])
        odb.dbBox_create(region, x_low, y_low, x_high, y_high)
        area += (x_high - x_low) * (y_high - y_low) / dbu / dbu
        print(f"regions: {name} box ({um(x_low, dbu):.2f}, {um(y_low, dbu):.2f}) to ({um(x_high, dbu):.2f}, {um(y_high, dbu):.2f})")
    group = odb.dbGroup_create(region, name)
    cells = 0
    for inst in insts:
        group.addInst(inst)
        cells += cell_area(inst)
    print(f"regions: {name} holds {len(insts)} cells, {cells:.1f} um2 in {area:.1f} um2 ({100 * cells / area:.0f}%)")


def cell_area(inst):
    master = inst.getMaster()
    dbu = inst.getBlock().getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def pin_span(block, pattern):
    # Return the x span of the ports whose names match
    xs = []
    for bterm in block.getBTerms():
        if re.fullmatch(pattern, bterm.getName()):
            box = bterm.getBBox()
            xs += [box.xMin(), box.xMax()]
    if not xs:
        sys.exit(f"regions: no port matches {pattern}")
    return min(xs), max(xs)


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    halo = int(HALO * dbu)

    # Sort the cells by unit
    units = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.isFixed():
            continue
        path = inst.getName().replace("\\", "")
        units.setdefault(path.split("/")[0], []).append(inst)

    # Find the macros by bank and the keep-out
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            index = int(re.findall(r"\[(\d+)\]", inst.getName().replace("\\", ""))[-1])
            banks[index] = inst.getBBox()
    if sorted(banks) != list(range(8)):
        sys.exit(f"regions: expected banks 0 to 7, found {sorted(banks)}")
    row_top = max(box.yMax() for box in banks.values())
    row_bottom = min(box.yMin() for box in banks.values())
    row_left = min(box.xMin() for box in banks.values())
    row_right = max(box.xMax() for box in banks.values())
    # Take the first row above the macros that spans the core
    core_left = min(row.getBBox().xMin() for row in block.getRows())
    core_right = max(row.getBBox().xMax() for row in block.getRows())
    clear = min(row.getBBox().yMin() for row in block.getRows()
                if row.getBBox().yMin() >= row_bottom and row.getBBox().xMin() == core_left
                and row.getBBox().xMax() == core_right)

    keepout = None
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMin() == die.xMin() and box.yMin() == die.yMin():
            keepout = box
    if keepout is None:
        sys.exit("regions: no keep-out blockage at the die origin")

    # Fence each channel for the logic of its two banks
    # The bank's read register feeds both the DMA response slots to the south and the response
    # crossbar to the north, so its logic stays between the macro pins.
    for pair in range(4):
        left, right = banks[2 * pair], banks[2 * pair + 1]
        insts = units[f"g_bank[{2 * pair}].u_bank"] + units[f"g_bank[{2 * pair + 1}].u_bank"]
        fence(block, f"channel_{pair}", [(left.xMax() + halo, left.yMin(), right.xMin() - halo, left.yMax())], insts)

    # Fence the APB registers along the west edge, beside and above the macro row
    # Their pins lie on the west edge above the keep-out, and the strip beside the row is too narrow for other units.
    apb = units["u_apb"]
    apb_area = sum(cell_area(inst) for inst in apb) * dbu * dbu
    beside = (row_left - core_left) * (clear - row_bottom)
    apb_width = int((apb_area / APB_DENSITY - beside) / (die.yMax() - clear))
    apb_boxes = [(core_left, row_bottom, row_left, clear),
                 (core_left, clear, core_left + apb_width, die.yMax())]
    fence(block, "apb", apb_boxes, apb)

    # Fence each ROB, with its port register, under its own read pins
    # The west ROBs start at the APB strip and keep their pin order.
    spans = [pin_span(block, rf"rd{stream}_.*") for stream in range(4)]
    west = core_left + apb_width + halo
    edges = {0: (west, (west + spans[1][1]) // 2), 1: ((west + spans[1][1]) // 2, spans[1][1]),
             2: spans[2], 3: (spans[3][0], die.xMax())}
    for stream in range(4):
        insts = units[f"g_read[{stream}].u_rob"]
        x_low, x_high = edges[stream]
        area = sum(cell_area(inst) for inst in insts) * dbu * dbu
        depth = int(area / ROB_DENSITY / (x_high - x_low))
        fence(block, f"rob_{stream}", [(x_low + halo, die.yMax() - depth, x_high - halo, die.yMax())], insts)

    # Fence the response crossbar in a band along the north side of the macro row
    # Each bank's read word leaves its channel northwards, and the select terms of every bank lie
    # side by side above the row, so that the word for each stream is gathered along the band.
    crossbar = units["u_rxbar"]
    area = sum(cell_area(inst) for inst in crossbar) * dbu * dbu
    bottom = clear + int(CROSSBAR_GAP * dbu)
    depth = int(area / CROSSBAR_DENSITY / (row_right - row_left))
    fence(block, "crossbar", [(row_left, bottom, row_right, bottom + depth)], crossbar)

    design.writeDb(sys.argv[2])


main()
