#!/usr/bin/env python3
# =============================================================================
# region_density.py : cells and local density of each floorplan region
# =============================================================================
#
# The regions follow from the macro places in the DEF and the corridor width
# of the product's settings (Band compressor: block plan, sections 8.3 and
# 12), so the one script serves every product:
#
#   corridor        the video corridor along the west edge
#   upper channel   between the first and second history rows
#   lower channel   between the third and fourth history rows
#   east region     east of the history block's halo, above the band
#   band west       below the history block, west of the west column
#   band middle     below the west history column
#   band east       below the east history column, round the FIFO
#   other rows      every other row: beside the hash macros and in the gaps
#
# A region's density is the area of its standard cells (fill left out) over
# the area of its rows, which the flow cuts round the macros and their halos.
# The peak is the densest square bin of BIN um whose rows cover at least
# half of it.
#
#   python3 scripts/region_density.py DEF [--bin 40] [--ceiling 0.62]
#
# With --ceiling the script fails when a region's density is above it.

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
from outline_check import read_outline, row_box  # noqa: E402

REGIONS = ["corridor", "upper channel", "lower channel", "east region",
           "band west", "band middle", "band east", "other rows"]


def read_regions(design, sizes, settings, core):
    """Boxes of the regions, in order, from the macro places."""
    halo = float(settings["macro_halo"])
    macros = {name: floorplan.box_of(c, sizes) for name, c in design["components"].items()
              if c["master"] in sizes and c["place"] and name.startswith(("u_history_memory", "u_hash_index", "u_output_fifo"))
              and c["master"] in (settings["macro_history"], settings["macro_head"], settings["macro_link"], settings["macro_fifo"])}
    banks = sorted((box for name, c in design["components"].items() for box in [macros.get(name)]
                    if box and c["master"] == settings["macro_history"]), key=lambda b: (-b[1], b[0]))
    if len(banks) != 8:
        raise ValueError("%d history banks placed, 8 expected" % len(banks))
    rows = [banks[index:index + 2] for index in range(0, 8, 2)]
    bottoms = [min(b[1] for b in row) for row in rows]
    tops = [max(b[3] for b in row) for row in rows]
    west_column = min(b[0] for b in banks)
    east_column = max(b[0] for b in banks)
    history_east = max(b[2] for b in banks) + halo
    corridor_east = core[0] + float(settings["floorplan_corridor"])
    band_top = bottoms[3] - halo
    return [
        ("corridor", (core[0], core[1], corridor_east, core[3])),
        ("upper channel", (corridor_east, tops[1] + halo, history_east, bottoms[0] - halo)),
        ("lower channel", (corridor_east, tops[3] + halo, history_east, bottoms[2] - halo)),
        ("east region", (history_east, band_top, core[2], core[3])),
        ("band west", (corridor_east, core[1], west_column, band_top)),
        ("band middle", (west_column, core[1], east_column, band_top)),
        ("band east", (east_column, core[1], history_east, band_top)),
    ]


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def measure(def_path, settings_path, bin_size):
    settings = floorplan.read_settings(settings_path)
    masters = [settings[key] for key in ("macro_history", "macro_head", "macro_link", "macro_fifo")]
    lefs = [settings["kit_platform"] + "/lef/sg13g2_tech.lef", settings["kit_platform"] + "/lef/sg13g2_stdcell.lef"]
    lefs += [settings["kit_sram"] + "/lef/" + master + ".lef" for master in masters]
    sizes, sites = floorplan.read_lef_sizes(lefs)
    design = floorplan.read_def(def_path)
    _, rows, _ = read_outline(def_path)
    if not rows:
        raise ValueError("no rows in " + def_path)
    row_boxes = [row_box(row, sites) for row in rows]
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    regions = read_regions(design, sizes, settings, core)

    def region_of(point):
        for name, box in regions:
            if inside(point, box):
                return name
        return "other rows"

    # Row area by region and by bin, taken in pieces of one site row each
    row_area = collections.Counter()
    bin_rows = collections.Counter()
    for box in row_boxes:
        x = box[0]
        while x < box[2]:
            step = min(box[2], (int((x - core[0]) / bin_size) + 1) * bin_size + core[0]) - x
            piece = (x, box[1], x + step, box[3])
            centre = ((piece[0] + piece[2]) / 2, (piece[1] + piece[3]) / 2)
            area = step * (box[3] - box[1])
            row_area[region_of(centre)] += area
            bin_rows[(int((centre[0] - core[0]) / bin_size), int((centre[1] - core[1]) / bin_size))] += area
            x += step

    fill = set(settings.get("route_fill_cells", []))
    cell_area = collections.Counter()
    cell_count = collections.Counter()
    unit_area = collections.defaultdict(collections.Counter)
    bin_cells = collections.Counter()
    bin_region = {}
    for name, component in design["components"].items():
        master = component["master"]
        if component["place"] is None or master in masters or master in fill or master not in sizes:
            continue
        box = floorplan.box_of(component, sizes)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        region = region_of(centre)
        area = (box[2] - box[0]) * (box[3] - box[1])
        cell_area[region] += area
        cell_count[region] += 1
        unit = name.split(".")[0] if "." in name else "top level"
        unit_area[region][re.sub(r"\[\d+\]", "", unit)] += area
        key = (int((centre[0] - core[0]) / bin_size), int((centre[1] - core[1]) / bin_size))
        bin_cells[key] += area
        bin_region[key] = region

    peak = collections.Counter()
    for key, area in bin_cells.items():
        if bin_rows[key] >= 0.5 * bin_size * bin_size:
            peak[bin_region[key]] = max(peak[bin_region[key]], area / bin_rows[key])

    results = []
    boxes = dict(regions)
    for name in REGIONS:
        box = boxes.get(name)
        units = ", ".join("%s %.0f%%" % (unit, 100 * area / cell_area[name])
                          for unit, area in unit_area[name].most_common(3)) if cell_area[name] else ""
        results.append({"region": name, "box": box, "cells": cell_count[name], "cell_area": cell_area[name],
                        "row_area": row_area[name],
                        "density": cell_area[name] / row_area[name] if row_area[name] else 0.0,
                        "peak": peak[name], "units": units})
    return core, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--bin", type=float, default=40.0)
    parser.add_argument("--ceiling", type=float)
    arguments = parser.parse_args()
    core, results = measure(arguments.def_file, arguments.settings, arguments.bin)
    print("region density: %s, core %.2f x %.2f um, bins of %.0f um"
          % (arguments.def_file, core[2] - core[0], core[3] - core[1], arguments.bin))
    print("%-14s %-30s %7s %10s %10s %8s %6s  %s" % ("region", "box from core's south-west (um)", "cells",
                                                   "cells um2", "rows um2", "density", "peak", "largest units"))
    total_cells = total_rows = 0.0
    over = []
    for result in results:
        box = result["box"]
        place = ("%.0f,%.0f to %.0f,%.0f" % (box[0] - core[0], box[1] - core[1], box[2] - core[0], box[3] - core[1])
                 if box else "the rest")
        print("%-14s %-30s %7d %10.0f %10.0f %7.1f%% %5.0f%%  %s" % (
            result["region"], place, result["cells"], result["cell_area"], result["row_area"],
            100 * result["density"], 100 * result["peak"], result["units"]))
        total_cells += result["cell_area"]
        total_rows += result["row_area"]
        if arguments.ceiling is not None and result["density"] > arguments.ceiling:
            over.append(result["region"])
    print("%-14s %-30s %7d %10.0f %10.0f %7.1f%%" % ("all rows", "", sum(r["cells"] for r in results),
                                                      total_cells, total_rows, 100 * total_cells / total_rows))
    if arguments.ceiling is not None:
        print("REGION DENSITY %s: %d regions above the ceiling of %.0f%% %s"
              % ("FAIL" if over else "PASS", len(over), 100 * arguments.ceiling, " ".join(over)))
        return 1 if over else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
