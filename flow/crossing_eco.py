# Brenta-SMI crossing ECO: reset answers and the early ABORTED view
#
# Runs on release 1.3's final database (BUILD/8_final.odb) and adds the gates of the RTL patch
# eco/crossing.patch, without moving any cell or touching the clock tree:
#   apb_answer and core_answer get a reset: an AND gate ahead of each flop's D pin clears it while
#      the reset of its own domain (apb_rst, core_rst) is asserted;
#   the APB reset's hold ends only once every start toggle reads 0: an OR gate ahead of apb_hold's
#      D pin keeps it set while a toggle reads 1;
#   STATUS, DONE_ALL and irq read ABORTED from the edge at which the crossing reports the abort: every
#      functional load of each aborted flop's QN moves behind an AND gate that also takes the
#      inverted abort_event, so the loads read aborted | abort_event. The flop's own next state reads
#      the view too, which changes nothing, because abort_event is already a term of it.
# Each new gate takes the sites of filler cells near its pins, a site clear of the cells at either end
# of the filler run, preferring sites with no M2 or V1 shape
# of another net over them, and the leftover sites are filled again. The changed nets are routed
# globally and in detail again, with the trunk wires FIXED, as the trunk ECO leaves them.
#   openroad -python -no_splash -exit flow/crossing_eco.py patch|final
# patch writes BUILD/9_patched.odb; final reads it with the router's whole-die check of it
# (flow/trunk_eco.py corners_find, run on it by the Makefile in BUILD/9_corners), fails on any
# corner-spacing marker with a trunk net, and writes BUILD/9_final.odb, .def, .v and _pg.v.
# Environment: ROOT, BUILD, NUM_THREADS, DROUTE_END_ITER.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

STEP = sys.argv[1]
BUILD = os.environ["BUILD"]
ROOT = os.environ["ROOT"]
PASSES = int(os.environ.get("DROUTE_END_ITER", "64"))
started = time.time()
tech_api = Tech()
design = Design(tech_api)
design.readDb(f"{BUILD}/8_final.odb" if STEP == "patch" else f"{BUILD}/9_patched.odb")
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
log_lines = []

INVERTER = "INVx1_ASAP7_75t_L"
AND_GATE = "AND2x2_ASAP7_75t_L"
AND3_GATE = "AND3x1_ASAP7_75t_L"
AOI_GATE = "AOI21x1_ASAP7_75t_L"
OR_GATE = "OR2x2_ASAP7_75t_L"
STREAMS = 6
# A site within this distance of the gate's pins is taken only if no closer one is free of other
# nets' M2 and V1 shapes
SEARCH_UM = 15.0


def say(text):
    print(f"crossing_eco {STEP}: {text}", flush=True)
    log_lines.append(text)


def write_log():
    with open(f"{BUILD}/reports/9_crossing_{STEP}.txt", "w") as handle:
        handle.write(f"# crossing ECO, step {STEP} (flow/crossing_eco.py)\n" + "\n".join(log_lines) + "\n")


def fail(text):
    say(f"FAIL {text}")
    write_log()
    sys.exit(1)


def tcl(command):
    design.evalTclString(command)


def elapsed():
    return f"{time.time() - started:.0f} s"


def um(value):
    return int(round(value * dbu))


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no cell {name}")
    return inst


def find_net(name):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    return net


def pin_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return net


def wire_shapes(wire):
    """Every segment and via shape of a wire"""
    if wire is None:
        return
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            yield path_shape.shape


def wire_boxes(wire):
    """(layer name, box) of every segment of a wire"""
    return [(shape.getTechLayer().getName() if shape.getTechLayer() else "", shape.getBox())
            for shape in wire_shapes(wire) if not shape.isVia()]


def signature(net):
    return tuple((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()) for layer, box in wire_boxes(net.getWire()))


tcl(f"set_thread_count {os.environ['NUM_THREADS']}")

# The trunk nets, by the flow's own definition
names_file = f"{BUILD}/objects/9_trunk_nets.txt"
tcl(f"source {ROOT}/flow/trunks.tcl; set out [open {names_file} w]; "
    "foreach net [trunk_nets [ord::get_db_block]] { puts $out [$net getName] }; close $out")
trunk_names = set(open(names_file).read().split())
if not trunk_names:
    fail("no trunk nets found")


