#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : power of a routed layout broken down by cause
# =============================================================================
#
# Reads the timer's power of every instance for one or more loads, the pin
# or net activity that the power was computed with, the final netlist, the
# clock map of the final stage and the Liberty views of the SRAMs, and
# prints, for each load:
#   1. the power by class: SRAMs by group, the clock trees by branch,
#      registers by how they are clocked, and the other cells by the layout
#      step that added them;
#   2. each SRAM's internal power by what it is doing, computed as the timer
#      computes it (each pin's internal power table under its condition, the
#      condition's probability taken from the pins' duties as independent
#      signals), beside the timer's own figure for the instance;
#   3. the root gate's tree split over its sinks (unit gates, registers on the
#      root gate alone, SRAM clock pins, SRAM BIST clock pins), each tree
#      cell's power shared by the input capacitance of the sinks below it;
#   4. the registers on the root gate alone by register, with how often
#      their outputs change;
#   5. each unit gate's subtree (the gate and the tree cells below it) with
#      the share of cycles in which it is open;
#   6. the timing-repair buffers (rebuffer) grouped by the signal that they
#      carry, found by walking back through buffers to the driving cell.
# Any instance without power, SRAM pin without activity, or condition or
# line that cannot be read stops the script.
#
#   power_breakdown.py --netlist FINAL.v --clock-map MAP.tsv --lef L ... \
#       --lib SRAM.lib ... --lib CELLS.lib --run LOAD POWER ACTIVITY ...

import argparse
import collections
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import enable_activity  # noqa: E402
import power_ratios  # noqa: E402

SRAM_GROUPS = (("history", "u_history_memory."), ("heads", "u_hash_index.head_bank"),
               ("links", "u_hash_index.link_bank"), ("FIFO", "u_output_fifo."))
ADDED_CLASSES = ("rebuffer", "remap", "hold", "fanout", "load_slew", "max_cap", "input",
                 "output", "reset_tree", "clkload")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
TREE_KINDS = ("mux", "gate", "buffer", "inverter")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_power(path):
    """{instance: (internal, switching, leakage, total)} in W, from the
    power table's instance files or the sign-off power check's TSV."""
    power = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if number == 1 and line.startswith("instance\t"):
                continue
            fields = line.rstrip("\n").split("\t") if "\t" in line else line.rsplit(None, 4)
            if "\t" in line:
                fields = [fields[0]] + fields[2:]
            try:
                figures = tuple(float(value) for value in fields[1:])
            except ValueError:
                figures = ()
            if len(figures) != 4:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            power[power_ratios.plain(fields[0]).replace("\\", "")] = figures
    if not power:
        sys.exit(f"{path}: no instance power")
    return power


class Activity:
    """Toggle rate (per s) and duty of pins: from a timer annotation script
    (instance.pin keys) or from a net SAIF and the netlist."""

    def __init__(self, path, connections):
        self.pins = {}
        self.nets = {}
        if path.endswith(".tcl"):
            pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
            for number, line in enumerate(open(path), 1):
                if line.startswith("foreach {objects setter}"):
                    break
                match = pattern.match(line.strip())
                if not match:
                    sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
                key = match.group(1).replace("\\", "")
                self.pins[key] = (float(match.group(2)), float(match.group(3)))
        else:
            # The power table's pin SAIF: one INSTANCE group for each cell,
            # holding its pins.
            tree = power_ratios.parse_saif(open(path).read())
            duration = next(int(item[1]) for item in tree[0]
                            if isinstance(item, list) and item[:1] == ["DURATION"])
            seconds = duration * 1e-12
            level = tree[0]
            for part in power_ratios.BENCH_SCOPE.split("/"):
                level = next(item for item in level if isinstance(item, list)
                             and item[:2] == ["INSTANCE", part])
            for item in level:
                if not (isinstance(item, list) and item[:1] == ["INSTANCE"]):
                    continue
                instance = item[1].replace("\\", "")
                for group in item[2:]:
                    if not (isinstance(group, list) and group[:1] == ["NET"]):
                        continue
                    for entry in group[1:]:
                        figures = {field[0]: int(field[1]) for field in entry[1:]}
                        self.pins[f"{instance}.{entry[0].replace(chr(92), '')}"] = (
                            figures.get("TC", 0) / seconds, figures.get("T1", 0) / duration)
            if not self.pins:
                sys.exit(f"{path}: no pin activity")
        self.connections = connections

    def pin(self, instance, pin):
        key = f"{instance}.{pin}"
        if self.pins:
            if key not in self.pins:
                sys.exit(f"no activity for {key}")
            return self.pins[key]
        net = self.connections.get((instance, pin))
        if net is None:
            sys.exit(f"no net on {key}")
        if net in ("1'b0", "1'b1"):
            return (0.0, 1.0 if net == "1'b1" else 0.0)
        if net not in self.nets:
            sys.exit(f"no activity for the net {net} on {key}")
        return self.nets[net]


