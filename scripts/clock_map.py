#!/usr/bin/env python3
# =============================================================================
# clock_map.py : sink map, tree figures and tree picture from a clock map
# =============================================================================
#
# Reads the TSV that flow/clock_map.tcl writes for a stage and prints:
#   - per clock: tree cells by kind, sinks by kind, the cells from the port
#     to the sinks (fewest, most), the fanout of the cells that drive sinks,
#     and the most cells by which the ways to two sinks differ (counted over
#     every pair, so a bound on that of pairs joined by a path);
#   - the sink map of clk: for each clock gate and for the gates' parents,
#     the unit, the gate's place, its sinks and their spread and centre.
# With --picture it draws the tree over the die and macros of a DEF: each
# tree cell as a square coloured by its level, joined to its driver. With
# --power LOAD=FILE (the instance power files of the power table) it splits
# the power of clk's tree cells by branch.

import argparse
import collections
import os
import statistics
import sys
import tempfile

KINDS_TREE = ("mux", "gate", "buffer", "inverter")
KINDS_SINK = ("flop", "latch", "sram")
CLOCKS = ("clk", "vid_clk", "tck")

# Level colours, from the port (dark) to the leaves (light)
LEVEL_COLOURS = [0x08306b, 0x08519c, 0x2171b5, 0x4292c6, 0x6baed6, 0x31a354, 0x74c476,
                 0xa1d99b, 0xfdae6b, 0xfd8d3c, 0xe6550d, 0xa63603, 0x7a0177, 0xc51b8a,
                 0xf768a1, 0x636363]


def read_map(path):
    rows = []
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        for line in channel:
            values = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(values) != len(header):
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            values["level"] = int(values["level"])
            values["x_um"] = float(values["x_um"])
            values["y_um"] = float(values["y_um"])
            values["fanout"] = int(values["fanout"])
            rows.append(values)
    if not rows:
        sys.exit(f"{path}: no cells")
    return rows


def unit_of(instance):
    return instance.split(".")[0].replace("\\", "")


def differ_bound(rows, clock):
    """Most cells by which the ways to two sinks of the clock differ: for
    each tree cell, the two deepest sinks below two different loads."""
    children = collections.defaultdict(list)
    level = {}
    for row in rows:
        if row["clock"] != clock:
            continue
        children[row["driver"]].append(row)
        if row["kind"] in KINDS_TREE:
            level[row["instance"]] = row["level"]

    deepest = {}

    def depth_below(name):
        if name in deepest:
            return deepest[name]
        best = -1
        for child in children.get(name, []):
            if child["kind"] in KINDS_SINK:
                best = max(best, child["level"])
            elif child["kind"] in KINDS_TREE:
                best = max(best, depth_below(child["instance"]))
        deepest[name] = best
        return best

    sys.setrecursionlimit(100000)
    worst = 0
    for name in [clock] + list(level):
        here = level.get(name, 0)
        depths = []
        for child in children.get(name, []):
            if child["kind"] in KINDS_SINK:
                depths.append(child["level"] - here)
            elif child["kind"] in KINDS_TREE:
                below = depth_below(child["instance"])
                if below >= 0:
                    depths.append(below - here)
        depths.sort(reverse=True)
        if len(depths) >= 2:
            worst = max(worst, depths[0] + depths[1])
    return worst


def tree_figures(rows):
    lines = []
    lines.append(f"{'clock':8} {'tree cells':>10} {'buffers':>8} {'inverters':>9} {'gates':>6} {'muxes':>6} "
                 f"{'flops':>6} {'latches':>7} {'sram pins':>9} {'cells to sinks':>15} {'differ':>7}")
    for clock in CLOCKS:
        mine = [row for row in rows if row["clock"] == clock]
        kinds = collections.Counter(row["kind"] for row in mine)
        sinks = [row for row in mine if row["kind"] in KINDS_SINK]
        if not sinks:
            sys.exit(f"clock {clock} reaches no sink")
        tree = sum(kinds[kind] for kind in KINDS_TREE)
        levels = [row["level"] for row in sinks]
        lines.append(f"{clock:8} {tree:>10} {kinds['buffer']:>8} {kinds['inverter']:>9} {kinds['gate']:>6} "
                     f"{kinds['mux']:>6} {kinds['flop']:>6} {kinds['latch']:>7} {kinds['sram']:>9} "
                     f"{min(levels):>7} to {max(levels):>3} {differ_bound(rows, clock):>7}")
    lines.append("")
    lines.append("Loads of the cells that drive sinks (leaf fanout), clk:")
    leaves = collections.Counter()
    for row in rows:
        if row["clock"] == "clk" and row["kind"] in KINDS_SINK:
            leaves[row["driver"]] += 1
    histogram = collections.Counter(leaves.values())
    lines.append("  " + ", ".join(f"{fanout}:{count}" for fanout, count in sorted(histogram.items())))
    if leaves:
        lines.append(f"  {len(leaves)} drivers, {statistics.mean(leaves.values()):.2f} sinks each")
    lines.append("")
    lines.append("Sinks of clk by level: " + ", ".join(
        f"{level}:{count}" for level, count in sorted(collections.Counter(
            row["level"] for row in rows if row["clock"] == "clk" and row["kind"] in KINDS_SINK).items())))
    return lines


