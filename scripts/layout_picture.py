"""Picture of a placed or routed wfq_slice: macros, pins and cells coloured by unit.

usage: $PYTHON_EXE scripts/layout_picture.py DESIGN.def OUT.png [LEF ...]
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_select", "selection tree", 0x2E86C1),
    ("u_rescan", "rescan tree", 0x28B463),
    ("u_bank_seq", "bank sequencer", 0xD68910),
    ("u_tag_update", "tag update", 0xAF7AC5),
    ("u_weight_store", "weight store", 0xC0392B),
    ("u_intake", "intake", 0x17A589),
    ("u_grant", "grant and replies", 0xF4D03F),
    ("spare", "spare cells", 0xFF00FF),
]
OTHER_COLOUR = 0x909090
MACRO_COLOUR = 0x404040
PIN_COLOUR = 0x000000


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    with open(path) as design:
        text = design.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [float(value) / units for value in match.groups()]
    for statement in text.split(";"):
        # section keywords carry no semicolon, so they lead the next statement
        while True:
            words = statement.split()
            if len(words) >= 2 and words[0] == "END":
                section = None
                statement = statement.split(words[1], 1)[1]
            elif len(words) >= 2 and words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                statement = ""
            else:
                break
        if not words:
            continue
        if section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if placed:
                x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
                components.append((words[1], words[2], x, y, placed.group(3)))
        if section == "PINS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if placed:
                pins.append((float(placed.group(1)) / units, float(placed.group(2)) / units))
    if die is None:
        raise SystemExit("no DIEAREA in " + path)
    return die, components, pins


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_sizes(lef_paths)
    die, components, pins = read_def(def_path)
    if not components:
        raise SystemExit("no placed components in " + def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wfq_slice")
    layers = {}
    for index, (_, label, _) in enumerate(UNITS):
        layers[label] = layout.layer(index + 1, 0)
    layers["other"] = layout.layer(20, 0)
    layers["macro"] = layout.layer(30, 0)
    layers["pin"] = layout.layer(40, 0)
    layers["die"] = layout.layer(50, 0)

    missing = set()
    for name, master, x, y, orientation in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            layer = layers["macro"]
        else:
            layer = layers["other"]
            for prefix, label, _ in UNITS:
                if name.startswith(prefix):
                    layer = layers[label]
                    break
        top.shapes(layer).insert(box)
    if missing:
        raise SystemExit("no LEF size for: " + " ".join(sorted(missing)[:10]))
    for x, y in pins:
        top.shapes(layers["pin"]).insert(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
    top.shapes(layers["die"]).insert(db.DBox(*die))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layers[label], colour) for _, label, colour in UNITS]
    styles += [(layers["other"], OTHER_COLOUR), (layers["macro"], MACRO_COLOUR), (layers["pin"], PIN_COLOUR)]
    for layer, colour in styles:
        node = lay.LayerProperties()
        node.source_layer_index = layer
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    outline = lay.LayerProperties()
    outline.source_layer_index = layers["die"]
    outline.frame_color = 0x000000
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 700)


main()