# Gate placement in filler sites
def filler_runs():
    """Runs of abutting filler cells in each row: (row y, x start, x end, [fillers], orientation)"""
    by_row = {}
    for inst in block.getInsts():
        if inst.getMaster().isFiller():
            x, y = inst.getLocation()
            by_row.setdefault(y, []).append(inst)
    runs = []
    for y, fillers in by_row.items():
        fillers.sort(key=lambda inst: inst.getLocation()[0])
        current = None
        for inst in fillers:
            x0 = inst.getLocation()[0]
            x1 = x0 + inst.getMaster().getWidth()
            if current is not None and current[2] == x0 and current[4] == inst.getOrient():
                current[2] = x1
                current[3].append(inst)
            else:
                current = [y, x0, x1, [inst], inst.getOrient()]
                runs.append(current)
    return runs


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def blocked_boxes(window):
    """Boxes of the M2 wires and the vias to M2 of every routed net inside the window"""
    found = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        for shape in wire_shapes(net.getWire()):
            if shape.isVia():
                via = shape.getTechVia()
                lands_on_m2 = via is not None and "M2" in (via.getBottomLayer().getName(), via.getTopLayer().getName())
            else:
                lands_on_m2 = shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M2"
            box = shape.getBox()
            if lands_on_m2 and overlap(window, box):
                found.append(box)
    return found


def pin_centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def target_of(inst):
    """The centre of the placed cells that share a net with the gate; an inverter's output net only,
    since the inputs are reset and event nets with loads far apart"""
    points = []
    inverter_output = inst.getMaster().getName() == INVERTER
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if inverter_output and not iterm.isOutputSignal():
            continue
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell != inst and cell.isPlaced():
                points.append(pin_centre(cell))
    if not points:
        fail(f"{inst.getName()} has no placed neighbour")
    return sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points)


site_width = block.getRows()[0].getSite().getWidth()
filler_masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts() if inst.getMaster().isFiller()}
refilled = 0


