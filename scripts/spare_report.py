#!/usr/bin/env python3
# =============================================================================
# spare_report.py : spare cell groups of a placed or final DEF
# =============================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE_KINDS = ("tielo", "tiehi")
FLOP = re.compile(r"sg13g2_s?dfr")

# Input followed from a clock driver back to its source
CLOCK_INPUTS = [(re.compile(r"sg13g2_(buf|inv|dlygate)"), "A"),
                (re.compile(r"sg13g2_s?lgcp"), "CLK"),
                (re.compile(r"sg13g2_mux2"), "A0")]


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_mix(settings):
    """{kind: (master, count)} of the spare_mix_* settings."""
    return {name[len("spare_mix_"):]: (value[0], int(value[1]))
            for name, value in settings.items() if name.startswith("spare_mix_")}


def read_lef_pins(paths):
    """{master: {pin: direction}} of the signal pins."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[name][pin] = direction.group(1) if direction else "INPUT"
    return pins


def synthesized_cells(netlist_path):
    with open(netlist_path) as handle:
        return len(re.findall(r"^\s*sg13g2_\w+\s+\S+\s*\(", handle.read(), re.M))


# -----------------------------------------------------------------------------
# Groups and registers
# -----------------------------------------------------------------------------

def pin_nets(nets):
    return {(member, pin): net for net, members in nets.items() for member, pin in members}


def spare_groups(components):
    """{group: [(kind, name)]} of the spare cells and ties."""
    groups = {}
    for name in components:
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((match.group(2), name))
    return groups


def centre(component, sizes):
    box = floorplan.box_of(component, sizes)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def core_registers(design, sizes, lef_pins, clock_port, spares):
    """Centres of the flops whose clock leads back to clock_port."""
    components = design["components"]
    pin_net = pin_nets(design["nets"])
    drivers = {}
    for net, members in design["nets"].items():
        for member, pin in members:
            if member == "PIN" or (member in components and
                                   lef_pins.get(components[member]["master"], {}).get(pin) == "OUTPUT"):
                drivers[net] = (member, pin)

    def clock_source(name):
        net = pin_net.get((name, "CLK"))
        for _ in range(64):
            if net not in drivers:
                return None
            member, pin = drivers[net]
            if member == "PIN":
                return pin
            master = components[member]["master"]
            follow = next((input_pin for pattern, input_pin in CLOCK_INPUTS if pattern.match(master)), None)
            if follow is None:
                return None
            net = pin_net.get((member, follow))
        return None

    return [centre(c, sizes) for name, c in components.items()
            if FLOP.match(c["master"]) and name not in spares and c["place"]
            and clock_source(name) == clock_port]


def group_centres(design, sizes, groups):
    """{group: centre of the box round its placed cells}"""
    centres = {}
    for group, members in groups.items():
        boxes = [floorplan.box_of(design["components"][name], sizes) for _, name in members
                 if design["components"][name]["place"]]
        if boxes:
            centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    return centres


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def read_used(path):
    """{start name: final name} of the spares that an ECO plan used."""
    used = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "spare":
                used.setdefault(fields[1], fields[1])
            elif len(fields) == 3 and fields[0] == "rename":
                used[fields[1]] = fields[2].replace("\\", "")
    return used


def report(def_path, netlist_path, settings_path, start_path=None, used=None):
    """Prints the tables and returns the rules as (name, ok, message)."""
    used = used or {}
    settings = floorplan.read_settings(settings_path)
    macro_masters = [settings[key] for key in ("macro_history", "macro_head", "macro_link", "macro_fifo")]
    lefs = [settings["kit_platform"] + "/lef/sg13g2_tech.lef", settings["kit_platform"] + "/lef/sg13g2_stdcell.lef"]
    lefs += [settings["kit_sram"] + "/lef/" + master + ".lef" for master in macro_masters]
    sizes, sites = floorplan.read_lef_sizes(lefs)
    lef_pins = read_lef_pins(lefs[1:2])
    design = floorplan.read_def(def_path)
    components = design["components"]
    nets = design["nets"]
    mix = read_mix(settings)
    results = []

    def rule(name, ok, message):
        results.append((name, bool(ok), message))

    pin_net = pin_nets(nets)

    # Groups, with the used spares under the names that the change gave them
    renamed = {final: start for start, final in used.items() if final != start}
    groups = spare_groups(list(components) + [start for start, final in used.items()
                                               if final != start and final in components])
    for members in groups.values():
        members[:] = [(kind, used.get(name, name)) for kind, name in members if used.get(name, name) in components]
    spares = {name for members in groups.values() for _, name in members}
    used_names = {used[start] for start in used if used[start] in components}
    missing_used = sorted(start for start in used if used[start] not in components)
    kind_of = {name: kind for members in groups.values() for kind, name in members}

    lacking = []
    for group, members in sorted(groups.items()):
        for kind, (master, count) in mix.items():
            found = sum(1 for k, name in members if k == kind and components[name]["master"] == master)
            if found != count:
                lacking.append("g%02d %s %d of %d" % (group, kind, found, count))
        for kind, name in members:
            if kind not in mix and kind not in TIE_KINDS:
                lacking.append("g%02d unknown %s" % (group, name))
    partial = sorted({group for group, members in groups.items() for _, name in members if name in used_names})
    complete = [group for group, members in groups.items() if group not in partial
                and not any(entry.startswith("g%02d " % group) for entry in lacking)]
    rule("group mix", groups and not lacking and not missing_used,
         "%d groups, %d with the whole mix free, %d partial (g%s) %s"
         % (len(groups), len(complete), len(partial), " g".join("%02d" % group for group in partial),
            "; ".join(lacking[:3] + missing_used[:3])))

    # Pins: outputs open, inputs on the group's own ties within the fanout
    high_pins = settings["spare_high_pins"]
    tie_master = {"low": settings["spare_tie_low"], "high": settings["spare_tie_high"]}
    tie_output = {"low": "L_LO", "high": "L_HI"}
    fanout = int(settings["spare_tie_fanout"])
    connected = []
    untied = []
    unused_outputs = []
    for name in sorted(spares):
        kind = kind_of[name]
        if kind in TIE_KINDS:
            continue
        if name in used_names:
            for pin, direction in lef_pins[components[name]["master"]].items():
                net = pin_net.get((name, pin))
                if net is None or (direction == "OUTPUT" and len(nets[net]) < 2):
                    unused_outputs.append("%s/%s" % (name, pin))
            continue
        for pin, direction in lef_pins[components[name]["master"]].items():
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    connected.append("%s/%s" % (name, pin))
                continue
            level = "high" if pin in high_pins else "low"
            drivers = [] if net is None else [member for member, member_pin in nets[net]
                                              if member in components and member_pin == tie_output[level]
                                              and components[member]["master"] == tie_master[level]]
            if len(drivers) != 1 or drivers[0] not in spares or len(nets[net]) - 1 > fanout:
                untied.append("%s/%s" % (name, pin))
    rule("outputs open", not connected,
         "%d spare outputs connected %s" % (len(connected), " ".join(connected[:3])))
    rule("inputs tied", not untied,
         "%d spare inputs not on a spare tie of their level within %d pins %s"
         % (len(untied), fanout, " ".join(untied[:3])))

    if used:
        rule("used connected", used_names and not unused_outputs,
             "%d used spares, %d pins open %s" % (len(used_names), len(unused_outputs), " ".join(unused_outputs[:3])))

    loose = [name for name in sorted(spares) if components[name]["status"] != "FIXED"]
    rule("spares fixed", spares and not loose,
         "%d of %d spare cells and ties not FIXED %s" % (len(loose), len(spares), " ".join(loose[:3])))

    if start_path:
        start = floorplan.read_def(start_path)["components"]
        started = {name for name in start if SPARE.match(name)}
        moved = [name for name in sorted(started)
                 if used.get(name, name) not in components
                 or start[name]["place"] != components[used.get(name, name)]["place"]]
        rule("spares unmoved", started and not moved,
             "%d of %d spare places differ from %s %s"
             % (len(moved), len(started), os.path.basename(start_path), " ".join(moved[:3])))

    # Share
    counted = [name for name in spares if kind_of[name] in mix]
    ties = len(spares) - len(counted)
    synthesized = synthesized_cells(netlist_path)
    share = len(counted) / synthesized
    low, high = (float(value) for value in settings["spare_share"])
    rule("share", low <= share <= high,
         "%d spare cells and %d ties, %.2f%% of %d synthesized cells, allowed %.0f%% to %.0f%%"
         % (len(counted), ties, 100 * share, synthesized, 100 * low, 100 * high))

    # Utilization, the placement report's measure and the density beside the macros
    core = floorplan.core_box(design["die"], settings, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def area(name):
        width, height = sizes[components[name]["master"]]
        return width * height

    macro_area = sum(area(name) for name, c in components.items() if c["master"] in macro_masters)
    spare_area = sum(area(name) for name in spares)
    cell_area = sum(area(name) for name, c in components.items() if c["master"] not in macro_masters) - spare_area

    registers = core_registers(design, sizes, lef_pins, settings["spare_clock"], spares - used_names)
    centres = group_centres(design, sizes, groups)
    reachable = {group: centres[group] for group in complete if group in centres}
    nearest_count = {group: 0 for group in groups}
    farthest = {group: 0.0 for group in groups}
    worst = math.inf if not reachable else 0.0
    for x, y in registers:
        if not reachable:
            break
        distance, group = min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in reachable.items())
        nearest_count[group] += 1
        farthest[group] = max(farthest[group], distance)
        worst = max(worst, distance)
    limit = float(settings["spare_limit"])
    # A metal-only change leaves partial groups, which no base-layer change
    # refills, so after one the reach is reported and not judged.
    reach = "%d core registers on %s, farthest %.1f um from a whole group, limit %.0f um" \
            % (len(registers), settings["spare_clock"], worst, limit)
    if used:
        print("reach after the change: " + reach)
    else:
        rule("register reach", registers and worst <= limit, reach)

    # Tables
    print("Spare cells by kind")
    print("%-8s %-18s %9s %7s" % ("kind", "master", "per group", "total"))
    for kind, (master, count) in sorted(mix.items()) + [(kind, (settings["spare_tie_" + level], 0))
                                                          for kind, level in zip(TIE_KINDS, ("low", "high"))]:
        total = sum(1 for members in groups.values() for k, _ in members if k == kind)
        print("%-8s %-18s %9s %7d" % (kind, master, count or "-", total))
    print()
    print("Spare groups")
    print("%-6s %9s %9s %6s %5s %5s %10s %12s" % ("group", "x_um", "y_um", "cells", "ties", "used",
                                                 "registers", "farthest_um"))
    for group, members in sorted(groups.items()):
        x, y = centres.get(group, (float("nan"), float("nan")))
        tie_count = sum(1 for kind, _ in members if kind in TIE_KINDS)
        used_count = sum(1 for _, name in members if name in used_names)
        print("g%02d    %9.1f %9.1f %6d %5d %5d %10d %12.1f"
              % (group, x, y, len(members) - tie_count, tie_count, used_count, nearest_count[group], farthest[group]))
    if used_names:
        print()
        print("Used spares")
        for start_name, name in sorted(used.items()):
            if name in components:
                print("%-24s %-52s %s" % (start_name, name, components[name]["master"]))
    print()
    print("Utilization, cells and macros over the core (placement report)")
    print("%-34s %8.2f%%" % ("without spare cells", 100 * (cell_area + macro_area) / core_area))
    print("%-34s %8.2f%%" % ("with spare cells", 100 * (cell_area + spare_area + macro_area) / core_area))
    print("Cell density over the core beside the macros")
    print("%-34s %8.2f%%" % ("without spare cells", 100 * cell_area / (core_area - macro_area)))
    print("%-34s %8.2f%%" % ("with spare cells", 100 * (cell_area + spare_area) / (core_area - macro_area)))
    print()
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("netlist", help="synthesized netlist, for the cell count")
    parser.add_argument("--start", help="DEF of the spare stage, whose places must hold")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used", help="plan report of a metal-only change, which names the spares it used")
    arguments = parser.parse_args()
    used = read_used(arguments.used) if arguments.used else None
    results = report(arguments.def_file, arguments.netlist, arguments.settings, arguments.start, used)
    for name, ok, message in results:
        print("%-4s %-16s %s" % ("pass" if ok else "FAIL", name, message))
    failed = sum(1 for _, ok, _ in results if not ok)
    print("spare report: %d of %d rules failed" % (failed, len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
