#!/usr/bin/env python3
# =============================================================================
# readback_compare.py : model port arcs against the block's port budgets
# =============================================================================

import argparse
import csv
import fnmatch
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+([-0-9.]+)\s+-clock\s+\[get_clocks\s+\{(\w+)\}\]\s+"
                   r"-(max|min)\s+-add_delay\s+(?:-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]\s+)?"
                   r"\[get_ports\s+\{([^}]+)\}\]\s*$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)\s")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+(\w+)\s*$")
DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$")
OTHER_FILE = re.compile(r"^(source|read_sdc|include)\s")


class ReadError(Exception):
    pass


# -----------------------------------------------------------------------------
# Port budgets of the constraints
# -----------------------------------------------------------------------------

# The constraints are those that the timer wrote from the final layout, with
# one delay statement for each port and bound.
def read_budgets(path, patterns):
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()

    periods = {}
    uncertainty = {}
    derate = {}
    references = {}
    ports = {}
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            if OTHER_FILE.match(line):
                raise ReadError("the constraints read another file")
            match = CLOCK.match(line)
            if match:
                periods[match.group(1)] = float(match.group(2))
                continue
            match = UNCERTAINTY.match(line)
            if match:
                uncertainty.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
                continue
            match = DERATE.match(line)
            if match:
                derate[match.group(1)] = float(match.group(2))
                continue
            if line.startswith(("set_input_delay", "set_output_delay")):
                match = DELAY.match(line)
                if not match:
                    raise ReadError("unread external delay")
                command, value, clock_name, side, reference, port = match.groups()
                direction = "input" if command == "set_input_delay" else "output"
                entry = ports.setdefault(port, {"direction": direction, "clock": clock_name})
                if entry["clock"] != clock_name:
                    raise ReadError(f"{port} has delays to {entry['clock']} and {clock_name}")
                if side in entry:
                    raise ReadError(f"{port} has two -{side} delays")
                entry[side] = float(value)
                if reference:
                    references.setdefault(clock_name, set()).add(reference)
        except ReadError as error:
            raise ReadError(f"{path}:{number}: {error}: {line}")

    # Ports of one group of the specification share their budgets. The
    # others are grouped by name where their budgets are equal.
    groups = {}
    for port, entry in sorted(ports.items()):
        if "max" not in entry or "min" not in entry:
            raise ReadError(f"{path}: {port} lacks a -max or -min delay")
        if entry["clock"] not in periods:
            raise ReadError(f"{path}: {port} is timed to {entry['clock']}, which has no create_clock")
        pattern = next((pattern for pattern in patterns if fnmatch.fnmatchcase(port, pattern)), None)
        key = (pattern,) if pattern else (entry["direction"], entry["clock"], entry["min"], entry["max"])
        key += (entry["direction"],)
        group = groups.setdefault(key, {"direction": entry["direction"], "clock": entry["clock"],
                                        "min": entry["min"], "max": entry["max"], "patterns": set()})
        if (group["clock"], group["min"], group["max"]) != (entry["clock"], entry["min"], entry["max"]):
            raise ReadError(f"{path}: {port} has other budgets than the rest of {pattern}")
        group["patterns"].add(pattern or re.sub(r"\[\d+\]$", "", port))
    for group in groups.values():
        group["patterns"] = sorted(group["patterns"])
        group["label"] = ",".join(group["patterns"]) + ":" + group["direction"]

    for clock in periods:
        if set(uncertainty.get(clock, {})) != {"setup", "hold"}:
            raise ReadError(f"{path}: no setup and hold uncertainty for {clock}")
    if set(derate) != {"early", "late"}:
        raise ReadError(f"{path}: no early and late derate")
    for clock, pins in references.items():
        if len(pins) != 1:
            raise ReadError(f"{path}: the budgets of {clock} count from {len(pins)} reference pins")
    references = {clock: pins.pop() for clock, pins in references.items()}
    order = {pattern: index for index, pattern in enumerate(patterns)}
    ordered = sorted(groups.values(), key=lambda group: (order.get(group["patterns"][0], len(order)),
                                                          group["clock"], group["label"]))
    return periods, uncertainty, derate, references, ordered