def read_netlist(path):
    instances = enable_activity.read_instances(path)
    cells = {}
    connections = {}
    for cell, name, pins in instances:
        name = power_ratios.plain(name).replace("\\", "")
        cells[name] = (cell, {})
        for pin, net in pins.items():
            for bit, wire in power_ratios.pin_bits(pin, net):
                wire = power_ratios.plain(wire).replace("\\", "")
                cells[name][1][bit] = wire
                connections[(name, bit)] = wire
    return cells, connections


def read_clock_map(path):
    rows = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        for number, line in enumerate(channel, 2):
            values = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(values) != len(header):
                sys.exit(f"{path}:{number}: unparsed line")
            name = values["instance"].replace("\\", "")
            values["driver"] = values["driver"].replace("\\", "")
            rows[(name, values["pin"])] = values
    return rows


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def liberty_groups(text, keyword):
    """Yields (argument, body) of each top-level group KEYWORD(arg) { ... }."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1], match.start()


def expand_pins(name):
    match = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]


def read_macro_power(path):
    """{cell: {pin: [(when, rise_pJ, fall_pJ)]}} of the internal power groups
    without a related pin, and {cell: {pin: capacitance}}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    models, caps = {}, {}
    for cell, body, _ in liberty_groups(text, "cell"):
        models[cell], caps[cell] = {}, {}
        spans = []
        for name, pin_body, start in liberty_groups(body, "pin"):
            spans.append((start, name, pin_body))
        for start, name, pin_body in spans:
            cap = re.search(r"\bcapacitance\s*:\s*([-\d.e+]+)", pin_body)
            for pin in expand_pins(name):
                if cap:
                    caps[cell][pin] = float(cap.group(1))
            entries = []
            for _, group, _ in liberty_groups(pin_body, "internal_power"):
                if "related_pin" in group:
                    continue
                when = re.search(r'when\s*:\s*"([^"]*)"', group)
                rise = re.search(r"rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"?([-\d.e+]+)", group)
                fall = re.search(r"fall_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"?([-\d.e+]+)", group)
                if not (rise and fall):
                    sys.exit(f"{path}: {cell}/{name}: an internal power group without scalar values")
                entries.append((when.group(1) if when else "1", float(rise.group(1)),
                                float(fall.group(1))))
            if entries:
                for pin in expand_pins(name):
                    models[cell].setdefault(pin, []).extend(entries)
        # Buses: pins declared inside bus groups carry their own pin groups.
    return models, caps


def read_cell_caps(path, cells):
    """Input capacitance of the clock pins of the given standard cells."""
    text = open(path).read()
    caps = {}
    for cell, body, _ in liberty_groups(text, "cell"):
        if cell not in cells:
            continue
        for name, pin_body, _ in liberty_groups(body, "pin"):
            cap = re.search(r"\bcapacitance\s*:\s*([-\d.e+]+)", pin_body)
            if cap:
                caps[(cell, name)] = float(cap.group(1))
    return caps


def probability(expression, duty):
    """Probability of a Liberty condition with independent pins."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    python = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    for name in names:
        if name not in duty:
            sys.exit(f"condition '{expression}' names {name}, which has no duty")
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        scope = dict(zip(names, values))
        try:
            holds = eval(python, {"__builtins__": {}}, scope)  # noqa: S307 - Liberty text
        except SyntaxError:
            sys.exit(f"cannot read the condition '{expression}'")
        if holds:
            weight = 1.0
            for name, value in scope.items():
                weight *= duty[name] if value else 1.0 - duty[name]
            total += weight
    return total


def sram_state(pin, when):
    """What an internal power entry of an SRAM pin stands for."""
    port = pin[0]
    bist = "_BIST_" in pin
    if pin.endswith("_CLK"):
        prefix = f"{port}_BIST_" if bist else f"{port}_"
        on = set(re.findall(r"!?\w+", when.replace(" ", "")))
        men, wen, ren = (f"{prefix}MEN" in on, f"{prefix}WEN" in on, f"{prefix}REN" in on)
        if bist:
            return f"port {port}: BIST clock edge"
        if men and wen and ren:
            return f"port {port}: read and write (pins independent)"
        if men and wen:
            return f"port {port}: write"
        if men and ren:
            return f"port {port}: read"
        return f"port {port}: clock edge without an access"
    if bist:
        return f"port {port}: BIST pins"
    field = pin.split("[")[0][2:]
    access = "access" if "!" not in when else "no access"
    if field == "ADDR":
        return f"port {port}: address pins, {access}"
    if field == "DIN":
        return f"port {port}: data pins, {access}"
    return f"port {port}: control pins ({field})"


def sram_breakdown(instance, cell, models, activity, connections):
    """{state: W} of one SRAM's internal power, the timer's way."""
    model = models[cell]
    duty = {}
    rate = {}
    for pin in model:
        for _, when_pins in [(None, re.findall(r"[A-Za-z_]\w*", when)) for when, _, _ in model[pin]]:
            for name in when_pins + [pin]:
                if name not in duty:
                    rate[name], duty[name] = activity.pin(instance, name)
    parts = collections.Counter()
    for pin, entries in model.items():
        toggles = rate[pin]
        if toggles == 0.0:
            continue
        clock = pin.endswith("_CLK")
        for when, rise, fall in entries:
            chance = probability(when, duty) if when != "1" else 1.0
            if clock:
                watts = toggles / 2 * rise * 1e-12 * chance + toggles / 2 * fall * 1e-12 * chance
            else:
                watts = toggles / 2 * (rise + fall) * 1e-12 * chance
            parts[sram_state(pin, when)] += watts
    return parts


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

def tree_structure(rows):
    """Children of each clk tree cell, and the sinks (name, pin, kind)."""
    children = collections.defaultdict(list)
    cells = {}
    for (name, pin), row in rows.items():
        if row["clock"] != "clk":
            continue
        if row["kind"] in TREE_KINDS:
            cells[name] = row
        children[row["driver"]].append((name, pin, row))
    return cells, children


def gate_of(cells, name):
    """The clock gate or mux that a tree cell hangs below (itself if a gate)."""
    while name in cells and cells[name]["kind"] in ("buffer", "inverter"):
        name = cells[name]["driver"]
    return name


def sinks_below(children, name, seen=None):
    """Sinks below a tree cell, down to (and including) the next gates."""
    out = []
    for child, pin, row in children.get(name, []):
        if row["kind"] in ("buffer", "inverter"):
            out.extend(sinks_below(children, child))
        else:
            out.append((child, pin, row))
    return out


def sink_class(child, pin, row):
    if row["kind"] == "gate":
        return "unit gates"
    if row["kind"] == "sram":
        return "SRAM BIST clock pins" if "BIST" in pin else "SRAM clock pins"
    return "registers on the root gate alone"


def register_name(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:8.3f}"


def breakdown(label, power, activity, cells, connections, rows, models, caps, cell_caps, out):
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit(f"{label}: {len(missing)} instances have no power, for example {missing[0]}")
    total = sum(figures[3] for figures in power.values())
    tree_cells, children = tree_structure(rows)
    all_tree = {row["instance"].replace("\\", "") for row in rows.values()
                if row["kind"] in TREE_KINDS}
    root = next(name for name, row in tree_cells.items() if "root_gate" in name and row["kind"] == "gate")
    clock_rate = activity.pin(root, "CLK")[0] / 2

    # 1. Classes
    classes = collections.Counter()
    flop_gate = {}
    for (name, pin), row in rows.items():
        if row["clock"] == "clk" and row["kind"] in ("flop", "latch"):
            flop_gate[name] = gate_of(tree_cells, row["driver"])
    for name, figures in power.items():
        if name not in cells:
            continue
        cell = cells[name][0]
        watts = figures[3]
        group = None
        if cell.startswith("RM_"):
            group = "SRAM " + next(g for g, prefix in SRAM_GROUPS if name.startswith(prefix))
        elif name in all_tree:
            row = next((r for r in rows.values() if r["instance"].replace("\\", "") == name), None) \
                if name not in tree_cells else tree_cells[name]
            if row is None or row["clock"] != "clk":
                group = f"clock tree {row['clock'] if row else '?'}"
            elif row["kind"] == "mux":
                group = "clock tree clk: mux and ungated trunk"
            elif row["kind"] == "gate":
                group = "clock tree clk: root gate" if name == root else "clock tree clk: unit gates"
            else:
                owner = gate_of(tree_cells, row["driver"])
                if owner == root:
                    group = "clock tree clk: root gate's tree"
                elif tree_cells.get(owner, {}).get("kind") == "gate":
                    group = "clock tree clk: unit gates' subtrees"
                else:
                    group = "clock tree clk: mux and ungated trunk"
        elif name in flop_gate:
            owner = flop_gate[name]
            group = ("registers behind the root gate alone" if owner == root else
                     "registers behind unit gates" if tree_cells.get(owner, {}).get("kind") == "gate"
                     else "registers on the ungated clock")
        elif re.match(r"sg13g2_(s?df|dl)", cell):
            group = "registers of vid_clk and tck"
        elif re.match(r"sg13g2_(fill|decap|antenna)", cell):
            group = "fill, decap and antenna"
        elif cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            group = "tie cells"
        else:
            prefix = re.match(r"([a-z_]+?)(_\d+|\d+)", name)
            prefix = prefix.group(1) if prefix else ""
            group = (f"added by layout: {prefix}" if prefix in ADDED_CLASSES
                     else "logic of synthesis")
        classes[group] += watts
    print(f"== {label}: power by class (mW), all {total * 1e3:.3f}", file=out)
    for group, watts in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"  {milliwatts(watts)}  {group}", file=out)

    # 2. SRAMs by state
    print(f"\n== {label}: SRAM internal power by what the macro does (mW), the timer's way", file=out)
    states_all = collections.Counter()
    group_states = collections.defaultdict(collections.Counter)
    check = []
    for name, (cell, _) in sorted(cells.items()):
        if not cell.startswith("RM_"):
            continue
        group = next(g for g, prefix in SRAM_GROUPS if name.startswith(prefix))
        parts = sram_breakdown(name, cell, models, activity, connections)
        computed = sum(parts.values())
        timer = power[name][0]
        if timer > 0 and abs(computed - timer) > 0.02 * timer + 1e-6:
            check.append(f"{name}: computed {computed * 1e3:.3f} mW against the timer's {timer * 1e3:.3f}")
        for state, watts in parts.items():
            group_states[group][state] += watts
            states_all[state] += watts
        group_states[group]["(switching of the output nets)"] += power[name][1]
        group_states[group]["(leakage)"] += power[name][2]
        group_states[group]["(timer's internal, all macros)"] += timer
        group_states[group]["(computed internal, all macros)"] += computed
    for group, _ in SRAM_GROUPS:
        parts = group_states[group]
        print(f"  {group}:", file=out)
        for state, watts in sorted(parts.items(), key=lambda item: (item[0].startswith("("), -item[1])):
            if watts != 0.0 or state.startswith("("):
                print(f"    {milliwatts(watts)}  {state}", file=out)
    if check:
        sys.exit(f"{label}: the SRAM breakdown does not add up to the timer's figure:\n  "
                 + "\n  ".join(check))

    # 3. The root gate's tree by sink class
    print(f"\n== {label}: the root gate's tree split over its sinks (mW)", file=out)
    share = collections.Counter()

    def sink_cap(child, pin, row):
        if row["kind"] == "sram":
            return caps[cells[child][0]].get(pin, 0.0)
        if row["kind"] == "gate":
            pin = "CLK"
        if (row["master"], pin) not in cell_caps:
            sys.exit(f"no input capacitance for {row['master']}/{pin}")
        return cell_caps[(row["master"], pin)]

    def walk(name):
        """Returns {class: capacitance} below a tree cell and shares its power."""
        below = collections.Counter()
        for child, pin, row in children.get(name, []):
            if row["kind"] in ("buffer", "inverter"):
                below.update(walk(child))
            else:
                below[sink_class(child, pin, row)] += sink_cap(child, pin, row)
        load = sum(below.values())
        if name != root and load > 0:
            for kind, cap in below.items():
                share[kind] += power[name][3] * cap / load
        return below

    below_root = walk(root)
    counts = collections.Counter(sink_class(c, p, r) for c, p, r in sinks_below(children, root))
    for kind, watts in sorted(share.items(), key=lambda item: -item[1]):
        print(f"  {milliwatts(watts)}  {kind} ({counts[kind]} pins, "
              f"{below_root[kind] * 1e3:.1f} fF)", file=out)
    print(f"  {milliwatts(power[root][3])}  the root gate itself; tree below it "
          f"{sum(share.values()) * 1e3:.3f} mW", file=out)

    # 4. Registers on the root gate alone
    print(f"\n== {label}: registers on the root gate alone, by register", file=out)
    groups = collections.defaultdict(list)
    for name, owner in flop_gate.items():
        if owner == root:
            groups[register_name(name)].append(name)
    print("  flops   power (mW)  output changes per clock  register", file=out)
    for register, names in sorted(groups.items(), key=lambda item: -sum(power[n][3] for n in item[1])):
        watts = sum(power[name][3] for name in names)
        changes = []
        for name in names:
            pins = cells[name][1]
            q = "Q" if "Q" in pins else next((p for p in pins if p.startswith("Q")), None)
            changes.append(activity_of_net(activity, name, q) / 2 / clock_rate if q else 0.0)
        print(f"  {len(names):5d}  {milliwatts(watts)}     {sum(changes) / len(changes):6.3f}"
              f"                  {register}", file=out)

    # 5. Unit gates
    print(f"\n== {label}: unit gates, each with its subtree", file=out)
    print("  open share  gate+subtree (mW)  sinks  gate", file=out)
    lines = []
    for name, row in tree_cells.items():
        if row["kind"] != "gate" or name == root:
            continue
        subtree = [name]
        pending = [name]
        while pending:
            for child, _, crow in children.get(pending.pop(), []):
                if crow["kind"] in ("buffer", "inverter"):
                    subtree.append(child)
                    pending.append(child)
        watts = sum(power[cell][3] for cell in subtree)
        opened = activity.pin(name, "GCLK")[0] / 2 / clock_rate
        sinks = len(sinks_below(children, name))
        lines.append((watts, f"  {opened:9.3f}   {milliwatts(watts)}          {sinks:5d}  {name}"))
    for _, line in sorted(lines, reverse=True):
        print(line, file=out)

    # 6. Timing-repair buffers by signal
    print(f"\n== {label}: timing-repair buffers (rebuffer) by the signal they carry", file=out)
    driver_of = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.startswith(("A_DOUT", "B_DOUT")):
                driver_of[net] = name
    signals = collections.defaultdict(lambda: [0, 0.0])
    rebuffers = [name for name in cells if name.startswith("rebuffer")]
    for name in rebuffers:
        source = name
        for _ in range(200):
            cell, pins = cells[source]
            if not (source == name or BUFFER_CELL.match(cell) or source.startswith("rebuffer")):
                break
            net = pins.get("A")
            if net is None or net not in driver_of:
                break
            source = driver_of[net]
        key = register_name(source) if not source.startswith("rebuffer") else "(a port)"
        signals[key][0] += 1
        signals[key][1] += power[name][3]
    whole = sum(value[1] for value in signals.values())
    print(f"  {len(rebuffers)} cells, {whole * 1e3:.3f} mW; the 20 signals with the most power:", file=out)
    print("  cells  power (mW)  driving cell (register or logic)", file=out)
    for key, (count, watts) in sorted(signals.items(), key=lambda item: -item[1][1])[:20]:
        print(f"  {count:5d}  {milliwatts(watts)}  {key}", file=out)
    print("", file=out)


def activity_of_net(activity, instance, pin):
    try:
        return activity.pin(instance, pin)[0]
    except SystemExit:
        return 0.0


def main():
    parser = argparse.ArgumentParser(description="Power of a layout by cause")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-map", required=True)
    parser.add_argument("--lib", action="append", required=True,
                        help="Liberty of the SRAMs and of the standard cells, at the power's corner")
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("LOAD", "POWER", "ACTIVITY"))
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    cells, connections = read_netlist(arguments.netlist)
    rows = read_clock_map(arguments.clock_map)
    models, caps = {}, {}
    cell_caps = {}
    masters = {row["master"] for row in rows.values()}
    for path in arguments.lib:
        if os.path.basename(path).startswith("RM_") or "macro" in os.path.basename(path):
            found, found_caps = read_macro_power(path)
            models.update(found)
            caps.update(found_caps)
        else:
            cell_caps.update(read_cell_caps(path, masters))
    needed = {cell for cell, _ in cells.values() if cell.startswith("RM_")}
    if needed - set(models):
        sys.exit(f"no Liberty power for {', '.join(sorted(needed - set(models)))}")
    if arguments.title:
        print(arguments.title + "\n")
    for label, power_path, activity_path in arguments.run:
        power = read_power(power_path)
        activity = Activity(activity_path, connections)
        breakdown(label, power, activity, cells, connections, rows, models, caps, cell_caps, sys.stdout)
    print("POWER BREAKDOWN DONE")


if __name__ == "__main__":
    main()
