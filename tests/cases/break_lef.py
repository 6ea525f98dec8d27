# Broken copies of the abstract

import re
import sys

source, out_dir = sys.argv[1:3]
text = open(source).read()

# Move clk_core one track pitch east
match = re.search(r"(  PIN clk_core\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)", text)
if not match:
    sys.exit("break_lef: no clk_core pin")
x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
moved = text[:match.start(2)] + f"{x0 + 0.064:.3f} {y0:.3f} {x1 + 0.064:.3f} {y1:.3f}" + text[match.end(5):]
open(f"{out_dir}/moved_pin.lef", "w").write(moved)

# Cover the reserved M6 track at 32.016 um
obstruction = text.index("\n  OBS\n") + len("\n  OBS\n")
covered = text[:obstruction] + "    LAYER M6 ;\n      RECT 60.000 32.000 80.000 32.032 ;\n" + text[obstruction:]
open(f"{out_dir}/covered_track.lef", "w").write(covered)

# Close the keep-out on M3
closed = text[:obstruction] + "    LAYER M3 ;\n      RECT 10.000 10.000 12.000 12.000 ;\n" + text[obstruction:]
open(f"{out_dir}/closed_keepout.lef", "w").write(closed)
print(f"break_lef: wrote moved_pin.lef, covered_track.lef and closed_keepout.lef in {out_dir}")
