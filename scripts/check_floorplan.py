#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed design against the floorplan and scan rules
# =============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["Metal5", "TopMetal1"]
TOLERANCE = 1.0
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
SPARE = re.compile(r"spare_g\d+_")


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# The product's file (flow/products/PRODUCT.tcl), which the settings source,
# is read where the source line stands. PRODUCT defaults to the released
# layout's, as in the settings.
DEFAULT_PRODUCT = "band_compressor"


def environment(name):
    if name == "PRODUCT":
        return os.environ.get(name) or DEFAULT_PRODUCT
    return os.environ.get(name, "")


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as handle:
        text = handle.read()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for match in re.finditer(r"^(set|source) (\S+)(?:\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+))?", text, re.M):
        command, name, value = match.groups()
        if command == "source":
            source = re.sub(r"\$::env\((\w+)\)", lambda m: environment(m.group(1)), name)
            read_settings(os.path.join(root, source), settings)
            continue
        if value is None:
            continue
        value = re.sub(r"\$::env\((\w+)\)", lambda m: environment(m.group(1)), value)
        value = re.sub(r"\$(\w+)", lambda m: str(settings.get(m.group(1), "")), value)
        if value.startswith("{"):
            value = nested_list(value[1:-1])
        settings[name] = value
    return settings


def nested_list(text):
    """A Tcl list of words and braced sublists, one level deep."""
    items = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", text):
        items.append(match.group(1).split() if match.group(1) is not None else match.group(2))
    return items


def read_frozen_pins(path):
    """{port: (layer, x, y, width, height)} of the frozen pin table."""
    with open(path) as handle:
        text = handle.read()
    rows = re.findall(r"^\s*\{(\S+) (\S+) (-?[\d.]+) (-?[\d.]+) ([\d.]+) ([\d.]+)\}\s*$", text, re.M)
    if not rows:
        raise ValueError("no rows in " + path)
    return {name: (layer, float(x), float(y), float(w), float(h)) for name, layer, x, y, w, h in rows}


def expected_pin(name, row, settings, die, core):
    """A frozen row moved to the product's outline as flow/pins.tcl moves it:
    the pin keeps its distance from its die edge, and along the edge its
    distance from the core edge that its group is anchored to, moved by the
    group's offset."""
    layer, x, y, width, height = row
    table_die = [float(v) for v in settings["pin_frozen_die"]]
    table_core = [float(v) for v in settings["pin_frozen_core"]]
    anchor, offset = next((entry[1], float(entry[2]) if len(entry) > 2 else 0.0)
                          for entry in settings["pin_anchors"] if fnmatch.fnmatchcase(name, entry[0]))
    index = {"west": 0, "south": 1, "east": 2, "north": 3}
    if x - table_die[0] <= 1.0:
        side = "west"
    elif table_die[2] - x <= 1.0:
        side = "east"
    elif table_die[3] - y <= 1.0:
        side = "north"
    else:
        side = "south"
    die_shift = die[index[side]] - table_die[index[side]]
    core_shift = core[index[anchor]] - table_core[index[anchor]] + offset
    if side in ("west", "east"):
        return (layer, x + die_shift, y + core_shift, width, height)
    return (layer, x + core_shift, y + die_shift, width, height)


def number(settings, name):
    return float(settings[name])


