#!/usr/bin/env python3
# =============================================================================
# power_table.py : power by part and load on the routed layout
# =============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import enable_activity  # noqa: E402
import power_ratios  # noqa: E402

CLOCK_ROOTS = ("clk", "vid_clk", "tck")
GATE_CELL = re.compile(r"sg13g2_slgcp")
MUX_CELL = re.compile(r"sg13g2_mux2")
REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl[lh])")

# Both clock muxes pass A0 in functional mode, so a tree never continues
# through A1 or the select pin.
MUX_CLOCK_PIN = "A0"
GATE_CLOCK_PIN = "CLK"

# The timer prints its group totals with three figures.
GROUP_TOLERANCE = 0.02

PARTS = ("core", "macro", "video", "clock", "leakage", "total")
PART_TITLES = {
    "core":    "Core cells",
    "macro":   "SRAMs",
    "video":   "Video pipe",
    "clock":   "Clock trees",
    "leakage": "Leakage",
    "total":   "Block",
}


# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

def clock_trees(instances, directions):
    """Follows each clock from its port through buffers, inverters, the clock
    muxes and the clock gates. Returns ({instance: clock} of the tree cells,
    {clock: sink count}). A clock net that reaches any other cell is an
    error, because its tree would then be counted short."""
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin, "input") == "output":
                continue
            for _, wire in power_ratios.pin_bits(pin, net):
                loads.setdefault(power_ratios.plain(wire), []).append((cell, name, pin, pins))

    owner = {}
    sinks = {}
    unknown = []
    for clock in CLOCK_ROOTS:
        sinks[clock] = 0
        pending = [clock]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for cell, name, pin, pins in loads.get(net, []):
                name = power_ratios.plain(name)
                if power_ratios.SINGLE_INPUT.match(cell):
                    passes = True
                elif MUX_CELL.match(cell):
                    passes = pin == MUX_CLOCK_PIN
                elif GATE_CELL.match(cell):
                    passes = pin == GATE_CLOCK_PIN
                elif REGISTER_CELL.match(cell) or cell.startswith("RM_"):
                    sinks[clock] += 1
                    continue
                else:
                    unknown.append(f"{clock}: {cell} {name}/{pin}")
                    continue
                if not passes or name in owner:
                    continue
                owner[name] = clock
                for output, wire in pins.items():
                    if directions.get(cell, {}).get(output) == "output":
                        pending.append(power_ratios.plain(wire))
    if unknown:
        sys.exit("clock nets reach cells that are neither tree cells nor registers:\n  "
                 + "\n  ".join(unknown[:20]))
    for clock in CLOCK_ROOTS:
        if sinks[clock] == 0:
            sys.exit(f"the clock {clock} reaches no register")
    return owner, sinks


# -----------------------------------------------------------------------------
# Liberty views
# -----------------------------------------------------------------------------

def library_condition(path):
    """Returns (name, nominal voltage, nominal temperature, cells with
    nonzero internal power, cells with leakage) of one Liberty file. Cells
    are read only in macro views, because the kit's cell library is large."""
    text = open(path).read()
    name = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    if not (name and voltage and temperature):
        sys.exit(f"{path}: no library name, nom_voltage or nom_temperature")
    powered = set()
    leaking = set()
    if name.group(1).startswith("RM_"):
        for cell, body in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)",
                                     text, re.M | re.S):
            for chunk in body.split("internal_power")[1:]:
                chunk = re.split(r"\b(?:timing|pin|bus)\s*\(", chunk)[0]
                for group in re.findall(r"values\s*\(\s*\"?([^)\"]*)", chunk):
                    if any(float(value) != 0.0 for value in group.split(",") if value.strip()):
                        powered.add(cell)
            leakage = re.search(r"cell_leakage_power\s*:\s*([-\d.e+]+)", body)
            if leakage and float(leakage.group(1)) > 0.0:
                leaking.add(cell)
    return name.group(1), float(voltage.group(1)), float(temperature.group(1)), powered, leaking


def macro_views(paths, macros):
    """Returns (corner, [reasons]) where the reasons say why the macro
    figures are estimates. A macro view counts only with internal power and
    leakage of its own at the corner of the standard cells."""
    conditions = [library_condition(path) for path in paths]
    cells = [condition for condition in conditions if not condition[0].startswith("RM_")]
    if not cells:
        sys.exit("no standard-cell library among the Liberty files")
    corner = cells[0][1:3]
    reasons = []
    for macro in sorted(macros):
        views = [condition for condition in conditions if macro in condition[3] | condition[4]
                 or condition[0].startswith(macro)]
        if not views:
            reasons.append(f"{macro} has no Liberty view")
            continue
        name, voltage, temperature, powered, leaking = views[0]
        if (voltage, temperature) != corner:
            reasons.append(f"{name} is characterized at {voltage} V and {temperature:g} C, "
                           f"not at {corner[0]} V and {corner[1]:g} C")
        if macro not in powered:
            reasons.append(f"{name} carries no internal power")
        if macro not in leaking:
            reasons.append(f"{name} carries no leakage")
    return corner, reasons