def sink_map(rows):
    """Sinks of each clock gate and of the cells that the gates hang on,
    followed through buffers to the gate or mux above them."""
    by_name = {row["instance"]: row for row in rows if row["kind"] in KINDS_TREE}

    def owner(row):
        driver = row["driver"]
        while driver in by_name and by_name[driver]["kind"] in ("buffer", "inverter"):
            driver = by_name[driver]["driver"]
        return driver

    groups = collections.defaultdict(list)
    for row in rows:
        if row["clock"] == "clk" and row["kind"] in KINDS_SINK + ("gate",):
            groups[owner(row)].append(row)

    lines = []
    lines.append(f"{'gate or mux':44} {'unit':22} {'gate x,y (um)':>16} {'flops':>6} {'sram':>5} {'gates':>5} "
                 f"{'span x,y (um)':>16} {'centre x,y (um)':>16} {'gate off':>9}")
    order = sorted(groups, key=lambda name: -len(groups[name]))
    for name in order:
        members = groups[name]
        sinks = [row for row in members if row["kind"] in KINDS_SINK]
        xs = [row["x_um"] for row in sinks] or [0.0]
        ys = [row["y_um"] for row in sinks] or [0.0]
        cx, cy = statistics.mean(xs), statistics.mean(ys)
        place = by_name.get(name)
        gx, gy = (place["x_um"], place["y_um"]) if place else (float("nan"), float("nan"))
        flops = sum(row["kind"] in ("flop", "latch") for row in members)
        srams = sum(row["kind"] == "sram" for row in members)
        gates = sum(row["kind"] == "gate" for row in members)
        lines.append(f"{name[:44]:44} {unit_of(name)[:22]:22} {gx:7.0f},{gy:7.0f}  {flops:>6} {srams:>5} {gates:>5} "
                     f"{max(xs) - min(xs):7.0f},{max(ys) - min(ys):7.0f}  {cx:7.0f},{cy:7.0f}  "
                     f"{abs(gx - cx) + abs(gy - cy):8.0f}")
    lines.append("")
    units = collections.defaultdict(lambda: [0, 0, 0])
    for row in rows:
        if row["clock"] == "clk":
            if row["kind"] in ("flop", "latch"):
                units[unit_of(row["instance"])][0] += 1
            elif row["kind"] == "gate":
                units[unit_of(row["instance"])][1] += 1
            elif row["kind"] == "sram":
                units[unit_of(row["instance"])][2] += 1
    lines.append(f"{'unit':28} {'flops':>6} {'gates':>6} {'sram pins':>9}")
    for unit, (flops, gates, srams) in sorted(units.items(), key=lambda item: -item[1][0]):
        lines.append(f"{unit:28} {flops:>6} {gates:>6} {srams:>9}")
    return lines