# -----------------------------------------------------------------------------
# LEF and DEF
# -----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+) BY ([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        components[name.replace("\\", "")] = {
            "master": master,
            "place": (float(place.group(2)) / units, float(place.group(3)) / units,
                      place.group(4)) if place else None,
            "status": place.group(1) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }

    pins = {}
    for entry in parts.get("PINS", "").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        shapes = []
        for (layer, x0, y0, x1, y1), (x, y) in zip(layers, places):
            shapes.append((layer, (float(x) + float(x0)) / units, (float(y) + float(y0)) / units,
                           (float(x) + float(x1)) / units, (float(y) + float(y1)) / units))
        name = match.group(1).replace("\\", "")
        pins.setdefault(name, {"net": match.group(2).replace("\\", ""),
                               "use": use.group(1) if use else "SIGNAL", "shapes": []})
        pins[name]["shapes"] += shapes

    nets = {}
    routed_layers = set()
    for entry in parts.get("NETS", "").split(";"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        members = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        nets[match.group(1).replace("\\", "")] = [(c.replace("\\", ""), p) for c, p in members]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))

    # Only wires count: a segment with one point is a via of the stack.
    grid_layers = set()
    segment = re.compile(r"(?:ROUTED|NEW) (\w+) \d+(?: \+ SHAPE (\w+))? \( \S+ \S+(?: \S+)? \) \(")
    for entry in parts.get("SPECIALNETS", "").split(";"):
        for layer, shape in segment.findall(entry):
            if shape != "FOLLOWPIN":
                grid_layers.add(layer)

    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "grid_layers": grid_layers}


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def box_of(component, sizes):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return math.hypot(dx, dy)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def core_box(die, settings, sites):
    """The core as the floorplan derives it from the die and the settings."""
    site_width, row_height = sites[settings["kit_site"]]
    margin_x = math.ceil(number(settings, "floorplan_core_margin") / site_width - 1e-6) * site_width
    core_height = math.ceil(float(settings["floorplan_core_size"][1]) / row_height - 1e-6) * row_height
    margin_south = round(((die[3] - die[1]) - core_height) / 2 / row_height) * row_height
    return (die[0] + margin_x, die[1] + margin_south, die[2] - margin_x, die[1] + margin_south + core_height)


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

