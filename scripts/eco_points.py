#!/usr/bin/env python3
# =============================================================================
# eco_points.py : new gates between changed points and base nets
# =============================================================================

import argparse
import json
import random
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllrq", "sg13g2_dlhq", "sg13g2_slgcp", "sg13g2_lgcp", "RM_")
HELD_LOW = ("scan_en", "test_mode")
WIDTH = 4096
MASK = (1 << WIDTH) - 1


# -----------------------------------------------------------------------------
# Library and netlists
# -----------------------------------------------------------------------------

def read_functions(path):
    functions = {}
    cell = pin = None
    direction = {}
    for line in open(path):
        cell_match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if cell_match:
            cell, pin = cell_match.group(1), None
            continue
        pin_match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if pin_match:
            pin = pin_match.group(1)
            continue
        if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
            direction[(cell, pin)] = "output"
        function = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
        if cell and pin and function:
            functions.setdefault(cell, {})[pin] = function.group(1)
    return {cell: {pin: function for pin, function in pins.items()
                   if direction.get((cell, pin)) == "output" and re.fullmatch(r"[A-Z0-9_!*+^() ]+", function)}
            for cell, pins in functions.items()}


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"v['\1']", expression)
    return expression


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", module, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), {p: n.lstrip("\\").strip() for p, n in pins.items()})
    ports = re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module, re.M)
    inputs = []
    for high, low, name in ports:
        if high:
            inputs += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            inputs.append(name)
    assigns = {left.lstrip("\\").strip(): right.lstrip("\\").strip()
               for left, right in re.findall(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", module, re.M)}
    return cells, inputs, assigns


def register_key(name):
    return re.sub(r"\$_\w+$", "", name)


# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------

def signatures(cells, inputs, assigns, functions, seeds, extra_free=()):
    values = {"1'b0": 0, "1'b1": MASK}
    drivers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (kind.startswith("RM_") and pin.startswith("A_DOUT") or pin.startswith("B_DOUT")):
                drivers[net] = (name, pin)

    def seed(key):
        if key not in seeds:
            seeds[key] = random.Random(key).getrandbits(WIDTH)
        return seeds[key]

    for port in inputs:
        values[port] = 0 if port in HELD_LOW else seed("port " + port)
    for name, (kind, pins) in cells.items():
        if kind.startswith(SEQUENTIAL):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                    polarity = MASK if pin == "Q_N" else 0
                    values[net] = seed(f"register {register_key(name)} {'Q' if pin == 'Q_N' else pin}") ^ polarity
        elif kind == "sg13g2_tielo":
            values[pins["L_LO"]] = 0
        elif kind == "sg13g2_tiehi":
            values[pins["L_HI"]] = MASK

    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        if net in assigns:
            values[net] = value(assigns[net])
            return values[net]
        if net not in drivers:
            values[net] = seed("undriven " + net)
            return values[net]
        name, pin = drivers[net]
        kind, pins = cells[name]
        function = functions.get(kind, {}).get(pin)
        if function is None:
            values[net] = seed(f"cell {name} {pin}")
            return values[net]
        inputs_of = {p: value(n) for p, n in pins.items() if p not in OUTPUT_PINS}
        values[net] = eval(python_expression(function), {}, {"v": inputs_of}) & MASK
        return values[net]

    for net in list(drivers) + list(assigns):
        value(net)
    return values, drivers


# -----------------------------------------------------------------------------
# Points and new gates
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base netlist (the final layout's)")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--point", action="append", default=[], help="INSTANCE/PIN of the patched netlist")
    parser.add_argument("--exclude", default="spare_", help="base cells whose nets are never cut points")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.lib)
    seeds = {}
    base_cells, base_inputs, base_assigns = read_netlist(arguments.base)
    patched_cells, patched_inputs, patched_assigns = read_netlist(arguments.patched)
    base_values, base_drivers = signatures(base_cells, base_inputs, base_assigns, functions, seeds)
    patched_values, patched_drivers = signatures(patched_cells, patched_inputs, patched_assigns, functions, seeds)

    # Base nets by signature, spares and constants left out
    by_signature = {}
    for net, signature in base_values.items():
        driver = base_drivers.get(net)
        if driver and driver[0].startswith(arguments.exclude):
            continue
        if signature in (0, MASK) or net.startswith("1'b"):
            continue
        by_signature.setdefault(signature, []).append(net)

    new_gates = {}
    cuts = {}

    def walk(net):
        signature = patched_values.get(net)
        if net in cuts or signature is None:
            return
        for polarity, key in (("same", signature), ("inverted", signature ^ MASK)):
            if key in by_signature:
                cuts[net] = {"polarity": polarity, "base_nets": sorted(by_signature[key])[:40],
                             "base_net_count": len(by_signature[key])}
                return
        driver = patched_drivers.get(net)
        if driver is None:
            cuts[net] = {"polarity": "none", "base_nets": [], "base_net_count": 0, "note": "port or constant"}
            return
        name, pin = driver
        kind, pins = patched_cells[name]
        if kind.startswith(SEQUENTIAL):
            cuts[net] = {"polarity": "new register", "register": name, "base_nets": [], "base_net_count": 0}
            return
        if name in new_gates:
            return
        new_gates[name] = {"cell": kind, "output": pin, "pins": pins,
                           "function": functions.get(kind, {}).get(pin)}
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                walk(input_net)

    points = {}
    for point in arguments.point:
        instance, pin = point.rsplit("/", 1)
        if instance not in patched_cells:
            print(f"FAILED eco points: {instance} is not in the patched netlist")
            return 1
        net = patched_cells[instance][1][pin]
        points[point] = net
        walk(net)

    report = {"points": points, "new_gates": new_gates, "cuts": cuts,
              "vectors": WIDTH}
    with open(arguments.out, "w") as handle:
        json.dump(report, handle, indent=2)
    print(f"eco points: {len(points)} points, {len(new_gates)} new gates, {len(cuts)} cut nets")
    for name, gate in new_gates.items():
        print(f"  gate {name} {gate['cell']} {gate['pins']}")
    for net, cut in cuts.items():
        print(f"  cut {net}: {cut['polarity']} {cut['base_net_count']} base nets {cut['base_nets'][:4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
