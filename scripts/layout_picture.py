#!/usr/bin/env python3
# =============================================================================
# layout_picture.py : small PNG of a placed or routed DEF
# =============================================================================

import argparse
import os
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
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--spares", action="store_true", help="mark the spare cell groups")
    arguments = parser.parse_args()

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