# -----------------------------------------------------------------------------
# Arcs of the model
# -----------------------------------------------------------------------------

def read_arcs(path):
    arcs = {}
    insertion = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            values = {key: float(row[key]) for key in ("window_ns", "model_ns", "slack_ns")}
            if row["direction"] == "clock":
                insertion[(row["clock"], row["check"])] = values["model_ns"]
                continue
            port = arcs.setdefault(row["port"], {"direction": row["direction"], "clock": row["clock"], "checks": {}})
            port["checks"][row["check"]] = values
    if not arcs:
        raise ReadError(f"{path} holds no port arcs")
    return arcs, insertion


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# Each figure is taken from the block's registers, as the budgets are. The
# model's arcs count from its clock pin and its latest clock insertion is
# the late arrival at the registers, so the early arrival is that times the
# ratio of the derates. Launching checks (input setup, output hold) take the
# late arrival and capturing checks (input hold, output setup) the early one.
def port_margins(port, group, late, early, uncertainty):
    checks = port["checks"]
    if group["direction"] == "input":
        if "setup" not in checks or "hold" not in checks:
            return None
        setup = checks["setup"]
        hold = checks["hold"]
        setup_register = setup["model_ns"] + late
        hold_register = hold["model_ns"] - early
        return [
            ("setup", setup["model_ns"], late, setup_register, group["max"], setup["window_ns"],
             setup["window_ns"] - uncertainty["setup"] - group["max"] - setup_register),
            ("hold", hold["model_ns"], early, hold_register, group["min"], hold["window_ns"],
             group["min"] + hold["window_ns"] - uncertainty["hold"] - hold_register),
        ]
    if "clock_to_output_max" not in checks or "clock_to_output_min" not in checks:
        return None
    slowest = checks["clock_to_output_max"]
    fastest = checks["clock_to_output_min"]
    slowest_register = slowest["model_ns"] - early
    fastest_register = fastest["model_ns"] - late
    return [
        ("clock_to_output_max", slowest["model_ns"], early, slowest_register, group["max"], slowest["window_ns"],
         slowest["window_ns"] - uncertainty["setup"] - group["max"] - slowest_register),
        ("clock_to_output_min", fastest["model_ns"], late, fastest_register, group["min"], fastest["window_ns"],
         fastest_register + fastest["window_ns"] + group["min"] - uncertainty["hold"]),
    ]


def compare(groups, corner, arcs, insertion_table, uncertainty, derate, problems):
    results = []
    for group in groups:
        members = [name for name, port in arcs.items()
                   if port["direction"] == group["direction"]
                   and any(fnmatch.fnmatchcase(name, pattern) for pattern in group["patterns"])]
        if not members:
            problems.append(f"{corner}: the model has no arcs for {group['label']}")
            continue
        key = (group["clock"], "insertion_max")
        if key not in insertion_table:
            problems.append(f"{corner}: the model gives no insertion delay of {group['clock']}")
            continue
        late = insertion_table[key]
        early = late * derate["early"] / derate["late"]
        worst = {}
        for name in members:
            port = arcs[name]
            if port["clock"] != group["clock"]:
                problems.append(f"{corner}: {name} is timed to {port['clock']} in the model and to {group['clock']} "
                                f"in the constraints")
                continue
            margins = port_margins(port, group, late, early, uncertainty[group["clock"]])
            if margins is None:
                problems.append(f"{corner}: {name} lacks an arc of {group['label']}")
                continue
            for check, pin_arc, insertion, register_arc, budget, window, margin in margins:
                if check not in worst or margin < worst[check][-1]:
                    worst[check] = (name, pin_arc, insertion, register_arc, budget, window, margin)
        for check, (name, pin_arc, insertion, register_arc, budget, window, margin) in worst.items():
            results.append({"group": group, "corner": corner, "check": check, "port": name, "pin_arc": pin_arc,
                            "insertion": insertion, "register_arc": register_arc, "budget": budget,
                            "window": window, "margin": margin, "fits": margin >= 0.0, "ports": len(members)})
    return results


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


