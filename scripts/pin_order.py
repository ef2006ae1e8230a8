#!/usr/bin/env python3
# =============================================================================
# pin_order.py : signal pins of two layouts by name, side and order
# =============================================================================
#
# A product with another outline keeps the released block's pins: the same
# names on the same edges, in the same order along each edge (Band
# compressor: block plan, section 12). Places along an edge may differ.
#
#   python3 scripts/pin_order.py REFERENCE CANDIDATE
#
# Each of REFERENCE and CANDIDATE is a DEF, a LEF abstract, or a LEF summary
# written by scripts/lef_compare.py --summary. A pin's edge is the die edge
# that its shape touches, and its order is its centre's place along that
# edge, west to east or south to north. Pins at the same place keep the
# order of their names.

import argparse
import json
import re
import sys

EDGES = ("west", "east", "south", "north")
TOLERANCE = 1e-3


def read_lef(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE in the LEF")
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        pins[name] = [tuple(float(v) for v in rect.split())
                      for rect in re.findall(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)", body)]
    return outline, pins


def read_summary(summary):
    width, height = (float(v) for v in re.match(r"([\d.]+)\s+BY\s+([\d.]+)", summary["size"]).groups())
    pins = {}
    for name, shapes in summary["pins"].items():
        # The summaries of scripts/lef_compare.py drop the closing bracket
        # of a bus bit's name.
        if name.count("[") > name.count("]"):
            name += "]"
        pins[name] = [tuple(float(v) for v in shape.split()[1:5]) for shape in shapes if shape.startswith("RECT")]
    return (0.0, 0.0, width, height), pins


def read_def(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError("no PINS in the DEF")
    pins = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"- (\S+) \+ NET", entry)
        if not match or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layers = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        shapes = []
        for (x0, y0, x1, y1), (x, y) in zip(layers, places):
            shapes.append(((float(x) + float(x0)) / units, (float(y) + float(y0)) / units,
                           (float(x) + float(x1)) / units, (float(y) + float(y1)) / units))
        pins.setdefault(match.group(1).replace("\\", ""), []).extend(shapes)
    return die, pins


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".json"):
        return read_summary(json.loads(text))
    if re.search(r"^DIEAREA", text, re.M):
        return read_def(text)
    return read_lef(text)


def edges_of(outline, pins):
    """{edge: [names in order along the edge]} and the pins on no edge."""
    placed = {edge: [] for edge in EDGES}
    astray = []
    for name, shapes in pins.items():
        found = set()
        for x0, y0, x1, y1 in shapes:
            touches = {"west": x0 <= outline[0] + TOLERANCE, "east": x1 >= outline[2] - TOLERANCE,
                       "south": y0 <= outline[1] + TOLERANCE, "north": y1 >= outline[3] - TOLERANCE}
            found |= {edge for edge, touch in touches.items() if touch}
        if len(found) != 1:
            astray.append(name)
            continue
        edge = found.pop()
        x0, y0, x1, y1 = shapes[0]
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        placed[edge].append((round(along, 3), name))
    return {edge: [name for _, name in sorted(items)] for edge, items in placed.items()}, astray


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    reference_outline, reference_pins = read_pins(arguments.reference)
    outline, pins = read_pins(arguments.candidate)
    reference_edges, reference_astray = edges_of(reference_outline, reference_pins)
    edges, astray = edges_of(outline, pins)

    problems = []
    if not reference_pins or not pins:
        problems.append("no signal pins read")
    for name in sorted(set(reference_pins) - set(pins)):
        problems.append("%s missing" % name)
    for name in sorted(set(pins) - set(reference_pins)):
        problems.append("%s not in the reference" % name)
    for name in sorted(set(reference_astray) | set(astray)):
        problems.append("%s on no single edge" % name)
    side = {name: edge for edge, names in reference_edges.items() for name in names}
    for edge in EDGES:
        for name in edges[edge]:
            if name in side and side[name] != edge:
                problems.append("%s on the %s edge, %s in the reference" % (name, edge, side[name]))
        common = [name for name in edges[edge] if side.get(name) == edge]
        expected = [name for name in reference_edges[edge] if name in common]
        if common != expected:
            first = next(index for index, (a, b) in enumerate(zip(common, expected)) if a != b)
            problems.append("%s edge out of order from pin %d: %s where the reference has %s"
                            % (edge, first + 1, common[first], expected[first]))

    for edge in EDGES:
        print("pin order: %-5s %3d pins, reference %3d" % (edge, len(edges[edge]), len(reference_edges[edge])))
    for problem in problems[:20]:
        print("pin order: " + problem)
    print("PIN ORDER %s: %d of %d signal pins, %d problems"
          % ("FAIL" if problems else "PASS", len(pins), len(reference_pins), len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
