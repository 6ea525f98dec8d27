# SLVT share of standard cells

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
MACRO = re.compile(r"^fakeram_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(message):
    print(f"SLVT FAIL: {message}")
    sys.exit(1)


def masters_from_database(path):
    try:
        import odb
    except ImportError:
        fail("a database needs openroad -python")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"cannot read {path}")
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        yield master.getName(), master.isBlock()


def masters_from_netlist(path):
    # Read one instance a statement, such as "AND2x2_ASAP7_75t_L _1234_ (".
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", line)
            if not match or match[1] in KEYWORDS:
                continue
            name = match[1]
            if not (FLAVOUR.search(name) or MACRO.match(name)):
                fail(f"{path}:{number}: unknown master {name}")
            yield name, bool(MACRO.match(name))


# Read the arguments
parser = argparse.ArgumentParser()
parser.add_argument("design", help="database (.odb) or netlist (.v)")
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
arguments = parser.parse_args()
if arguments.design.endswith(".odb"):
    masters = masters_from_database(arguments.design)
elif arguments.design.endswith(".v"):
    masters = masters_from_netlist(arguments.design)
else:
    fail(f"{arguments.design} is neither a database nor a netlist")
print(f"slvt: reading {arguments.design}")

# Count cells by flavour, without macros and physical-only cells
counts = {"L": 0, "SL": 0, "R": 0}
macros = 0
physical = 0
try:
    for name, is_block in masters:
        if is_block or MACRO.match(name):
            macros += 1
        elif PHYSICAL.match(name):
            physical += 1
        else:
            match = FLAVOUR.search(name)
            if not match:
                fail(f"unknown master {name}")
            counts[match[1]] += 1
except OSError as error:
    fail(str(error))
total = sum(counts.values())
if total == 0:
    fail("no standard cells found")
print(f"slvt: left out {macros} macros and {physical} tap, fill and decap cells")

# Report
share = 100.0 * counts["SL"] / total
print(f"{'flavour':8} {'cells':>7} {'share':>7}")
for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"{label:8} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.2f}%")
print(f"{'total':8} {total:7d}")
if share <= arguments.limit:
    print(f"SLVT PASS: {share:.2f}% of {total} cells, limit {arguments.limit:g}%")
else:
    fail(f"{share:.2f}% of {total} cells, limit {arguments.limit:g}%")
