"""Which 10 um windows of the die a sign-off DRC run covered, as far as its stock markers show

  python3 runs/probes/drc_windows/windows.py DIE_W DIE_H VIOLATIONS.txt [VIOLATIONS.txt ...] [--eco DEF]

The sign-off's drc check runs the deck on a sample of the die's windows (a grid of about 10 um, the
die divided evenly) and writes every marker that it does not judge (rules that stock blocks break) to
drc/violations.txt. This probe reads those markers, puts each in the grid window that holds its
centre, and counts a window as covered by a run when that run has at least MIN_MARKERS markers there;
fewer are taken as spill from a neighbouring window's margin. A covered window with fewer stock
markers than that is missed, and spill above it is counted, so the counts are an estimate. With
--eco, it also lists the windows that hold eco_* cells.
"""

import math
import re
import sys

WINDOW = 10.0
MIN_MARKERS = 10


def windows_of(path, width, height):
    found = {}
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"unparsed line in {path}: {line.rstrip()}")
        x = (float(words[1]) + float(words[3])) / 2
        y = (float(words[2]) + float(words[4])) / 2
        key = (int(x // width), int(y // height))
        found[key] = found.get(key, 0) + 1
    return found


def main():
    arguments = sys.argv[1:]
    eco = None
    if "--eco" in arguments:
        eco = arguments[arguments.index("--eco") + 1]
        arguments = arguments[:arguments.index("--eco")]
    width, height = float(arguments[0]), float(arguments[1])
    columns, rows = math.ceil(width / WINDOW), math.ceil(height / WINDOW)
    total = columns * rows
    window_w, window_h = width / columns, height / rows
    union = set()
    eco_windows = set()
    if eco:
        text = open(eco).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        for x, y in re.findall(r"^\s*- \S*/eco_\S* \S+ \+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M):
            eco_windows.add((int(int(x) / units // window_w), int(int(y) / units // window_h)))
    print(f"# windows of {window_w:.3f} x {window_h:.3f} um ({columns} x {rows}); covered: {MIN_MARKERS} or more stock markers")
    print("run\twindows covered\tnew to the union\tunion\tECO windows covered")
    for path in arguments[2:]:
        found = windows_of(path, window_w, window_h)
        covered = {key for key, count in found.items() if count >= MIN_MARKERS}
        new = covered - union
        union |= covered
        print(f"{path}\t{len(covered)}\t{len(new)}\t{len(union)}\t{len(union & eco_windows)} of {len(eco_windows)}")
    print(f"union: {len(union)} of the die's {total} windows")
    if eco:
        print(f"ECO windows: {sorted(eco_windows)}; not covered: {sorted(eco_windows - union)}")


main()
