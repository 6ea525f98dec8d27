# Floorplan and scan targets

import glob
import re
import sys

import odb

ASPECT = 1.3
KEEPOUT_FRACTION = 0.2
START_UTILIZATION = 0.52
MACRO = "fakeram_256x64"
CHANNEL_UM = 8.0
ROW_WIDTH_UM = 165.8
ROW_GAP_UM = 2.0
CHAINS = 16
NORTH_ORDER = ["rd0", "rd1", "wr0", "clock", "wr1", "rd2", "rd3"]
APB = {"pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"}
TEST = {"scan_en", "test_mode", "scan_in", "scan_out"}
MAX_SIGNAL_LAYER = 7
FILLER = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def report(name, good, text):
    print(f"{'ok  ' if good else 'FAIL'} {name}: {text}")
    if not good:
        failures.append(name)


def um(value):
    return value / dbu


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    match = re.match(r"(rd\d|wr\d)_", base)
    if match:
        return match[1]
    if base in ("clk_core", "rst_core_n"):
        return "clock"
    if base.startswith("dma_"):
        return "dma"
    if base in APB:
        return "apb"
    if base in TEST:
        return "test"
    return base


def pin_box(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


# Load the database
path = sys.argv[1]
flow = sys.argv[2] if len(sys.argv) > 2 else "flow"
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = um(die.dx()), um(die.dy())
print(f"database {path}: die {die_width:.3f} x {die_height:.3f} um")

# Check the outline
aspect = die_width / die_height
report("outline", abs(aspect - ASPECT) <= 0.01, f"width to height {aspect:.3f}, target {ASPECT}")

# Check the keep-out blockage
side = KEEPOUT_FRACTION * die_height
keepout = odb.Rect(die.xMin(), die.yMin(), die.xMin() + int(round(side * dbu)), die.yMin() + int(round(side * dbu)))
hard = [blockage for blockage in block.getBlockages()
        if not blockage.isSoft() and blockage.getBBox().xMin() <= keepout.xMin() and blockage.getBBox().yMin() <= keepout.yMin()
        and blockage.getBBox().xMax() >= keepout.xMax() - dbu // 100 and blockage.getBBox().yMax() >= keepout.yMax() - dbu // 100]
report("keepout/placement", len(hard) > 0, f"hard placement blockage over the {side:.2f} um square: {len(hard)}")

covered = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    if layer is None or layer.getType() != "ROUTING":
        continue
    if box.xMin() <= keepout.xMin() and box.yMin() <= keepout.yMin() and box.xMax() >= keepout.xMax() - dbu // 100 and box.yMax() >= keepout.yMax() - dbu // 100:
        covered.add(layer.getName())
wanted = {f"M{number}" for number in range(1, 6)}
report("keepout/routing", wanted <= covered, f"routing blockages on {sorted(covered & wanted)}, missing {sorted(wanted - covered)}")

inside = []
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.isPlaced() and box.xMin() < keepout.xMax() and box.yMin() < keepout.yMax() and box.xMax() > keepout.xMin() and box.yMax() > keepout.yMin():
        inside.append(inst.getName())
report("keepout/cells", not inside, f"{len(inside)} instances inside the keep-out {inside[:3]}")

wires = []
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer()
            if layer is None or layer.getRoutingLevel() == 0 or layer.getRoutingLevel() > 5:
                continue
            if wire.xMin() < keepout.xMax() and wire.yMin() < keepout.yMax() and wire.xMax() > keepout.xMin() and wire.yMax() > keepout.yMin():
                wires.append(f"{net.getName()}/{layer.getName()}")
report("keepout/power", not wires, f"{len(wires)} supply shapes on M1 to M5 inside the keep-out {wires[:3]}")

# Check the utilization over the core less the keep-out
cell_area = 0
macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif not FILLER.match(master.getName()):
        cell_area += area
core_area = core.dx() * core.dy() - keepout.dx() * keepout.dy()
utilization = (cell_area + macro_area) / core_area
stage = "floorplan" if "floorplan" in path or "synth" in path else "placed"
print(f"     cells {cell_area / dbu / dbu:.1f} um2, macros {macro_area / dbu / dbu:.1f} um2, core less keep-out {core_area / dbu / dbu:.1f} um2")
if stage == "floorplan":
    report("utilization", abs(utilization - START_UTILIZATION) <= 0.01, f"{100 * utilization:.1f}% at the floorplan, target {100 * START_UTILIZATION:.0f}%")
else:
    report("utilization", utilization <= 0.80, f"{100 * utilization:.1f}% after placement (started at {100 * START_UTILIZATION:.0f}%)")

# Check the macro row
macros = []
for inst in block.getInsts():
    if inst.getMaster().getName() == MACRO:
        match = re.search(r"bank\D*(\d+)", inst.getName())
        macros.append((int(match[1]) if match else -1, inst))
macros.sort(key=lambda item: item[0])
report("macros/count", [index for index, _ in macros] == list(range(8)), f"banks found {[index for index, _ in macros]}")
if len(macros) == 8:
    boxes = [inst.getBBox() for _, inst in macros]
    bottoms = {box.yMin() for box in boxes}
    report("macros/row", len(bottoms) == 1, f"bottom edges {sorted(um(value) for value in bottoms)}")
    gap = um(min(bottoms)) - um(keepout.yMax())
    report("macros/height", abs(gap - ROW_GAP_UM) <= 1.0, f"row {gap:.2f} um above the keep-out's top edge, target about {ROW_GAP_UM}")
    west_to_east = all(boxes[index].xMax() <= boxes[index + 1].xMin() for index in range(7))
    report("macros/order", west_to_east, "banks 0 to 7 from west to east")
    width = um(boxes[7].xMax() - boxes[0].xMin())
    report("macros/width", abs(width - ROW_WIDTH_UM) <= 0.1, f"row {width:.2f} um wide, target {ROW_WIDTH_UM}")
    orients = [inst.getOrient() for _, inst in macros]
    mirrored = all(orients[index] in ("MY", "MX", "R180") for index in range(0, 8, 2))
    plain = all(orients[index] in ("R0", "MX") for index in range(1, 8, 2))
    report("macros/orientation", mirrored and plain, f"orientations {orients}, left of each pair mirrored")
    channels = [um(boxes[index + 1].xMin() - boxes[index].xMax()) for index in range(0, 8, 2)]
    backs = [um(boxes[index + 1].xMin() - boxes[index].xMax()) for index in range(1, 7, 2)]
    report("macros/channels", all(abs(value - CHANNEL_UM) <= 0.1 for value in channels), f"channels {channels} um")
    report("macros/backs", all(abs(value) <= 0.01 for value in backs), f"gaps between pairs {backs} um")
    placed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for _, inst in macros)
    report("macros/fixed", placed, "macros fixed in place")

# Check the pin sides and order
sides = {"north": [], "south": [], "west": [], "east": []}
bad_side = []
low_in_keepout = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = pin_box(bterm)
    if not boxes:
        bad_side.append(f"{bterm.getName()} unplaced")
        continue
    box = boxes[0]
    layer = box.getTechLayer()
    distances = {"north": die.yMax() - box.yMax(), "south": box.yMin() - die.yMin(),
                 "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
    edge = min(distances, key=distances.get)
    center = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    sides[edge].append((bterm.getName(), center, layer.getName()))
    if layer.getRoutingLevel() > MAX_SIGNAL_LAYER:
        bad_side.append(f"{bterm.getName()} on {layer.getName()}")
    on_edge = (edge == "south" and center[0] < keepout.xMax()) or (edge == "west" and center[1] < keepout.yMax())
    if on_edge and layer.getRoutingLevel() < 6:
        low_in_keepout.append(bterm.getName())

expected = {"north": {"rd0", "rd1", "rd2", "rd3", "wr0", "wr1", "clock"}, "south": {"dma"}, "west": {"apb"}, "east": {"test"}}
for edge, pins in sides.items():
    groups = {port_group(name) for name, _, _ in pins}
    report(f"pins/{edge}", groups == expected[edge], f"{len(pins)} pins, groups {sorted(groups)}")
report("pins/layers", not bad_side, f"pins unplaced or above M{MAX_SIGNAL_LAYER}: {bad_side[:3]}")
report("pins/keepout", not low_in_keepout, f"pins below M6 on the keep-out's edges: {low_in_keepout[:3]}")

spans = {}
for name, center, _ in sides["north"]:
    group = port_group(name)
    low, high = spans.get(group, (center[0], center[0]))
    spans[group] = (min(low, center[0]), max(high, center[0]))
order = sorted(spans, key=lambda group: spans[group][0])
disjoint = all(spans[order[index]][1] < spans[order[index + 1]][0] for index in range(len(order) - 1))
report("pins/north_order", order == NORTH_ORDER and disjoint, f"west to east {order}")
clock = [layer for name, _, layer in sides["north"] if name == "clk_core"]
report("pins/clock_layer", clock == ["M7"], f"clk_core on {clock}")

if len(macros) == 8:
    centers = []
    for bank in range(8):
        xs = [center[0] for name, center, _ in sides["south"]
              if re.match(r"dma_(req|rsp)_data\[(\d+)\]", name) and int(re.match(r"dma_(req|rsp)_data\[(\d+)\]", name)[2]) // 64 == bank]
        centers.append(sum(xs) / len(xs) if xs else -1)
    increasing = all(centers[index] < centers[index + 1] for index in range(7))
    report("pins/south_banks", increasing and min(centers) >= keepout.xMax(), "DMA line bits grouped by bank, west to east, east of the keep-out")

# Check the scan chains
flops = [inst for inst in block.getInsts()
         if inst.getMaster().isSequential() and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG")]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
report("scan/flops", not plain, f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")
enable = block.findBTerm("scan_en")
enable_nets = set()
pending = [enable.getNet()] if enable is not None and enable.getNet() is not None else []
while pending:
    net = pending.pop()
    if net.getName() in enable_nets:
        continue
    enable_nets.add(net.getName())
    for term in net.getITerms():
        if term.isInputSignal() and re.match(r"(BUF|HB)", term.getInst().getMaster().getName()):
            output = next(item for item in term.getInst().getITerms() if item.isOutputSignal())
            if output.getNet() is not None:
                pending.append(output.getNet())
loose = []
for inst in flops:
    term = inst.findITerm("SE")
    if term is None or term.getNet() is None or term.getNet().getName() not in enable_nets:
        loose.append(inst.getName())
report("scan/enable", not loose, f"{len(loose)} scan flops whose SE is not scan_en {loose[:3]}")


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        inputs = [term for term in source.getITerms() if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def scan_inputs(net, depth):
    # Follow buffers that placement put on chain nets
    found = [term for term in net.getITerms() if term.getMTerm().getName() == "SI"]
    if depth == 0:
        return found
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
            output = next(item for item in inst.getITerms() if item.isOutputSignal())
            if output.getNet() is not None:
                found += scan_inputs(output.getNet(), depth - 1)
    return found


def reaches(net, goal, depth):
    if net == goal:
        return True
    if depth == 0 or net is None:
        return False
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
            output = next(item for item in inst.getITerms() if item.isOutputSignal())
            if reaches(output.getNet(), goal, depth - 1):
                return True
    return False


lengths = {}
domains = {}
broken = []
for index in range(CHAINS):
    port = block.findBTerm(f"scan_in[{index}]")
    out = block.findBTerm(f"scan_out[{index}]")
    if port is None or out is None or port.getNet() is None:
        broken.append(f"chain {index} has no ports")
        continue
    net = port.getNet()
    count = 0
    roots = set()
    last = None
    while count < 100000:
        sinks = scan_inputs(net, 64)
        if out.getNet() == net and not sinks:
            break
        if not sinks and reaches(net, out.getNet(), 64):
            break
        if len(sinks) != 1:
            broken.append(f"chain {index} forks or ends after {count} flops")
            break
        last = sinks[0].getInst()
        count += 1
        roots.add(clock_root(last))
        following = last.findITerm("QN") or last.findITerm("Q")
        net = following.getNet()
        if net is None:
            broken.append(f"chain {index} open after {last.getName()}")
            break
    lengths[index] = count
    domains[index] = roots
    if last is not None and re.search(r"sync.*stage1|sync_stage1|stage\[0\]|first", last.getName()):
        broken.append(f"chain {index} ends on {last.getName()}")
report("scan/chains", not broken, f"{len(lengths)} chains traced {broken[:3]}")
mixed = [index for index, roots in domains.items() if len(roots) != 1]
report("scan/domains", not mixed, f"chains with more or less than one clock: {mixed}")
by_domain = {}
for index, roots in domains.items():
    if len(roots) == 1:
        by_domain.setdefault(next(iter(roots)), []).append(lengths[index])
balanced = all(max(values) - min(values) <= 1 for values in by_domain.values())
report("scan/balance", balanced and by_domain != {}, ", ".join(f"{root}: {min(values)} to {max(values)} flops in {len(values)} chains" for root, values in by_domain.items()))
total = sum(lengths.values())
report("scan/coverage", total == len(flops), f"{total} of {len(flops)} flops on chains")

# Check the routing layers of the flow's settings
tops = []
clock_ranges = []
for script in sorted(glob.glob(f"{flow}/*.tcl")):
    with open(script) as text:
        for line in text:
            for match in re.finditer(r"-(?:signal|clock)\s+M(\d)-M(\d)|-top_routing_layer\s+M(\d)", line):
                tops.append(int(match[2] or match[3]))
            if "route.tcl" in script and (match := re.search(r"-clock\s+(M\d-M\d)", line)):
                clock_ranges.append(match[1])
report("layers/signal", tops != [] and max(tops) <= MAX_SIGNAL_LAYER, f"highest routing layer in the flow's scripts M{max(tops, default=0)}")
report("layers/clock", clock_ranges != [] and set(clock_ranges) == {"M6-M7"}, f"clock trunks routed on {clock_ranges}")
supply_pins = [box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND") for box in pin_box(bterm)]
report("layers/supply_pins", supply_pins != [] and set(supply_pins) == {"M9"}, f"supply pins on {sorted(set(supply_pins))}")

print("FLOORPLAN PASS" if not failures else f"FLOORPLAN FAIL ({len(failures)}: {' '.join(failures)})")
sys.exit(1 if failures else 0)