# -----------------------------------------------------------------------------
# Timer reports
# -----------------------------------------------------------------------------

GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                        r"([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)")


def read_group_totals(log_path, labels):
    """Returns {label: {group: total W}} from the timer's power report of
    each run in the log."""
    totals = {}
    label = None
    for line in open(log_path):
        if line.startswith("run "):
            label = line.split()[1]
            totals[label] = {}
            continue
        match = GROUP_LINE.match(line)
        if match and label is not None:
            totals[label][match.group(1)] = float(match.group(5))
    for label in labels:
        groups = totals.get(label, {})
        missing = [group for group in ("Clock", "Macro", "Total") if group not in groups]
        if missing:
            sys.exit(f"{log_path}: the power report of {label} has no line for {', '.join(missing)}")
    return totals


def read_instance_power(path, expected):
    """Returns {instance: (internal, switching, leakage, total)} and fails on
    a line that does not parse or on an instance of the netlist that the
    file lacks."""
    if not os.path.exists(path):
        sys.exit(f"{path}: no instance power")
    power = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rsplit(None, 4)
        try:
            figures = tuple(float(value) for value in fields[1:])
        except ValueError:
            figures = ()
        if len(figures) != 4:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
        power[fields[0].replace("\\", "")] = figures
    absent = [name for name in expected if name not in power]
    if absent:
        sys.exit(f"{path}: {len(absent)} instances of the netlist have no power, "
                 f"for example {absent[0]}")
    return power


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def sum_parts(power, group, owner):
    parts = dict.fromkeys(PARTS, 0.0)
    trees = dict.fromkeys(CLOCK_ROOTS, 0.0)
    for name, (_, _, leakage, total) in power.items():
        kind = group.get(name, "physical")
        if kind in ("core", "macro", "video"):
            parts[kind] += total
        if name in owner:
            parts["clock"] += total
            trees[owner[name]] += total
        parts["leakage"] += leakage
        parts["total"] += total
    return parts, trees


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value, estimate=False):
    return f"{value * 1e3:.3f}" + (" (est.)" if estimate else "")


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def check_runs(runs):
    for label, saif in runs:
        if not os.path.isfile(saif):
            sys.exit(f"no activity file for {label}: {saif}")


def command_measure(arguments):
    check_runs(arguments.run)
    folder = arguments.out
    os.makedirs(folder, exist_ok=True)
    instances = enable_activity.read_instances(arguments.netlist)
    ports = power_ratios.read_ports(arguments.netlist)

    # The flow sources the constraints again behind the built tree, which
    # propagates the clocks, and the power run does the same.
    if arguments.clock_tree_built:
        sdc = os.path.join(folder, "built_tree.sdc")
        with open(sdc, "w") as channel:
            channel.write("set ::clock_tree_built 1\n")
            channel.write(f"source {os.path.abspath(arguments.sdc)}\n")
            channel.write("set_propagated_clock [all_clocks]\n")
        arguments.sdc = sdc

    runs = []
    for label, saif in arguments.run:
        duration, nets = power_ratios.read_saif(saif)
        pin_saif = os.path.join(folder, f"{label}.pins.saif")
        annotated, missing = power_ratios.write_pin_saif(pin_saif, duration, nets, instances, ports)
        print(f"NOTE {label}: {annotated} pins annotated over {duration / 1000:.1f} ns, "
              f"{missing} without activity")
        runs.append((label, pin_saif))

    log_path = power_ratios.run_openroad(arguments, runs, folder)
    for line in open(log_path):
        if line.startswith(("Annotated", "saif", "unannotated")):
            print(f"NOTE {line.strip()}")


