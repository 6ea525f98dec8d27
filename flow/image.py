"""Brenta-SMI layout picture"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colour cells by the unit at the top of their instance path
UNITS = [
    ("rob", r"^g_read\[\d+\]\.u_rob/", 0x1f77b4),
    ("read window", r"^g_read\[\d+\]\.u_win/", 0x17becf),
    ("write window", r"^g_write\[\d+\]\.u_win/", 0x9edae5),
    ("write port", r"^u_wport\d/", 0xaec7e8),
    ("agu", r"^g_agu\[\d+\]\.u_agu/", 0x2ca02c),
    ("scheduler", r"^u_sched/", 0xd62728),
    ("response crossbar", r"^u_rxbar/", 0xff7f0e),
    ("bank", r"^g_bank\[\d+\]\.u_bank/", 0x9467bd),
    ("dma", r"^u_dma/", 0x8c564b),
    ("apb", r"^u_apb/", 0xe377c2),
    ("cdc", r"^u_cdc/", 0xbcbd22),
    ("other", r"", 0x7f7f7f),
]


def platform_files(path):
    text = open(path).read()
    files = []
    for name in ("cell_lefs", "macro_lef"):
        match = re.search(r"set platform\(%s\) (\[list \\\n(?:.*\\\n)*.*\]|\S+)" % name, text)
        files += match.group(1).replace("\\", " ").replace("[list", "").replace("]", "").split()
    return files


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    platform, def_file, png = sys.argv[1:4]
    sizes = master_sizes(platform_files(platform))
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("brenta_smi")
    layers = {name: layout.layer(index + 1, 0, name) for index, (name, _, _) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0, "macro")
    die_layer = layout.layer(101, 0, "die")
    edge = int(0.3 * units)
    x0, y0, x1, y1 = die
    for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        top.shapes(die_layer).insert(db.Box(*box))

    # Outline the keep-out
    keepout_layer = layout.layer(102, 0, "keepout")
    for rect in re.findall(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        top.shapes(keepout_layer).insert(db.Box(*[int(v) for v in rect]))

    # Mark the crossing ECO's gates (instances named eco_*) with a frame around each
    eco_layer = layout.layer(103, 0, "eco")
    eco_frame = int(2.0 * units)
    eco_cells = 0

    # Draw every placed component
    component = re.compile(r"^\s*- (\S+) (\S+)(?: \+ \S+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    counts = {}
    for name, master, x, y, orient in component.findall(text):
        if master.startswith("TAPCELL") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            continue
        path = name.replace("\\", "")
        if path.split("/")[-1].startswith("eco_"):
            top.shapes(eco_layer).insert(box.enlarged(eco_frame, eco_frame))
            eco_cells += 1
        unit = next(unit for unit, pattern, _ in UNITS if re.search(pattern, path))
        top.shapes(layers[unit]).insert(box)
        counts[unit] = counts.get(unit, 0) + 1

    # Render with one colour a unit
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for unit, _, colour in UNITS:
        node = lay.LayerProperties()
        node.source = f"{UNITS.index((unit, _, colour)) + 1}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.name = unit
        view.insert_layer(view.end_layers(), node)
    for source, colour, pattern in (("100/0", 0x404040, 5), ("101/0", 0x000000, 0), ("102/0", 0xd00000, 3),
                                    ("103/0", 0x000000, 1)):
        node = lay.LayerProperties()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        if source == "103/0":
            node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    width = 1600
    view.save_image(png, width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
    print("image: " + ", ".join(f"{counts[unit]} {unit}" for unit, _, _ in UNITS if unit in counts))
    print(f"image: {eco_cells} crossing ECO gates framed")
    print(f"image: wrote {png}")


main()