CHECK_NAMES = {"setup": "setup", "hold": "hold", "clock_to_output_max": "clock to output, max",
               "clock_to_output_min": "clock to output, min"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", action="append", required=True, help="CORNER=FILE of the handed-off constraints")
    parser.add_argument("--arcs", action="append", required=True, help="CORNER=FILE from the read-back")
    parser.add_argument("--group", action="append", default=[], help="port pattern of one group")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    problems = []
    results = []
    insertions = []
    reference_rows = []
    settings = set()
    unbudgeted = set()
    try:
        constraints = dict(entry.partition("=")[::2] for entry in arguments.sdc)
        for entry in arguments.arcs:
            corner, _, path = entry.partition("=")
            if corner not in constraints:
                raise ReadError(f"no constraints given for the {corner} corner")
            periods, uncertainty, derate, references, groups = read_budgets(constraints[corner], arguments.group)
            arcs, insertion_table = read_arcs(path)
            results += compare(groups, corner, arcs, insertion_table, uncertainty, derate, problems)
            for clock in sorted(periods):
                if (clock, "insertion_min") in insertion_table:
                    insertions.append([clock, corner, f"{insertion_table[(clock, 'insertion_min')]:.3f}",
                                       f"{insertion_table[(clock, 'insertion_max')]:.3f}"])
                reference_rows.append([clock, corner, references.get(clock, "none")])
                settings.add(f"{clock}: uncertainty {uncertainty[clock]['setup']:.2f} ns setup and "
                             f"{uncertainty[clock]['hold']:.2f} ns hold")
            settings.add(f"derates: {derate['early']:.2f} early and {derate['late']:.2f} late")
            for name, port in arcs.items():
                if not any(port["direction"] == group["direction"]
                           and any(fnmatch.fnmatchcase(name, pattern) for pattern in group["patterns"])
                           for group in groups):
                    unbudgeted.add(re.sub(r"\[\d+\]$", "", name))
    except (ReadError, OSError, KeyError, ValueError) as error:
        print(f"FAILED readback compare: {error}")
        return 1

    rows = []
    for result in results:
        group = result["group"]
        rows.append([group["label"].replace(",", ", "), group["clock"], CHECK_NAMES[result["check"]], result["corner"],
                     f"{result['pin_arc']:.3f}", f"{result['insertion']:.3f}", f"{result['register_arc']:.3f}",
                     f"{result['budget']:.2f}", f"{result['window']:.2f}", f"{result['margin']:+.3f}",
                     "fits" if result["fits"] else "FAILS"])
    headers = ["Ports", "Clock", "Check", "Corner", "Pin arc", "Insertion", "Register arc", "Budget", "Window",
               "Margin", "Result"]
    text = [table(headers, rows), "",
            "Constraints: " + ", ".join(sorted(settings)) + ".", "",
            table(["Clock", "Corner", "Insertion, min", "Insertion, max"], insertions), "",
            table(["Clock", "Corner", "Budgets count from"], reference_rows)]
    if unbudgeted:
        text += ["", "Ports with arcs and no port budget: " + ", ".join(sorted(unbudgeted)) + "."]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    print()

    for result in results:
        verdict = "PASS" if result["fits"] else "FAIL"
        print(f"{verdict} {result['group']['label']} {result['corner']} {result['check']} "
              f"margin {result['margin']:+.3f} ns at {result['port']}")
    for problem in problems:
        print(f"FAIL {problem}")
    failed = bool(problems) or not all(result["fits"] for result in results)
    print("readback: FAILED" if failed else "readback: every port group fits its budget")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