def place_gate(inst, runs, blocked):
    """Put the gate on filler sites near its neighbours and fill the sites left over"""
    global refilled
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    tx, ty = target_of(inst)
    reach = um(SEARCH_UM)
    near = [box for box in blocked if abs(box.xMin() - tx) < 2 * reach and abs(box.yMin() - ty) < 2 * reach]
    spots = []
    for run in runs:
        y, x0, x1, fillers, orient = run
        # Keep a site from the cells at both ends of the run, whose padding the rule script checks
        low = x0 + site_width
        high = x1 - site_width
        if high - low < width:
            continue
        x = min(max(tx - width // 2, low), high - width)
        x = x0 + (x - x0) // site_width * site_width
        spots.append((abs(x + width // 2 - tx) + abs(y + height // 2 - ty), x, run))
    if not spots:
        fail(f"no filler run wide enough for {inst.getName()} and a site on either side")
    spots.sort(key=lambda spot: spot[0])
    best = None
    for distance, x, run in spots:
        if distance > reach:
            break
        box = odb.Rect(x, run[0], x + width, run[0] + height)
        if not any(overlap(box, other) for other in near):
            best = (run, x, True, distance)
            break
    if best is None:
        distance, x, run = spots[0]
        best = (run, x, False, distance)
    run, x, free, distance = best
    y, x0, x1, fillers, orient = run
    covered = [f for f in fillers if f.getLocation()[0] < x + width and
               f.getLocation()[0] + f.getMaster().getWidth() > x]
    gaps = []
    for filler in covered:
        fx0 = filler.getLocation()[0]
        fx1 = fx0 + filler.getMaster().getWidth()
        flavour = filler.getMaster().getName().rsplit("_", 1)[1]
        if fx0 < x:
            gaps.append((fx0, x, flavour))
        if fx1 > x + width:
            gaps.append((x + width, fx1, flavour))
        say(f"  filler {filler.getName()} removed")
        odb.dbInst_destroy(filler)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    for gx0, gx1, flavour in gaps:
        small = filler_masters.get(f"FILLERxp5_ASAP7_75t_{flavour}")
        if small is None or (gx1 - gx0) % small.getWidth():
            fail(f"can't fill {gx1 - gx0} dbu beside {inst.getName()}")
        for fx in range(gx0, gx1, small.getWidth()):
            refilled += 1
            filler = odb.dbInst_create(block, small, f"FILLER_crossing_eco_{refilled}")
            filler.setOrient(orient)
            filler.setLocation(fx, y)
            filler.setPlacementStatus("PLACED")
    # The run is split: what is left on each side stays available
    runs.remove(run)
    left = [f for f in fillers if f not in covered and f.getLocation()[0] < x]
    right = [f for f in fillers if f not in covered and f.getLocation()[0] >= x + width]
    if left:
        runs.append([y, x0, left[-1].getLocation()[0] + left[-1].getMaster().getWidth(), left, orient])
    if right:
        runs.append([y, right[0].getLocation()[0], x1, right, orient])
    say(f"{inst.getName()} ({inst.getMaster().getName()}) at {x / dbu:.3f} {y / dbu:.3f}, "
        f"{distance / dbu:.1f} um from its neighbours' centre, {'free of' if free else 'under'} other nets' M2 and V1")


def is_scan_load(iterm):
    """A scan-in pin, or a buffer whose fan-out reaches only scan-in pins and scan-out ports"""
    inst = iterm.getInst()
    master = inst.getMaster()
    if iterm.getMTerm().getName() == "SI" and master.isSequential():
        return True
    if not master.getName().startswith(("BUF", "HB")):
        return False
    output = [term for term in inst.getITerms() if term.isOutputSignal()][0].getNet()
    if output is None:
        return False
    loads = [term for term in output.getITerms() if term.isInputSignal()]
    scan = [is_scan_load(term) for term in loads]
    ports = [term.getName().startswith("scan_out") for term in output.getBTerms()]
    if all(scan) and all(ports):
        return True
    if any(scan) or any(ports):
        fail(f"{inst.getName()} drives scan and functional loads")
    return False


def buffered_copies(net):
    """The net and every net behind buffers on it"""
    found = [net]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0].getNet()
            if output is not None:
                found += buffered_copies(output)
    return found


def nearest_copy(net, inst):
    """The buffered copy of a net with a load nearest to the cell"""
    x, y = pin_centre(inst)
    best = None
    for copy in buffered_copies(net):
        for iterm in copy.getITerms():
            if iterm.isInputSignal() and iterm.getInst().isPlaced():
                px, py = pin_centre(iterm.getInst())
                distance = abs(px - x) + abs(py - y)
                if best is None or distance < best[0]:
                    best = (distance, copy)
    if best is None:
        fail(f"no placed load on {net.getName()}")
    return best[1]


def and_not(data, inverted, inverted_name, output_name, inv_name, gate_name):
    """An inverter of one net and an AND of another net with it. The gate's output net is created
    but left for the caller to connect, so that each caller keeps its own order of connections."""
    inverted_n = odb.dbNet_create(block, inverted_name)
    output = odb.dbNet_create(block, output_name)
    inv = odb.dbInst_create(block, inverter, inv_name)
    gate = odb.dbInst_create(block, and_gate, gate_name)
    inv.findITerm("A").connect(inverted)
    inv.findITerm("Y").connect(inverted_n)
    gate.findITerm("A").connect(data)
    gate.findITerm("B").connect(inverted_n)
    return inv, gate, output


if STEP == "patch":
    inverter = tech.getDb().findMaster(INVERTER)
    and_gate = tech.getDb().findMaster(AND_GATE)
    and3_gate = tech.getDb().findMaster(AND3_GATE)
    aoi_gate = tech.getDb().findMaster(AOI_GATE)
    or_gate = tech.getDb().findMaster(OR_GATE)
    if None in (inverter, and_gate, and3_gate, aoi_gate, or_gate):
        fail("a gate master is missing")
    tcl("set_routing_layers -signal M2-M7 -clock M6-M7")
    tcl("set_global_routing_layer_adjustment M2-M5 0.25")
    tcl("set_global_routing_layer_adjustment M6-M7 0.0")
    tcl("global_route -start_incremental")
    trunk_before = {name: signature(find_net(name)) for name in trunk_names}
    before = {net.getName(): signature(net) for net in block.getNets()
              if not net.isSpecial() and net.getWire() is not None}
    touched = set()
    gates = []

    # Reset the two answer flops
    for flop_name, reset_name in (("u_cdc/apb_answer$_DFFE_PP_", "apb_rst"), ("u_cdc/core_answer$_DFFE_PP_", "core_rst")):
        flop = find_inst(flop_name)
        register = flop_name.split("/")[1].split("$")[0]
        data = pin_net(flop, "D")
        reset = nearest_copy(find_net(reset_name), flop)
        inv, gate, gated = and_not(data, reset, f"u_cdc/eco_{register}_reset_n", f"u_cdc/eco_{register}_d",
                                   f"u_cdc/eco_{register}_reset_inv", f"u_cdc/eco_{register}_reset_and")
        flop.findITerm("D").disconnect()
        flop.findITerm("D").connect(gated)
        gate.findITerm("Y").connect(gated)
        gates += [gate, inv]
        touched |= {data.getName(), reset.getName()}
        say(f"{register}: D behind {gate.getName()} with {reset.getName()} inverted")

    # End the APB reset's hold only once the start toggles read 0: the flop's next state is ORed with
    # apb_hold & |request_toggle, built from the flops' QN as AOI21(AND3, AND3, apb_hold's QN)
    hold = find_inst("u_cdc/apb_hold$_SDFFE_PP1P_")
    hold_n = pin_net(hold, "QN")
    hold_data = pin_net(hold, "D")
    toggles_n = [pin_net(find_inst(f"u_cdc/request_toggle\\[{s}\\]$_SDFF_PP0_"), "QN") for s in range(STREAMS)]
    zero_low = odb.dbNet_create(block, "u_cdc/eco_toggles_zero_low")
    zero_high = odb.dbNet_create(block, "u_cdc/eco_toggles_zero_high")
    keep = odb.dbNet_create(block, "u_cdc/eco_apb_hold_keep")
    gated = odb.dbNet_create(block, "u_cdc/eco_apb_hold_d")
    low = odb.dbInst_create(block, and3_gate, "u_cdc/eco_toggles_zero_low_and")
    high = odb.dbInst_create(block, and3_gate, "u_cdc/eco_toggles_zero_high_and")
    keeper = odb.dbInst_create(block, aoi_gate, "u_cdc/eco_apb_hold_keep_aoi")
    merge = odb.dbInst_create(block, or_gate, "u_cdc/eco_apb_hold_or")
    for gate, nets, output in ((low, toggles_n[:3], zero_low), (high, toggles_n[3:], zero_high)):
        for pin, net in zip("ABC", nets):
            gate.findITerm(pin).connect(net)
        gate.findITerm("Y").connect(output)
    keeper.findITerm("A1").connect(zero_low)
    keeper.findITerm("A2").connect(zero_high)
    keeper.findITerm("B").connect(hold_n)
    keeper.findITerm("Y").connect(keep)
    merge.findITerm("A").connect(hold_data)
    merge.findITerm("B").connect(keep)
    hold.findITerm("D").disconnect()
    hold.findITerm("D").connect(gated)
    merge.findITerm("Y").connect(gated)
    gates += [merge, keeper, low, high]
    touched |= {hold_n.getName(), hold_data.getName()} | {net.getName() for net in toggles_n}
    say(f"apb_hold: D behind {merge.getName()}, held while a start toggle reads 1")

    # Show ABORTED with abort_event
    for s in range(STREAMS):
        flop = find_inst(f"u_apb/aborted\\[{s}\\]$_SDFF_PP0_")
        state_n = pin_net(flop, "QN")
        event = find_net(f"abort_event\\[{s}\\]")
        loads = [term for term in state_n.getITerms() if term.isInputSignal()]
        functional = [term for term in loads if not is_scan_load(term)]
        if not functional:
            fail(f"aborted[{s}] has no functional load")
        inv, gate, view_n = and_not(state_n, event, f"u_apb/eco_abort_event_n_{s}", f"u_apb/eco_aborted_view_n_{s}",
                                    f"u_apb/eco_abort_event_inv_{s}", f"u_apb/eco_aborted_view_and_{s}")
        gate.findITerm("Y").connect(view_n)
        for term in functional:
            term.disconnect()
            term.connect(view_n)
        gates += [gate, inv]
        touched |= {state_n.getName(), event.getName()}
        say(f"aborted[{s}]: {len(functional)} functional loads of {state_n.getName()} moved behind {gate.getName()}, "
            f"{len(loads) - len(functional)} scan loads kept")

    # Place the gates, inverters last, since each sits beside the gate that it drives
    runs = filler_runs()
    box = None
    for gate in gates:
        for iterm in gate.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            for other in net.getITerms():
                if other.getInst().isPlaced():
                    cell = other.getInst().getBBox()
                    cell = odb.Rect(cell.xMin(), cell.yMin(), cell.xMax(), cell.yMax())
                    if box is None:
                        box = cell
                    else:
                        box.merge(cell)
    window = odb.Rect(box.xMin() - um(SEARCH_UM), box.yMin() - um(SEARCH_UM), box.xMax() + um(SEARCH_UM), box.yMax() + um(SEARCH_UM))
    blocked = blocked_boxes(window)
    say(f"{len(runs)} filler runs; {len(blocked)} M2 and V1 shapes in the gates' window ({elapsed()})")
    for gate in [g for g in gates if g.getMaster() != inverter] + [g for g in gates if g.getMaster() == inverter]:
        place_gate(gate, runs, blocked)
    tcl("check_placement -verbose")
    say(f"{len(gates)} gates placed, {refilled} fillers added in the sites left over ({elapsed()})")

    # Route the changed nets again
    changed = [find_net(name) for name in sorted(touched)]
    for net in changed:
        if net.getName() in trunk_names:
            fail(f"{net.getName()} is a trunk net")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    new_nets = [net for net in block.getNets() if "/eco_" in net.getName()]
    destroy_file = f"{BUILD}/objects/9_patch_destroy.txt"
    for name in (open(destroy_file).read().split() if os.path.exists(destroy_file) else []):
        inst = block.findInst(os.path.dirname(name))
        iterm = inst.findITerm(os.path.basename(name)) if inst is not None else None
        if iterm is None or iterm.getNet() is None:
            fail(f"{destroy_file}: no pin {name}")
        if iterm.getNet().getName() in trunk_names:
            fail(f"{destroy_file}: {name} is a trunk pin")
        if iterm.getNet().getWire() is not None:
            say(f"wire of {iterm.getNet().getName()} taken off: pin {name} had no access point in a try before")
            odb.dbWire_destroy(iterm.getNet().getWire())
    say(f"{len(changed)} nets taken off, {len(new_nets)} new nets: "
        f"{' '.join(net.getName() for net in changed + new_nets)}")
    tcl(f"global_route -end_incremental -congestion_report_file {BUILD}/reports/9_patch_congestion.rpt")
    tcl("global_connect")
    tcl("pin_access")

    # Keep routing off the top edge of the keep-out, as the ECO of release 1.2 does (flow/eco.tcl)
    text = open(f"{BUILD}/objects/die.tcl").read()
    side = um(float(re.search(r"set keepout_side (\S+)", text).group(1)))
    first_row = min(row.getBBox().yMin() for row in block.getRows()
                    if row.getBBox().xMin() < side and row.getBBox().yMin() >= side)
    m2 = tech.findLayer("M2")
    top = first_row - m2.getWidth() // 2 - m2.getSpacing()
    band = [odb.dbObstruction_create(block, tech.findLayer(name), 0, side, side, top) for name in ("M2", "M3", "M4")]
    report = f"{BUILD}/reports/9_patch_drc.rpt"
    if os.path.exists(report):
        os.remove(report)
    tcl(f"detailed_route -output_drc {report} -drc_report_iter_step 1 -droute_end_iter {PASSES} -verbose 1")
    for obstruction in band:
        odb.dbObstruction_destroy(obstruction)
    if not os.path.exists(report):
        fail("the router wrote no marker report")
    markers = open(report).read().count("violation type")
    say(f"changed nets routed: {markers} markers ({elapsed()})")
    if markers:
        fail(f"{markers} markers after the route, see {report}")
    unrouted = [net.getName() for net in changed + new_nets if net.getWire() is None]
    if unrouted:
        fail(f"{len(unrouted)} nets left without a wire: {' '.join(unrouted[:5])}")
    trunk_changed = [name for name in trunk_names if signature(find_net(name)) != trunk_before[name]]
    if trunk_changed:
        fail(f"the route changed trunk wires: {' '.join(sorted(trunk_changed)[:10])}")
    others = [name for name, shapes in before.items()
              if name not in touched and block.findNet(name) is not None and signature(block.findNet(name)) != shapes]
    say(f"trunk wires unchanged; other nets whose wire the route changed: {len(others)} {' '.join(sorted(others)[:20])}")

    # The final step reads it
    tcl(f"write_db {BUILD}/9_patched.odb")

elif STEP == "final":
    # No corner-spacing marker with a trunk net may be left in the router's whole-die check
    report = f"{BUILD}/9_corners/reports/8_trunks_corners_find.rpt"
    if not os.path.exists(report):
        fail(f"no whole-die check report {report}")
    plain_trunks = {name.replace("\\", "") for name in trunk_names}
    text = open(report).read()
    markers = text.split("violation type: ")[1:]
    corners = []
    for marker in markers:
        kind = marker.splitlines()[0].strip()
        sources = marker.split("bbox")[0]
        nets = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)}
        if kind == "Corner Spacing" and nets & plain_trunks:
            corners.append(f"{' '.join(sorted(nets))} {marker.splitlines()[-1].strip()}")
    say(f"router's check of the whole die: {len(markers)} markers, {len(corners)} corner-spacing markers with a trunk net")
    if corners:
        fail("corner-spacing markers with a trunk net: " + "; ".join(corners[:5]))
    tcl(f"write_db {BUILD}/9_final.odb")
    tcl(f"write_def {BUILD}/9_final.def")
    tcl(f"write_verilog {BUILD}/9_final.v")
    tcl(f"write_verilog -include_pwr_gnd {BUILD}/9_final_pg.v")

else:
    sys.exit(f"crossing_eco: unknown step {STEP}")

write_log()
say(f"done in {elapsed()}")
