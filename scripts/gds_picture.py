#!/usr/bin/env python3
# =============================================================================
# gds_picture.py : small PNG of the routed layout from its GDS
# =============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Kit layer, colour, from the bottom of the stack
LAYERS = [
    ("Metal2",    (10, 0),  0x6f9fd8, 0),
    ("Metal3",    (30, 0),  0x5fb87a, 2),
    ("Metal4",    (50, 0),  0xd0a040, 2),
    ("Metal5",    (67, 0),  0xa04a90, 0),
    ("TopMetal1", (126, 0), 0x703828, 0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds_file)
    top = layout.top_cell()
    if top is None:
        print("gds picture: no single top cell in %s" % arguments.gds_file)
        return 1
    box = top.dbbox()

    view = lay.LayoutView()
    view.load_layout(arguments.gds_file, True)
    view.clear_layers()
    for name, (layer, datatype), colour, dither in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d" % (layer, datatype)
        node.name = name
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = dither
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(box)
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.png_file, arguments.width, height)
    print("gds picture: %s, top %s, %.2f x %.2f um" % (arguments.png_file, top.name, box.width(), box.height()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
