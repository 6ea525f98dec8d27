"""Brenta-SMI congestion and marker maps"""

import argparse
import re
import struct
import zlib

import numpy
import odb
from openroad import Design, Tech

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SCALE = 6


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(values, full):
    # Map 0 to white, half of full to yellow, full to red and anything over it to black
    ratio = numpy.clip(values / full, 0.0, 1.0)
    pixels = numpy.zeros(values.shape + (3,))
    pixels[..., 0] = 255
    pixels[..., 1] = numpy.where(ratio < 0.5, 255, 255 * (1 - ratio) * 2)
    pixels[..., 2] = numpy.where(ratio < 0.5, 255 * (1 - ratio * 2), 0)
    pixels[values > full] = (0, 0, 0)
    return pixels


def outline_macros(block, pixels, to_pixel):
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x0, y0 = to_pixel(box.xMin(), box.yMin())
        x1, y1 = to_pixel(box.xMax(), box.yMax())
        for x in range(x0, min(x1, pixels.shape[1] - 1) + 1):
            pixels[y0, x] = pixels[min(y1, pixels.shape[0] - 1), x] = (60, 60, 200)
        for y in range(y0, min(y1, pixels.shape[0] - 1) + 1):
            pixels[y, x0] = pixels[y, min(x1, pixels.shape[1] - 1)] = (60, 60, 200)


def congestion(block, tech, png, table):
    grid = block.getGCellGrid()
    if grid is None:
        raise SystemExit("maps: the database holds no global-routing grid")
    xs, ys = list(grid.getGridX()), list(grid.getGridY())
    die = block.getDieArea()
    demand = numpy.zeros((len(ys), len(xs)))
    supply = numpy.zeros((len(ys), len(xs)))
    lines = ["layer  capacity  usage  usage%  full gcells  over gcells"]
    for name in LAYERS:
        layer = tech.findLayer(name)
        capacity = numpy.array([[grid.getCapacity(layer, i, j) for i in range(len(xs))] for j in range(len(ys))])
        usage = numpy.array([[grid.getUsage(layer, i, j) for i in range(len(xs))] for j in range(len(ys))])
        if capacity.sum() == 0:
            raise SystemExit(f"maps: no routing capacity recorded on {name}")
        demand += usage
        supply += capacity
        full = int(((usage >= capacity) & (capacity > 0)).sum())
        over = int((usage > capacity).sum())
        lines.append(f"{name:5s} {int(capacity.sum()):9d} {int(usage.sum()):6d} {100 * usage.sum() / capacity.sum():6.1f}"
                     f" {full:12d} {over:12d}")
    ratio = numpy.divide(demand, supply, out=numpy.zeros_like(demand), where=supply > 0)
    lines.append(f"gcells at 90% or more of M2 to M7 together: {int((ratio >= 0.9).sum())} of {ratio.size}")
    open(table, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    pixels = numpy.kron(colour(ratio, 1.0), numpy.ones((SCALE, SCALE, 1)))
    step_x = (xs[1] - xs[0]) if len(xs) > 1 else die.dx()
    step_y = (ys[1] - ys[0]) if len(ys) > 1 else die.dy()

    def to_pixel(x, y):
        return int((x - xs[0]) / step_x * SCALE), int((y - ys[0]) / step_y * SCALE)

    outline_macros(block, pixels, to_pixel)
    write_png(png, pixels)
    print(f"maps: wrote {png}")


def markers(block, report, png, bin_um):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = int(die.dx() / dbu / bin_um) + 1
    rows = int(die.dy() / dbu / bin_um) + 1
    counts = numpy.zeros((rows, columns))
    total = 0
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    for line in open(report):
        match = pattern.search(line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            counts[int((y0 + y1) / 2 / bin_um), int((x0 + x1) / 2 / bin_um)] += 1
            total += 1
    if total == 0 and open(report).read().strip():
        raise SystemExit(f"maps: no marker boxes read from {report}")
    print(f"maps: {total} markers, at most {int(counts.max())} in one {bin_um} um bin")
    scale = max(1, int(1600 / columns))
    pixels = numpy.kron(colour(counts, max(counts.max(), 1.0)), numpy.ones((scale, scale, 1)))

    def to_pixel(x, y):
        return int(x / dbu / bin_um * scale), int(y / dbu / bin_um * scale)

    outline_macros(block, pixels, to_pixel)
    write_png(png, pixels)
    print(f"maps: wrote {png}")


def density(block, png, bin_um):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = int(die.dx() / dbu / bin_um) + 1
    rows = int(die.dy() / dbu / bin_um) + 1
    cells = numpy.zeros((rows, columns))
    free = numpy.zeros((rows, columns))
    for row in block.getRows():
        box = row.getBBox()
        y = int((box.yMin() + box.yMax()) / 2 / dbu / bin_um)
        for x in range(box.xMin(), box.xMax(), int(bin_um * dbu / 4)):
            free[y, int(x / dbu / bin_um)] += bin_um / 4 * (box.yMax() - box.yMin()) / dbu
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x, y = int((box.xMin() + box.xMax()) / 2 / dbu / bin_um), int((box.yMin() + box.yMax()) / 2 / dbu / bin_um)
        cells[y, x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
    ratio = numpy.divide(cells, free, out=numpy.zeros_like(cells), where=free > bin_um * bin_um / 4)
    used = free > bin_um * bin_um / 4
    print(f"maps: placement density over {int(used.sum())} bins of {bin_um} um: mean {100 * cells.sum() / free.sum():.1f}%,"
          f" 90th percentile {100 * numpy.percentile(ratio[used], 90):.1f}%, highest {100 * ratio.max():.1f}%")
    scale = max(1, int(1600 / columns))
    pixels = numpy.kron(colour(ratio, 1.0), numpy.ones((scale, scale, 1)))

    def to_pixel(x, y):
        return int(x / dbu / bin_um * scale), int(y / dbu / bin_um * scale)

    outline_macros(block, pixels, to_pixel)
    write_png(png, pixels)
    print(f"maps: wrote {png}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--congestion")
    parser.add_argument("--table")
    parser.add_argument("--markers")
    parser.add_argument("--report")
    parser.add_argument("--density")
    parser.add_argument("--bin", type=float, default=2.0)
    args = parser.parse_args()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    if args.congestion:
        congestion(block, block.getDb().getTech(), args.congestion, args.table)
    if args.density:
        density(block, args.density, 5.0)
    if args.markers:
        markers(block, args.report, args.markers, args.bin)


main()
