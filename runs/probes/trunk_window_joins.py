# Probe: where trunk pin windows of different nets touch, and how far apart their cells stand
#
# Not part of the flow. Reads a placed or routed database (argument 1) and the flow's trunk net
# definition, builds the pin windows of runs/probes/trunk_windows.py (each pin grown by 0.35 um a
# side, at most 0.9 um an axis) for every cell pin on a trunk net (port pins are left out), and
# counts the pairs of windows of different nets that touch or lie closer than 0.1 um, by the pair of
# cell masters. It also counts the pairs within one cell and the pairs whose cells stand at the same
# height (these include the pairs within one cell), gives the horizontal distance between the pins
# of the latter, and colours the nets greedily into rounds without touching windows.
# Environment: ROOT.

import collections
import os
import sys

import odb
from openroad import Design, Tech

ROOT = os.environ["ROOT"]
MARGIN, SIZE, GAP = 0.35, 0.9, 0.1
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
names_file = "/tmp/trunk_window_joins_nets.txt"
design.evalTclString(f"source {ROOT}/flow/trunks.tcl; set out [open {names_file} w]; "
                     "foreach net [trunk_nets [ord::get_db_block]] { puts $out [$net getName] }; close $out")
trunk_names = set(open(names_file).read().split())


def span(low, high):
    centre = (low + high) / 2
    half = min(high - low + 2 * MARGIN * dbu, SIZE * dbu) / 2
    return centre - half, centre + half


pins = []
for net in block.getNets():
    if net.getName() not in trunk_names:
        continue
    for iterm in net.getITerms():
        box = iterm.getBBox()
        x0, x1 = span(box.xMin(), box.xMax())
        y0, y1 = span(box.yMin(), box.yMax())
        pins.append((net.getName(), iterm.getInst(), iterm.getMTerm().getName(), box, (x0, y0, x1, y1)))
print(f"{len(trunk_names)} trunk nets, {len(pins)} pins")
bucket = collections.defaultdict(list)
step = 2 * dbu
for index, item in enumerate(pins):
    w = item[4]
    for bx in range(int(w[0] // step), int(w[2] // step) + 1):
        for by in range(int(w[1] // step), int(w[3] // step) + 1):
            bucket[(bx, by)].append(index)
pairs = set()
for members in bucket.values():
    for i in members:
        for j in members:
            if i < j and pins[i][0] != pins[j][0]:
                a, b = pins[i][4], pins[j][4]
                g = GAP * dbu
                if not (a[0] >= b[2] + g or b[0] >= a[2] + g or a[1] >= b[3] + g or b[1] >= a[3] + g):
                    pairs.add((i, j))
kinds = collections.Counter()
same_row = 0
same_cell = 0
dx_list = []
nets_touching = set()
for i, j in pairs:
    pi, pj = pins[i], pins[j]
    mi = pi[1].getMaster().getName().split("_")[0]
    mj = pj[1].getMaster().getName().split("_")[0]
    kinds[tuple(sorted((f"{mi}.{pi[2]}", f"{mj}.{pj[2]}")))] += 1
    nets_touching.update((pi[0], pj[0]))
    if pi[1].getName() == pj[1].getName():
        same_cell += 1
    if pi[1].getLocation()[1] == pj[1].getLocation()[1]:
        same_row += 1
        dx_list.append(abs((pi[3].xMin() + pi[3].xMax()) - (pj[3].xMin() + pj[3].xMax())) / 2 / dbu)
print(f"{len(pairs)} pairs of windows of different nets touch, on {len(nets_touching)} nets; "
      f"{same_cell} pairs are two pins of one cell, {same_row} pairs lie in one row")
for kind, count in kinds.most_common(12):
    print(f"  {count:5d}  {kind[0]} - {kind[1]}")
if dx_list:
    dx_list.sort()
    print("pin distance in one row (um): median %.2f, 90th percentile %.2f, max %.2f"
          % (dx_list[len(dx_list) // 2], dx_list[int(len(dx_list) * 0.9)], dx_list[-1]))

# Rounds: a greedy colouring of the nets, so that no two nets with touching windows share a round
conflicts = collections.defaultdict(set)
for i, j in pairs:
    conflicts[pins[i][0]].add(pins[j][0])
    conflicts[pins[j][0]].add(pins[i][0])
rounds = []
for name in sorted(trunk_names, key=lambda n: (-len(conflicts[n]), n)):
    for members in rounds:
        if not conflicts[name] & members:
            members.add(name)
            break
    else:
        rounds.append({name})
print(f"{len(rounds)} rounds of {', '.join(str(len(r)) for r in rounds)} nets")