def command_table(arguments):
    labels = [label for label, _ in arguments.run]
    check_runs(arguments.run)
    instances = enable_activity.read_instances(arguments.netlist)
    directions = power_ratios.read_pin_directions(arguments.lef)
    ports = power_ratios.read_ports(arguments.netlist)
    group = power_ratios.classify(instances, directions, ports)
    owner, sinks = clock_trees(instances, directions)
    macros = {cell for cell, _, _ in instances if cell.startswith("RM_")}
    corner, reasons = macro_views(arguments.lib, macros)
    estimate = bool(reasons)

    log_path = os.path.join(arguments.out, "openroad.log")
    if not os.path.exists(log_path):
        sys.exit(f"{log_path}: no power run")
    groups = read_group_totals(log_path, labels)

    parts = {}
    trees = {}
    for label in labels:
        power = read_instance_power(os.path.join(arguments.out, f"{label}.power"), group)
        parts[label], trees[label] = sum_parts(power, group, owner)
        timer_total = groups[label]["Total"]
        if abs(parts[label]["total"] - timer_total) > GROUP_TOLERANCE * timer_total:
            sys.exit(f"{label}: the instances add up to {parts[label]['total'] * 1e3:.3f} mW "
                     f"against {timer_total * 1e3:.3f} mW in the timer's report")

    full = parts[arguments.full_load]["core"]
    if full <= 0:
        sys.exit(f"no core power in the full-load run {arguments.full_load}")

    # Parts
    marked = {"macro", "leakage", "total"}
    header = ["Load"] + [PART_TITLES[part] + " (mW)" for part in PARTS]
    rows = [[label] + [milliwatts(parts[label][part], estimate and part in marked) for part in PARTS]
            for label in labels]
    power_rst = rst_table(header, rows)

    # Trees
    tree_rows = [[label] + [milliwatts(trees[label][clock]) for clock in CLOCK_ROOTS]
                 + [milliwatts(groups[label]["Clock"])] for label in labels]
    tree_rst = rst_table(["Load"] + [f"{clock} (mW)" for clock in CLOCK_ROOTS] + ["All trees, timer (mW)"],
                         tree_rows)

    # Ratios
    failed = []
    ratio_rows = []
    figures = {"corner_voltage": corner[0], "corner_temperature": corner[1],
               "macro_estimate": reasons, "clock_tree_cells": len(owner), "clock_pins": sinks}
    for label, limit in arguments.limit:
        ratio = parts[label]["core"] / full
        verdict = "meets" if ratio <= float(limit) else "misses"
        if ratio > float(limit):
            failed.append(label)
        ratio_rows.append([f"{label} / {arguments.full_load}", f"{ratio:.1%}",
                           f"<= {float(limit):.0%}", verdict])
        figures[f"{label}_power_ratio"] = round(ratio, 4)
    ratio_rst = rst_table(["Ratio", "Core cells", "Limit", "Verdict"], ratio_rows)
    for label in labels:
        figures[label] = {part: round(parts[label][part] * 1e3, 4) for part in PARTS}
        figures[label]["trees"] = {clock: round(trees[label][clock] * 1e3, 4) for clock in CLOCK_ROOTS}

    text = [f"Corner: {corner[0]} V, {corner[1]:g} C"]
    if arguments.period_ns:
        text.append(f"Core clock: {arguments.period_ns:g} ns")
        figures["core_period_ns"] = arguments.period_ns
    text += [f"Clock trees: {len(owner)} cells", ""]
    text += [power_rst, "", tree_rst, "", ratio_rst, ""]
    for reason in reasons:
        text.append(f"NOTE estimate: {reason}")
    if not reasons:
        text.append(f"NOTE every SRAM view carries its own internal power and leakage at "
                    f"{corner[0]} V and {corner[1]:g} C, so no figure is an estimate")
    report = "\n".join(text)
    print(report)
    open(os.path.join(arguments.out, "table.rst"), "w").write(report + "\n")
    json.dump(figures, open(os.path.join(arguments.out, "figures.json"), "w"), indent=1)

    for label in labels:
        print(f"FIGURE {label}_core_power_mw {parts[label]['core'] * 1e3:.3f}")
    if failed:
        print("POWER TABLE MISSES " + " ".join(failed))
        sys.exit(1)
    print("POWER TABLE MEETS")


def main():
    parser = argparse.ArgumentParser(description="Power by part and load")
    commands = parser.add_subparsers(dest="command", required=True)

    measure = commands.add_parser("measure", help="instance power of each run")
    measure.add_argument("--netlist", required=True)
    measure.add_argument("--layout", required=True, help="DEF of the same netlist")
    measure.add_argument("--spef")
    measure.add_argument("--sdc", required=True)
    measure.add_argument("--clock-tree-built", action="store_true")
    measure.add_argument("--rc", required=True)
    measure.add_argument("--lef", action="append", required=True)
    measure.add_argument("--lib", action="append", required=True)
    measure.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "SAIF"))
    measure.add_argument("--openroad", default="openroad")
    measure.add_argument("--threads", type=int, default=4)
    measure.add_argument("--out", required=True)

    table = commands.add_parser("table", help="parts, trees and ratios from the instance power")
    table.add_argument("--netlist", required=True)
    table.add_argument("--lef", action="append", required=True)
    table.add_argument("--lib", action="append", required=True)
    table.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "SAIF"))
    table.add_argument("--full-load", default="workload")
    table.add_argument("--limit", nargs=2, action="append", default=[], metavar=("LABEL", "RATIO"))
    table.add_argument("--period-ns", type=float, help="core clock period of the runs")
    table.add_argument("--out", required=True)

    arguments = parser.parse_args()
    {"measure": command_measure, "table": command_table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
