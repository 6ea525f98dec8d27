"""Helpers of the crossing ECO's differential DRC (scripts/eco_drc.sh)

  openroad -python scripts/eco_drc.py box DATABASE MARGIN_UM
      the box around every eco_* cell and every cell on their nets, widened by the margin (um)
  $PYTHON_EXE scripts/eco_drc.py run BEFORE.gds AFTER.gds OUT JOBS X0 Y0 X1 Y1
      cut the box (um) into tiles of 10 um, each 1 um wider on every side, cut each tile out of both
      layouts, flat, run the platform's KLayout deck on every cut, JOBS at a time, and compare the
      markers centred in each tile's core; exit 1 if a tile after has a marker that the same tile before
      lacks, of a rule that the layout before breaks nowhere in the tiles' cores
  $PYTHON_EXE scripts/eco_drc.py inject GDS OUT LAYER X0 Y0 X1 Y1
      a copy of GDS with one rectangle added to its top cell (the bad input of tests/eco_drc_fails.sh)
"""

import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

TILE_UM = 10.0
HALO_UM = 1.0


def fail(message):
    print(f"ECO DRC FAIL: {message}")
    sys.exit(1)


def box(database, margin):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    xs, ys, cells, nets = [], [], 0, set()
    for inst in block.getInsts():
        if "/eco_" not in inst.getName():
            continue
        cells += 1
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            nets.add(net.getName())
            for other in net.getITerms():
                bbox = other.getInst().getBBox()
                xs += [bbox.xMin(), bbox.xMax()]
                ys += [bbox.yMin(), bbox.yMax()]
    if not cells:
        fail(f"no eco_* cell in {database}")
    die = block.getDieArea()
    x0 = max(die.xMin(), min(xs) - margin * units) / units
    y0 = max(die.yMin(), min(ys) - margin * units) / units
    x1 = min(die.xMax(), max(xs) + margin * units) / units
    y1 = min(die.yMax(), max(ys) + margin * units) / units
    print(f"# {cells} eco_* cells on {len(nets)} nets")
    print(f"box {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")


def tiles(x0, y0, x1, y1):
    """Tiles of TILE_UM that cover the box, as (core, cut): each cut is its core widened by HALO_UM,
    so that every pair of shapes closer than the halo around a point of a core lies whole in its cut"""
    found = []
    y = y0
    while y < y1 - 1e-6:
        x = x0
        while x < x1 - 1e-6:
            core = (x, y, min(x + TILE_UM, x1), min(y + TILE_UM, y1))
            found.append((core, (core[0] - HALO_UM, core[1] - HALO_UM, core[2] + HALO_UM, core[3] + HALO_UM)))
            x += TILE_UM
        y += TILE_UM
    return found


def extent(shapes):
    """The box of a marker's shapes, from the report's coordinate pairs"""
    points = [(float(x), float(y)) for text in shapes for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)]
    if not points:
        fail(f"no coordinates in the marker {shapes}")
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def centred_in(where, core):
    """Whether a marker's centre lies in a tile's core, so that each marker is judged in one tile:
    the core holds its lower and left edges and not its upper and right ones"""
    x, y = (where[0] + where[2]) / 2, (where[1] + where[3]) / 2
    return core[0] <= x < core[2] and core[1] <= y < core[3]


def cut(gds, out, boxes):
    """Write the layout of GDS inside each box as a layout of its own"""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    paths = []
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        clipped = layout.clip(top.cell_index(), kdb.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
        # Flat, so that every marker lies in the tile's own coordinates: the clip's cell variants are
        # numbered in an order that the ECO's cells change
        layout.flatten(clipped, -1, False)
        layout.cell(clipped).name = f"{top.name}_tile{index}"
        options = kdb.SaveLayoutOptions()
        options.add_cell(clipped)
        path = f"{out}_tile{index}.gds"
        layout.write(path, options)
        paths.append(path)
    return paths


def deck_run(gds):
    """Run the platform's deck on one cut; the report is the cut's name with .lyrdb"""
    report = gds[:-len(".gds")] + ".lyrdb"
    log = gds[:-len(".gds")] + ".log"
    if os.path.exists(report):
        os.remove(report)
    deck = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/drc/asap7.lydrc")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                 stdout=handle, stderr=subprocess.STDOUT)
    # KLayout can exit 0 after an error in the deck's run, such as a report that it could not write
    if status == 0 and any(line.startswith("ERROR") for line in open(log)):
        status = "ERROR in the log"
    return gds, status, time.time() - start


def run(before, after, out, jobs, x0, y0, x1, y1):
    found = tiles(x0, y0, x1, y1)
    boxes = [cut_box for _, cut_box in found]
    out = os.path.abspath(out)
    os.makedirs(out, exist_ok=True)
    print(f"eco_drc: {len(boxes)} tiles of {TILE_UM} um with a {HALO_UM} um halo over {x0} {y0} {x1} {y1} um")
    cuts = {"before": cut(before, f"{out}/before", boxes), "after": cut(after, f"{out}/after", boxes)}
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(deck_run, cuts["before"] + cuts["after"]))
    failed = [f"{gds} (exit {status})" for gds, status, _ in results if status != 0]
    if failed:
        fail(f"the deck failed on {', '.join(failed)}")
    print(f"eco_drc: the deck ran on {len(results)} cuts in {time.time() - started:.0f} s, "
          f"{max(seconds for _, _, seconds in results):.0f} s the longest, {jobs} at a time")
    # Judge each marker in the tile whose core holds its centre: the cut's own edges, which cut shapes
    # and cells apart, are a halo away from the core
    before_all, after_all = collections.Counter(), collections.Counter()
    left_out = collections.Counter()
    for index, (core, _) in enumerate(found):
        for side, total in (("before", before_all), ("after", after_all)):
            for (rule, cell, shapes), count in markers(f"{out}/{side}_tile{index}.lyrdb").items():
                if centred_in(extent(shapes), core):
                    total[(rule, cell, shapes, index)] += count
                else:
                    left_out[side] += count
    for side in ("before", "after"):
        print(f"eco_drc: {side}: {left_out[side]} markers in the halos left out")
    compare(before_all, after_all)


