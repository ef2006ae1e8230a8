#!/usr/bin/env python3
# =============================================================================
# outline_check.py : final outline, aspect ratio and utilization
# =============================================================================

import argparse
import os
import re
import sys

from check_floorplan import read_lef_sizes, read_settings

ASPECT = 1.5
ASPECT_TOLERANCE = 0.0005
TURNED = ("W", "E", "FW", "FE")


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

# Only the header, the rows and the components are read, so the routed
# nets after them are never parsed.
def read_outline(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            lines.append(line)
            if line.startswith("END COMPONENTS"):
                break
    text = "".join(lines)

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orientation, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, orientation, int(count_x), int(count_y),
                     float(step_x) / units, float(step_y) / units))

    components = re.findall(r"^\s*- (\S+) (\S+)", text.split("\nCOMPONENTS", 1)[-1], re.M)
    return die, rows, components


def row_box(row, sites):
    site, x, y, orientation, count_x, count_y, step_x, step_y = row
    width, height = sites[site]
    if orientation in TURNED:
        width, height = height, width
    return (x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def check(def_path, settings_path):
    settings = read_settings(settings_path)
    macro_masters = [settings[key] for key in ("macro_history", "macro_head", "macro_link", "macro_fifo")]
    lefs = [settings["kit_platform"] + "/lef/sg13g2_tech.lef", settings["kit_platform"] + "/lef/sg13g2_stdcell.lef"]
    lefs += [settings["kit_sram"] + "/lef/" + master + ".lef" for master in macro_masters]
    sizes, sites = read_lef_sizes(lefs)
    die, rows, components = read_outline(def_path)

    # The rows span the core.
    if not rows:
        print("outline check: no rows in %s" % def_path)
        return 1
    boxes = [row_box(row, sites) for row in rows]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # The die is the block's outline. The core inside it is reported only.
    long_side, short_side = max(die_width, die_height), min(die_width, die_height)
    ratio = long_side / short_side
    ratio_ok = abs(ratio - ASPECT) <= ASPECT_TOLERANCE
    east_west = die_width > die_height

    # Utilization
    fill = set(settings.get("route_fill_cells", []))
    cell_area = macro_area = 0.0
    cell_count = macro_count = fill_count = 0
    unknown = set()
    for name, master in components:
        if master in fill:
            fill_count += 1
        elif master not in sizes:
            unknown.add(master)
        elif master in macro_masters:
            macro_count += 1
            macro_area += sizes[master][0] * sizes[master][1]
        else:
            cell_count += 1
            cell_area += sizes[master][0] * sizes[master][1]
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["floorplan_utilization"])

    # Report
    def line(label, text, ok=None):
        verdict = "" if ok is None else ("pass" if ok else "FAIL")
        print(("  %-12s %-60s %s" % (label, text, verdict)).rstrip())

    print("outline check: %s" % def_path)
    line("die", "%.2f x %.2f um, ratio %.4f" % (die_width, die_height, die_width / die_height))
    line("core", "%.2f x %.2f um, ratio %.4f" % (core_width, core_height, core_width / core_height))
    line("margins", "west %.2f, east %.2f, south %.2f, north %.2f um"
         % (core[0] - die[0], die[2] - core[2], core[1] - die[1], die[3] - core[3]))
    line("aspect", "die %.5f against 3:2 (limit %.4f to %.4f)"
         % (ratio, ASPECT - ASPECT_TOLERANCE, ASPECT + ASPECT_TOLERANCE), ratio_ok)
    line("long side", "east-west" if east_west else "north-south", east_west)
    line("cells", "%d standard cells, %.0f um2" % (cell_count, cell_area))
    line("macros", "%d macros, %.0f um2" % (macro_count, macro_area))
    line("fill", "%d fill cells, left out" % fill_count)
    # A product that names a window for its final utilization is held to it.
    window = settings.get("floorplan_final_window")
    if window:
        low, high = (float(value) for value in window)
        utilization_ok = low <= utilization <= high
        line("utilization", "%.2f%% of the core, window %.0f%% to %.0f%%"
             % (100 * utilization, 100 * low, 100 * high), utilization_ok)
    else:
        utilization_ok = True
        line("utilization", "%.1f%% of the core against %.0f%%, reported only" % (100 * utilization, 100 * target))
    if unknown:
        line("unknown", " ".join(sorted(unknown)), False)

    passed = ratio_ok and east_west and utilization_ok and not unknown
    print("OUTLINE CHECK %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--settings", default=os.path.join(root, "flow/settings.tcl"))
    arguments = parser.parse_args()
    return check(arguments.def_path, arguments.settings)


if __name__ == "__main__":
    sys.exit(main())
