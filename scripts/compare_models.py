# Block model against flat timing

import csv
import math
import os
import re
import sys

TOLERANCE_PS = 6.0

# Port groups of the functional constraints
GROUPS = [
    ("compute in", r"rd\d_ready|wr\d_valid|wr\d_data\[\d+\]"),
    ("compute out", r"rd\d_valid|rd\d_data\[\d+\]|rd\d_last|wr\d_ready"),
    ("DMA in", r"dma_req_valid|dma_req_write|dma_req_row\[\d+\]|dma_req_data\[\d+\]|dma_rsp_ready"),
    ("DMA out", r"dma_req_ready|dma_rsp_valid|dma_rsp_data\[\d+\]"),
    ("APB in", r"psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\]"),
    ("APB out", r"prdata\[\d+\]|pready|pslverr|irq"),
    ("scan in", r"scan_in\[\d+\]"),
    ("scan out", r"scan_out\[\d+\]"),
]


def write_tile(netlist, out):
    # Wrap the block and a stand-in for the neighbours' clock in a tile
    header = open(netlist).read(200000)
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", header, re.M)
    ports = [port for port in ports if port[2] not in ("VDD", "VSS")]
    if not ports:
        sys.exit(f"models: no ports in {netlist}")
    lines = [f"module brenta_smi_tile ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("  brenta_smi u_block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    for clock in ("clk_core", "pclk"):
        lines.append(f"  wire {clock}_neighbours;")
        lines.append(f"  BUFx2_ASAP7_75t_L u_{clock}_neighbours (.A({clock}), .Y({clock}_neighbours));")
        lines.append(f"  DFFHQNx1_ASAP7_75t_L u_{clock}_register (.CLK({clock}_neighbours));")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"models: tile netlist {out}, {len(ports)} ports")


def read_slacks(path):
    if not os.path.isfile(path):
        sys.exit(f"MODEL CHECK FAIL: no slack table {path}")
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            slacks[row["port"]] = (float(row["setup"]), float(row["hold"]))
    if not slacks:
        sys.exit(f"MODEL CHECK FAIL: empty slack table {path}")
    return slacks


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def compare(work, report):
    lines = ["# block model in a tile against the flat routed block, worst port slack of each group in ps",
             "corner\tderates\tgroup\tcheck\tports\tflat\ttile\tdifference\tworst_port_difference\tverdict"]
    failed = 0
    for corner in ("SS", "FF"):
        for derates in ("nominal", "ocv"):
            flat = read_slacks(f"{work}/flat_{derates}_{corner}.tsv")
            tile = read_slacks(f"{work}/tile_{derates}_{corner}.tsv")
            if set(flat) != set(tile):
                print(f"MODEL CHECK FAIL: ports differ at {corner}: {sorted(set(flat) ^ set(tile))[:5]}")
                failed += 1
            unread = sorted(port for port in flat if port in tile and all(math.isinf(value) for value in tile[port])
                            and group_of(port))
            for name, _ in GROUPS:
                for index, check in enumerate(("setup", "hold")):
                    pairs = [(flat[port][index], tile[port][index], port) for port in flat
                             if group_of(port) == name and port in tile and port not in unread
                             and not math.isinf(flat[port][index]) and not math.isinf(tile[port][index])]
                    if not pairs:
                        continue
                    worst_flat = min(pair[0] for pair in pairs)
                    worst_tile = min(pair[1] for pair in pairs)
                    difference = worst_tile - worst_flat
                    port_flat, port_tile, port = max(pairs, key=lambda pair: abs(pair[1] - pair[0]))
                    # The model holds only the latest clock-to-output and combinational delays, so no hold check that ends at an output is modelled.
                    if check == "hold" and name.endswith("out"):
                        verdict = "not modelled"
                    elif derates == "ocv":
                        verdict = "reported"
                    elif abs(difference) <= TOLERANCE_PS:
                        verdict = "pass"
                    else:
                        verdict = "FAIL"
                        failed += 1
                    lines.append(f"{corner}\t{derates}\t{name}\t{check}\t{len(pairs)}\t{worst_flat:.1f}\t{worst_tile:.1f}\t"
                                 f"{difference:+.1f}\t{port_tile - port_flat:+.1f} ({port})\t{verdict}")
                    print(f"models: {corner} {derates} {name} {check}: flat {worst_flat:.1f}, tile {worst_tile:.1f}, {verdict}")
            if unread:
                lines.append(f"# {corner} {derates}: no arc in the model for {' '.join(unread)}, which the block leaves unread")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"models: report {report}")
    if failed:
        print(f"MODEL CHECK FAIL ({failed} groups beyond {TOLERANCE_PS} ps)")
        sys.exit(1)
    print(f"MODEL CHECK PASS (every modelled group within {TOLERANCE_PS} ps without derates)")


if sys.argv[1] == "tile":
    write_tile(sys.argv[2], sys.argv[3])
else:
    compare(sys.argv[2], sys.argv[3])