def inject(gds, out, layer, x0, y0, x1, y1):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    number, datatype = (int(v) for v in layer.split("/"))
    index = layout.layer(number, datatype)
    layout.top_cell().shapes(index).insert(kdb.DBox(x0, y0, x1, y1))
    layout.write(out)
    print(f"added a {layer} rectangle {x0} {y0} {x1} {y1} um to {gds} as {out}")


def markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail(f"{path} is no marker database")
    # A category without a name is shown by the rule that its description gives
    names = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            description = category.findtext("description") or ""
            names[name] = name if name.strip() else description.split(":")[0].strip() or "(no name)"
    found = collections.Counter()
    for item in root.find("items").findall("item"):
        category = item.findtext("category")
        cell = item.findtext("cell")
        values = item.find("values")
        if category is None or cell is None or values is None:
            fail(f"{path}: an item without category, cell or values")
        shapes = tuple(value.text for value in values.findall("value"))
        if not shapes:
            fail(f"{path}: an item of {category} without a shape")
        name = category[1:-1] if category.startswith("'") and category.endswith("'") else category
        found[(names.get(name, name), cell, shapes)] += int(item.findtext("multiplicity") or 1)
    return found


def compare(before, after):
    """Fail on a new marker of a rule that the layout before the ECO does not break in the same tile
    cores. New markers of a rule that it does break there, as the platform's own layouts break some
    rules everywhere, are counted and listed, not judged."""
    new = after - before
    gone = before - after
    broken_before = set(key[0] for key in before)
    judged = collections.Counter({key: count for key, count in new.items() if key[0] not in broken_before})
    print("rule\tbefore\tafter\tnew\tjudged")
    for rule in sorted(broken_before | set(key[0] for key in after)):
        counts = [sum(c for key, c in markers_of.items() if key[0] == rule) for markers_of in (before, after, new)]
        print(f"{rule}\t{counts[0]}\t{counts[1]}\t{counts[2]}\t{'no' if rule in broken_before else 'yes'}")
    print(f"markers: {sum(before.values())} before, {sum(after.values())} after, {sum(new.values())} new "
          f"({sum(judged.values())} of rules that the layout before does not break here), {sum(gone.values())} gone")
    for (rule, cell, shapes, index), count in sorted(new.items(), key=lambda item: (item[0][0] in broken_before, item[0]))[:60]:
        print(f"new\t{rule}\t{'judged' if rule not in broken_before else 'not judged'}\ttile {index}\t{count}\t{' '.join(shapes)}")
    if judged:
        fail(f"{sum(judged.values())} markers in the ECO's region of rules that the layout before the ECO does not break there")
    print(f"ECO DRC PASS: no marker of a rule that the layout before the ECO does not break in these tiles; "
          f"{sum(new.values())} new markers of {len(set(key[0] for key in new))} rules that it breaks there too, not judged")


def main():
    if len(sys.argv) < 2:
        fail("no subcommand")
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "box" and len(arguments) == 2:
        box(arguments[0], float(arguments[1]))
    elif command == "run" and len(arguments) == 8:
        run(arguments[0], arguments[1], arguments[2], int(arguments[3]), *map(float, arguments[4:]))
    elif command == "inject" and len(arguments) == 7:
        inject(arguments[0], arguments[1], arguments[2], *map(float, arguments[3:]))
    else:
        fail(f"bad arguments: {' '.join(sys.argv[1:])}")


main()