def power_split(rows, label, path):
    """clk tree-cell power of one load by branch, in mW."""
    power = {}
    with open(path) as channel:
        for line in channel:
            parts = line.split()
            if len(parts) != 5:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            power[parts[0].replace("\\", "")] = float(parts[4])
    cells = {row["instance"].replace("\\", ""): row for row in rows
             if row["clock"] == "clk" and row["kind"] in KINDS_TREE}

    def gate_above(name):
        while name in cells and cells[name]["kind"] in ("buffer", "inverter"):
            name = cells[name]["driver"].replace("\\", "")
        return name

    parts = collections.Counter()
    missing = []
    for name, row in cells.items():
        if name not in power:
            missing.append(name)
            continue
        if row["kind"] == "mux":
            branch = "mux"
        elif row["kind"] == "gate":
            branch = "root gate" if "root_gate" in name else "unit gates"
        else:
            owner = gate_above(row["driver"].replace("\\", ""))
            branch = ("trunk and ungated branch" if cells.get(owner, {}).get("kind") == "mux"
                      else "root gate's tree" if "root_gate" in owner else "unit gates' subtrees")
        parts[branch] += power[name] * 1e3
    if missing:
        sys.exit(f"{path}: no power for {len(missing)} tree cells, first {missing[0]}")
    total = sum(parts.values())
    return [f"clk tree power, {label} (mW): "
            + ", ".join(f"{key} {value:.3f}" for key, value in parts.items()) + f"; all {total:.3f}"]


def picture(rows, def_file, png_file, clock, width):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import check_floorplan as floorplan
    import klayout.db as db
    import klayout.lay as lay

    settings = floorplan.read_settings("flow/settings.tcl")
    masters = [settings[key] for key in ("macro_history", "macro_head", "macro_link", "macro_fifo")]
    lefs = [settings["kit_sram"] + "/lef/" + master + ".lef" for master in masters]
    sizes, _ = floorplan.read_lef_sizes(lefs)
    design = floorplan.read_def(def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tree")
    die_layer = layout.layer(db.LayerInfo(1, 0))
    macro_layer = layout.layer(db.LayerInfo(2, 0))
    wire_layer = layout.layer(db.LayerInfo(3, 0))
    sink_layer = layout.layer(db.LayerInfo(4, 0))
    level_layers = [layout.layer(db.LayerInfo(10 + index, 0)) for index in range(len(LEVEL_COLOURS))]

    def box(x0, y0, x1, y1):
        return db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000))

    top.shapes(die_layer).insert(box(*design["die"]))
    for component in design["components"].values():
        if component["place"] is not None and component["master"] in masters:
            top.shapes(macro_layer).insert(box(*floorplan.box_of(component, sizes)))

    places = {row["instance"]: row for row in rows if row["clock"] == clock and row["kind"] in KINDS_TREE}
    for row in rows:
        if row["clock"] != clock:
            continue
        driver = places.get(row["driver"])
        if driver is not None:
            points = [db.Point(int(driver["x_um"] * 1000), int(driver["y_um"] * 1000)),
                      db.Point(int(row["x_um"] * 1000), int(row["y_um"] * 1000))]
            if row["kind"] in KINDS_TREE:
                top.shapes(wire_layer).insert(db.Path(points, 1500))
        if row["kind"] in KINDS_TREE:
            size = 9.0 if row["kind"] in ("gate", "mux") else 6.0
            layer = level_layers[min(row["level"] - 1, len(LEVEL_COLOURS) - 1)]
            top.shapes(layer).insert(box(row["x_um"] - size, row["y_um"] - size, row["x_um"] + size, row["y_um"] + size))
        elif row["kind"] in KINDS_SINK:
            top.shapes(sink_layer).insert(box(row["x_um"] - 1.5, row["y_um"] - 1.5, row["x_um"] + 1.5, row["y_um"] + 1.5))

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "tree.oas")
        layout.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.clear_layers()
        styles = [(die_layer, 0x000000, 1), (macro_layer, 0xc8ccd4, 0), (sink_layer, 0xb0b0b0, 0),
                  (wire_layer, 0x909090, 0)]
        styles += [(layer, colour, 0) for layer, colour in zip(level_layers, LEVEL_COLOURS)]
        for layer, colour, dither in styles:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0" % layout.get_info(layer).layer
            node.frame_color = colour
            node.fill_color = colour
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        view.zoom_fit()
        die = design["die"]
        height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
        view.save_image(png_file, width, height)
    print("wrote " + png_file)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map_file")
    parser.add_argument("--report")
    parser.add_argument("--picture", nargs=2, metavar=("DEF", "PNG"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--power", action="append", default=[], metavar="LOAD=FILE")
    arguments = parser.parse_args()

    rows = read_map(arguments.map_file)
    lines = tree_figures(rows) + [""] + sink_map(rows)
    for item in arguments.power:
        label, path = item.split("=", 1)
        lines += [""] + power_split(rows, label, path)
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as channel:
            channel.write(text)
    print(text, end="")
    if arguments.picture:
        picture(rows, *arguments.picture, arguments.clock, arguments.width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