def check(def_path, settings_path):
    settings = read_settings(settings_path)
    macro_masters = [settings[key] for key in ("macro_history", "macro_head", "macro_link", "macro_fifo")]
    lefs = [settings["kit_platform"] + "/lef/sg13g2_tech.lef", settings["kit_platform"] + "/lef/sg13g2_stdcell.lef"]
    lefs += [settings["kit_sram"] + "/lef/" + master + ".lef" for master in macro_masters]
    sizes, sites = read_lef_sizes(lefs)
    design = read_def(def_path)
    results = []

    def rule(name, ok, message):
        results.append((name, bool(ok), message))

    # Outline and utilization
    die = design["die"]
    core = core_box(die, settings, sites)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    aspect = die_width / die_height
    rule("outline", abs(aspect - number(settings, "floorplan_aspect")) <= 0.0005,
         "die %.2f x %.2f um, aspect %.4f, core %.2f x %.2f um"
         % (die_width, die_height, aspect, core_width, core_height))

    components = design["components"]
    macros = {name: c for name, c in components.items() if c["master"] in macro_masters}
    cells = {name: c for name, c in components.items() if c["master"] not in macro_masters}
    # Spare cells are added to the frozen outline and counted apart.
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for n, c in cells.items() if not SPARE.match(n))
    spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for n, c in cells.items() if SPARE.match(n))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = number(settings, "floorplan_utilization")
    band = number(settings, "floorplan_placed_band")
    rule("utilization", abs(utilization - target) <= band,
         "%.2f%% of the core, allowed %.1f%% to %.1f%%, spare cells %.2f%% more"
         % (100 * utilization, 100 * (target - band), 100 * (target + band),
            100 * spare_area / (core_width * core_height)))

    # Macros
    boxes = {}
    for name, macro in macros.items():
        if macro["place"] is None:
            rule("macro placed", False, name + " is not placed")
            continue
        boxes[name] = box_of(macro, sizes)
    counts = {master: sum(1 for c in macros.values() if c["master"] == master) for master in macro_masters}
    rule("macro count", list(counts.values()) == [8, 2, 2, 1],
         ", ".join("%s %d" % (master, count) for master, count in counts.items()))

    allowed = settings["macro_orientations"]
    wrong = [name for name, c in macros.items() if c["place"] and ORIENTATIONS[c["place"][2]] not in allowed]
    rule("macro orientation", not wrong and set(allowed) <= {"R0", "MX"},
         "%d of %d outside %s %s" % (len(wrong), len(macros), " ".join(allowed), " ".join(wrong[:3])))

    halo = number(settings, "macro_halo")
    small = [name for name, c in macros.items() if not c["halo"] or min(c["halo"]) < halo - 1e-3]
    rule("macro halo", not small and halo >= 20.0,
         "halo %.0f um, %d macros without it %s" % (halo, len(small), " ".join(small[:3])))

    names = sorted(boxes)
    close = ["%s and %s" % (a, b) for i, a in enumerate(names) for b in names[i + 1:]
             if gap(boxes[a], boxes[b]) < halo - 1e-3]
    rule("macro spacing", not close, "%d pairs closer than %.0f um %s" % (len(close), halo, "; ".join(close[:2])))

    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    rule("macro inside core", not outside, "%d outside %s" % (len(outside), " ".join(outside[:3])))

    # Pins lie on the lower edge of every SRAM, so R0 faces south and MX north.
    channel = number(settings, "macro_pin_room") if "macro_pin_room" in settings else number(settings, "macro_channel")
    blocked = []
    for name, box in boxes.items():
        facing_north = ORIENTATIONS[macros[name]["place"][2]] == "MX"
        room = core[3] - box[3] if facing_north else box[1] - core[1]
        for other, other_box in boxes.items():
            if other == name or other_box[0] >= box[2] or box[0] >= other_box[2]:
                continue
            if facing_north and other_box[1] >= box[3]:
                room = min(room, other_box[1] - box[3])
            if not facing_north and other_box[3] <= box[1]:
                room = min(room, box[1] - other_box[3])
        if room < channel - TOLERANCE:
            blocked.append("%s (%.0f um)" % (name, room))
    rule("macro pins face a channel", not blocked,
         "%d macros with less than %.0f um in front of their pins %s" % (len(blocked), channel, " ".join(blocked[:3])))

    history = [box for name, box in boxes.items() if macros[name]["master"] == settings["macro_history"]]
    if history:
        top_gap = core[3] - max(box[3] for box in history)
        rule("history at north edge", abs(top_gap - number(settings, "macro_edge")) < TOLERANCE,
             "%.1f um below the north edge" % top_gap)

    blocked_cells = []
    for name, cell in cells.items():
        if cell["place"] is None:
            continue
        cell_box = box_of(cell, sizes)
        for macro_name, box in boxes.items():
            if overlaps(cell_box, (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)):
                blocked_cells.append(name)
                break
    rule("macro keep-out", not blocked_cells,
         "%d cells inside a macro or its halo %s" % (len(blocked_cells), " ".join(blocked_cells[:3])))

    # Video corridor
    corridor = (core[0], core[1], core[0] + number(settings, "floorplan_corridor"), core[3])
    pattern = settings["floorplan_video_pattern"]
    video_nets = [net for net in design["nets"] if net.startswith(("vid_in_", "vid_out_"))]
    video = {name for name in cells if pattern in name}
    for net in video_nets:
        video.update(member for member, _ in design["nets"][net] if member != "PIN")

    # Buffers added by the placer belong to the pipe when every load they
    # drive is the pipe's.
    buffer_outputs = {}
    for net, members in design["nets"].items():
        for member, pin in members:
            if member in cells and BUFFER.match(cells[member]["master"]) and pin in ("X", "Y"):
                buffer_outputs[member] = net
    growing = True
    while growing:
        growing = False
        for member, net in buffer_outputs.items():
            if member in video:
                continue
            loads = [(m, p) for m, p in design["nets"][net] if m != member]
            if loads and all(m in video or (m == "PIN" and p.startswith("vid_")) for m, p in loads):
                video.add(member)
                growing = True
    intruders = [name for name, cell in cells.items() if cell["place"] and name not in video
                 and overlaps(box_of(cell, sizes), corridor)]
    intruders += [name for name, box in boxes.items() if overlaps(box, corridor)]
    rule("video corridor", not intruders,
         "%d foreign cells or macros in the corridor %s" % (len(intruders), " ".join(intruders[:3])))

    end = number(settings, "floorplan_video_end")
    first = set()
    second = set()
    drivers = {}
    for net, members in design["nets"].items():
        for member, pin in members:
            drivers.setdefault(member, []).append((net, pin))

    # Flops on a net, looking through the port buffers in front of them
    def flops_behind(net, depth=0):
        found = set()
        for member, pin in design["nets"][net]:
            if member not in cells:
                continue
            if re.search(r"df", cells[member]["master"]):
                found.add(member)
            elif depth < 4 and pin == "A" and re.search(r"buf", cells[member]["master"]):
                for inner, inner_pin in drivers.get(member, []):
                    if inner_pin == "X" and inner != net:
                        found |= flops_behind(inner, depth + 1)
        return found

    for net in video_nets:
        if net.startswith("vid_in_"):
            first |= flops_behind(net)
        else:
            second.update(m for m, p in design["nets"][net] if m in cells and re.search(r"df", cells[m]["master"]))
    for net in video_nets:
        if not net.startswith("vid_out_"):
            continue
        for member, pin in design["nets"][net]:
            if member in cells and member not in second:
                for inner, inner_pin in drivers.get(member, []):
                    if inner_pin in ("A", "D") and inner != net:
                        second.update(m for m, p in design["nets"][inner] if m in cells and re.search(r"df", cells[m]["master"]))
    north_wrong = [n for n in first if cells[n]["place"] and not (
        overlaps(box_of(cells[n], sizes), corridor) and box_of(cells[n], sizes)[1] >= core[3] - end - TOLERANCE)]
    south_wrong = [n for n in second if cells[n]["place"] and not (
        overlaps(box_of(cells[n], sizes), corridor) and box_of(cells[n], sizes)[3] <= core[1] + end + TOLERANCE)]
    rule("video stages at corridor ends", first and second and not north_wrong and not south_wrong,
         "first stage %d flops, %d away from the north end; second stage %d flops, %d away from the south end"
         % (len(first), len(north_wrong), len(second), len(south_wrong)))

    # Pins
    sides = {"west": settings["pin_west"], "east": settings["pin_east"],
             "north": settings["pin_north"], "south": settings["pin_south"]}
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for s, patterns in sides.items() if matches(name, patterns)), None)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            at = {"west": x0 <= die[0] + 1e-3, "east": x1 >= die[2] - 1e-3,
                  "south": y0 <= die[1] + 1e-3, "north": y1 >= die[3] - 1e-3}
            ok = side is not None and at[side] and layer in SIGNAL_LAYERS
            if side in ("north", "south"):
                ok = ok and x0 >= corridor[0] - 1e-3 and x1 <= corridor[2] + 1e-3
            if not ok:
                misplaced.append("%s (%s)" % (name, side))
    rule("pin sides", not misplaced, "%d pins off their side %s" % (len(misplaced), " ".join(misplaced[:4])))

    # Frozen pins: every signal pin as the table of release 1.0 gives it,
    # moved with its group to the product's outline as flow/pins.tcl moves it
    frozen = read_frozen_pins(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "pins_frozen.tcl"))
    frozen = {name: expected_pin(name, row, settings, die, core) for name, row in frozen.items()}
    moved = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        row = frozen.pop(name, None)
        shape = pin["shapes"][0] if len(pin["shapes"]) == 1 else None
        if row is None or shape is None:
            moved.append(name)
            continue
        layer, x0, y0, x1, y1 = shape
        centre_x, centre_y, width, height = row[1:]
        if layer != row[0] or max(abs((x0 + x1) / 2 - centre_x), abs((y0 + y1) / 2 - centre_y),
                                   abs(x1 - x0 - width), abs(y1 - y0 - height)) > 1e-3:
            moved.append(name)
    moved += sorted(frozen)
    rule("frozen pins", not moved, "%d pins off their frozen place or missing %s" % (len(moved), " ".join(moved[:4])))

    # Entry cells: the cells that a pin feeds first lie within the product's
    # reach of it, on the free rows beside it (the keep-out rule above holds
    # them off the macros and halos)
    far = []
    entries = []
    for pin_name, pattern, reach in settings.get("pin_entry_cells", []):
        shapes = design["pins"].get(pin_name, {}).get("shapes", [])
        found = [name for name in cells if matches(name, [pattern]) and cells[name]["place"]]
        if not shapes or not found:
            far.append("%s or %s not found" % (pin_name, pattern))
            continue
        _, x0, y0, x1, y1 = shapes[0]
        # A group of cells, such as the skid buffer's, is judged at its centre.
        centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in (box_of(cells[name], sizes) for name in found)]
        centre = (sum(c[0] for c in centres) / len(centres), sum(c[1] for c in centres) / len(centres))
        distance = math.hypot(centre[0] - (x0 + x1) / 2, centre[1] - (y0 + y1) / 2)
        entries.append("%s (%d cells) %.0f um from %s" % (pattern, len(found), distance, pin_name))
        if distance > float(reach):
            far.append("%s %.0f um from %s, reach %.0f um" % (pattern, distance, pin_name, float(reach)))
    if settings.get("pin_entry_cells"):
        rule("entry cells", not far, "; ".join(far or entries))

    # Routing layers and grid
    low_layer, high_layer = settings["place_signal_layers"]
    layers_ok = (low_layer in SIGNAL_LAYERS and high_layer in SIGNAL_LAYERS
                 and design["routed_layers"] <= set(SIGNAL_LAYERS))
    rule("signal layers", layers_ok, "%s to %s, routed on %s" % (
        low_layer, high_layer, " ".join(sorted(design["routed_layers"])) or "nothing yet"))

    grid_ok = (design["grid_layers"] <= set(GRID_LAYERS) and settings["grid_strap_layer"] in GRID_LAYERS
               and settings["grid_macro_layer"] in GRID_LAYERS)
    rule("grid layers", grid_ok, "straps on %s" % " ".join(sorted(design["grid_layers"])))

    taps = int(settings["grid_taps"])
    supply_ok = []
    for net in ("VDD", "VSS"):
        shapes = [s for pin in design["pins"].values() if pin["net"] == net for s in pin["shapes"]]
        north = sum(1 for s in shapes if s[4] >= die[3] - 1e-3 and s[0] == settings["grid_strap_layer"])
        south = sum(1 for s in shapes if s[2] <= die[1] + 1e-3 and s[0] == settings["grid_strap_layer"])
        supply_ok.append((net, north, south, len(shapes)))
    rule("supply taps", all(n == taps and s == taps and t == 2 * taps for _, n, s, t in supply_ok),
         ", ".join("%s %d north %d south" % (net, n, s) for net, n, s, _ in supply_ok))

    # Scan
    pairs = settings["scan_pairs"]
    plain = set(pairs[0::2])
    scan = set(pairs[1::2])
    excluded = settings["scan_excluded"]
    unswapped = [name for name, cell in cells.items()
                 if cell["master"] in plain and not any(pattern in name for pattern in excluded)]
    swapped = sum(1 for cell in cells.values() if cell["master"] in scan)
    rule("scan flops", not unswapped and swapped > 0,
         "%d scan flops, %d plain flops outside %s %s" % (swapped, len(unswapped), " ".join(excluded), " ".join(unswapped[:3])))

    chains, problems = trace_chains(design, settings)
    count = int(settings["scan_chains"])
    rule("scan chains", len(chains) == count and not problems,
         "%d of %d chains from head to tail %s" % (len(chains), count, "; ".join(problems[:3])))

    lengths = [len(members) for members in chains.values()]
    rule("scan chain lengths", len(lengths) == count and max(lengths) - min(lengths) <= 1,
         "lengths %s" % " ".join(str(length) for length in lengths))

    chained = {}
    for members in chains.values():
        for member in members:
            chained[member] = chained.get(member, 0) + 1
    scan_flops = [name for name, cell in cells.items() if cell["master"] in scan and not SPARE.match(name)]
    missing = [name for name in scan_flops if name not in chained]
    repeated = [name for name, times in chained.items() if times > 1]
    rule("scan flops in chains", scan_flops and not missing and not repeated,
         "%d scan flops, %d in no chain, %d in more than one %s"
         % (len(scan_flops), len(missing), len(repeated), " ".join((missing + repeated)[:3])))

    first_stage = settings["scan_sync_stages"][0]
    ends = [members[index] for members in chains.values() if members for index in (0, -1)
            if re.search(r"\.%s(\$|$)" % first_stage, members[index])]
    rule("scan chain ends", len(chains) == count and not ends,
         "%d chains end on a synchronizer's first stage %s" % (len(ends), " ".join(ends[:3])))

    return results


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each chain is followed from its head latch through buffers, lockup latches
# and enable gates of the stitching to the AND ahead of its tail latch.
def trace_chains(design, settings):
    components = design["components"]
    pin_net = {}
    for net, members in design["nets"].items():
        for member, pin in members:
            pin_net[(member, pin)] = net
    access = settings["scan_access"]
    scan = set(settings["scan_pairs"][1::2])
    count = int(settings["scan_chains"])

    tail_gates = {}
    for chain in range(count):
        net = pin_net.get(("%s.g_tail[%d].u_latch.latch_cell" % (access, chain), "D"))
        while net is not None:
            driver = next(((m, p) for m, p in design["nets"][net] if p in ("X", "Y")), None)
            if driver is None:
                break
            if BUFFER.match(components[driver[0]]["master"]):
                net = pin_net.get((driver[0], "A"))
            else:
                tail_gates[driver[0]] = chain
                break

    def next_stages(net):
        found = []
        waiting = [net]
        visited = set()
        while waiting:
            current = waiting.pop()
            if current in visited:
                continue
            visited.add(current)
            for member, pin in design["nets"][current]:
                if member == "PIN" or member not in components:
                    continue
                master = components[member]["master"]
                if member in tail_gates:
                    found.append(("tail", tail_gates[member]))
                elif master in scan and pin == "SCD":
                    found.append(("flop", member))
                elif member.startswith("scan_lockup_") and pin == "D":
                    found.append(("lockup", member))
                elif (BUFFER.match(master) or member.startswith("scan_gate_")) and pin == "A":
                    output = pin_net.get((member, "X")) or pin_net.get((member, "Y"))
                    if output:
                        waiting.append(output)
        return found

    chains = {}
    problems = []
    for chain in range(count):
        net = pin_net.get(("%s.g_head[%d].u_latch.latch_cell" % (access, chain), "Q"))
        members = []
        while True:
            stages = next_stages(net) if net else []
            if len(stages) != 1:
                where = members[-1] if members else "its head latch"
                problems.append("chain %d: %d next stages after %s" % (chain, len(stages), where))
                break
            kind, name = stages[0]
            if kind == "tail":
                if name == chain:
                    chains[chain] = members
                else:
                    problems.append("chain %d ends at tail latch %d" % (chain, name))
                break
            if kind == "flop":
                if name in members:
                    problems.append("chain %d loops at %s" % (chain, name))
                    break
                members.append(name)
            net = pin_net.get((name, "Q"))
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()
    results = check(arguments.def_file, arguments.settings)
    for name, ok, message in results:
        print("%-4s %-30s %s" % ("pass" if ok else "FAIL", name, message))
    failed = sum(1 for _, ok, _ in results if not ok)
    print("floorplan check: %d of %d rules failed" % (failed, len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
