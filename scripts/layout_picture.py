#!/usr/bin/env python3
# =============================================================================
# layout_picture.py : small PNG of a placed or routed DEF
# =============================================================================

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

# Layer, frame and fill colour, dither pattern, from the top of the stack
STYLES = [
    ("DIE",      0x000000, 0x000000, 1),
    ("CORRIDOR", 0x2f7fbf, 0x2f7fbf, 1),
    ("CELLS",    0x98a4b4, 0x98a4b4, 0),
    ("VIDEO",    0x2f7fbf, 0x2f7fbf, 0),
    ("MACROS",   0x303848, 0x5a6478, 0),
    ("PINS",     0xd09020, 0xd09020, 0),
    ("SPARES",   0xd02020, 0xd02020, 0),
    ("WIRES",    0x10a040, 0x10a040, 0),
    ("USED",     0x10a040, 0x10a040, 0),
]


def read_plan(path):
    """Used spares and changed nets of a metal-only change's plan report."""
    spares, nets, renamed = set(), set(), {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "spare":
                spares.add(fields[1])
            elif len(fields) == 2 and fields[0] == "net":
                nets.add(fields[1])
            elif len(fields) == 3 and fields[0] == "rename":
                renamed[fields[1]] = fields[2].replace("\\", "")
    return {renamed.get(name, name) for name in spares}, nets


def read_wires(def_path, names):
    """Segments (x0, y0, x1, y1) in um of the routed wires of some nets."""
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = []
    for block in section.split("\n    - ")[1:] if "\n    - " in section else re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        if name not in {entry.replace("\\", "") for entry in names}:
            continue
        for route in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                previous = points[-1] if points else (0.0, 0.0)
                points.append((previous[0] if x == "*" else float(x) / units,
                               previous[1] if y == "*" else float(y) / units))
            segments += [(a[0], a[1], b[0], b[1]) for a, b in zip(points, points[1:])]
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--spares", action="store_true", help="mark the spare cell groups")
    parser.add_argument("--eco", help="plan report of a metal-only change: its used spares and new wires")
    arguments = parser.parse_args()
    used, changed_nets = read_plan(arguments.eco) if arguments.eco else (set(), set())

    settings = floorplan.read_settings(arguments.settings)
    masters = [settings[key] for key in ("macro_history", "macro_head", "macro_link", "macro_fifo")]
    lefs = [settings["kit_platform"] + "/lef/sg13g2_stdcell.lef"]
    lefs += [settings["kit_sram"] + "/lef/" + master + ".lef" for master in masters]
    sizes, _ = floorplan.read_lef_sizes(lefs)
    design = floorplan.read_def(arguments.def_file)

    # One layer for each kind of object, in nanometres
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(db.LayerInfo(index + 1, 0, name)) for index, (name, *_) in enumerate(STYLES)}

    def box(x0, y0, x1, y1):
        return db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000))

    die = design["die"]
    top.shapes(layers["DIE"]).insert(box(*die))
    corridor = float(settings["floorplan_corridor"])
    margin = float(settings["floorplan_core_margin"])
    top.shapes(layers["CORRIDOR"]).insert(box(die[0] + margin, die[1] + margin, die[0] + margin + corridor, die[3] - margin))

    pattern = settings["floorplan_video_pattern"]
    for name, component in design["components"].items():
        if component["place"] is None:
            continue
        kind = "MACROS" if component["master"] in masters else "VIDEO" if pattern in name else "CELLS"
        top.shapes(layers[kind]).insert(box(*floorplan.box_of(component, sizes)))

        # Spare cells are drawn larger than they are, as pins are.
        if arguments.spares and floorplan.SPARE.match(name):
            top.shapes(layers["SPARES"]).insert(box(*floorplan.box_of(component, sizes)).enlarged(10000, 10000))
        if name.replace("\\", "") in used:
            top.shapes(layers["USED"]).insert(box(*floorplan.box_of(component, sizes)).enlarged(12000, 12000))

    # Wires of the changed nets, widened to show at this scale
    if changed_nets:
        for x0, y0, x1, y1 in read_wires(arguments.def_file, changed_nets):
            top.shapes(layers["WIRES"]).insert(box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(2500, 2500))

    # Pins are drawn larger than they are, or they vanish at this scale.
    for pin in design["pins"].values():
        for _, x0, y0, x1, y1 in pin["shapes"]:
            top.shapes(layers["PINS"]).insert(box(x0, y0, x1, y1).enlarged(3000, 3000))

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "picture.oas")
        layout.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.clear_layers()
        for name, frame, fill, dither in STYLES:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0" % layout.get_info(layers[name]).layer
            node.frame_color = frame
            node.fill_color = fill
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        view.zoom_fit()
        height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
        view.save_image(arguments.png_file, arguments.width, height)
    print("wrote " + arguments.png_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
