#!/usr/bin/env python3
# =============================================================================
# gap_wires.py : routed wires through the column gaps of the history block
# =============================================================================
#
# Counts the signal wires of a routed DEF that run north-south through each
# column gap (hash column to west history column, west to east column) at
# the middle height of each row of banks, by layer, and the tracks that the
# gap offers there (Band compressor: block plan, section 12.2). The gaps and
# rows follow from the macro places, so the script serves every product.
#
#   python3 scripts/gap_wires.py FINAL.def [--pitch 0.48]

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

VERTICAL = ("Metal2", "Metal4")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pitch", type=float, default=0.48)
    arguments = parser.parse_args()

    settings = floorplan.read_settings(arguments.settings)
    masters = {settings[key]: key for key in ("macro_history", "macro_head", "macro_link")}
    lefs = [settings["kit_sram"] + "/lef/" + master + ".lef" for master in masters]
    sizes, _ = floorplan.read_lef_sizes(lefs)
    with open(arguments.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    boxes = {"macro_history": [], "hash": []}
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (RM_\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master not in masters:
            continue
        box = floorplan.box_of({"master": master, "place": (float(x) / units, float(y) / units, orientation)}, sizes)
        boxes["macro_history" if masters[master] == "macro_history" else "hash"].append(box)
    banks = boxes["macro_history"]
    if len(banks) != 8 or not boxes["hash"]:
        print("gap wires: %d history banks and %d hash macros placed in %s" % (len(banks), len(boxes["hash"]), arguments.def_file))
        return 1
    west = min(b[0] for b in banks)
    east = max(b[0] for b in banks)
    gaps = [("hash to west", max(b[2] for b in boxes["hash"]), west),
            ("west to east", max(b[2] for b in banks if b[0] == west), east)]
    heights = sorted({round((b[1] + b[3]) / 2, 2) for b in banks}, reverse=True)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        print("gap wires: no NETS in " + arguments.def_file)
        return 1
    segment = re.compile(r"(?:ROUTED|NEW) (Metal\d)(?: \d+)?(?: \+ SHAPE \w+)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)")
    counts = collections.Counter()
    for layer, x0, y0, x1, y1 in segment.findall(section.group(1)):
        if layer not in VERTICAL or x1 != "*" and x1 != x0:
            continue
        x = float(x0) / units
        low, high = sorted((float(y0) / units, float(y1) / units if y1 != "*" else float(y0) / units))
        for gap, left, right in gaps:
            if left <= x <= right:
                for row, height in enumerate(heights):
                    if low < height < high:
                        counts[(gap, row, layer)] += 1

    print("gap wires: %s, signal wires on %s through each gap at each bank row's middle"
          % (arguments.def_file, " and ".join(VERTICAL)))
    print("%-13s %7s %6s %4s %8s %8s %6s %7s" % ("gap", "width", "tracks", "row", VERTICAL[0], VERTICAL[1], "wires", "used"))
    for gap, left, right in gaps:
        tracks = len(VERTICAL) * int((right - left) / arguments.pitch)
        for row, height in enumerate(heights):
            wires = sum(counts[(gap, row, layer)] for layer in VERTICAL)
            print("%-13s %7.2f %6d %4d %8d %8d %6d %6.0f%%" % (
                gap, right - left, tracks, row + 1, counts[(gap, row, VERTICAL[0])],
                counts[(gap, row, VERTICAL[1])], wires, 100.0 * wires / tracks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
