#!/usr/bin/env python3
# =============================================================================
# lef_compare.py : outline and signal pins of two LEF abstracts
# =============================================================================

import argparse
import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shapes = re.findall(r"^\s*(LAYER\s+\S+|RECT\s+[^;]+|DIRECTION\s+\S+)\s*;?", body, re.M)
        pins[name] = [" ".join(shape.split()) for shape in shapes]
    return (size.group(1) if size else None), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    reference_size, reference_pins = read_abstract(arguments.reference)
    size, pins = read_abstract(arguments.candidate)
    differences = []
    if reference_size is None or size != reference_size:
        differences.append(f"outline {size} against {reference_size}")
    for name in sorted(set(reference_pins) | set(pins)):
        if reference_pins.get(name) != pins.get(name):
            differences.append(f"pin {name}")
    if not reference_pins:
        differences.append("no signal pin in the reference")
    for line in differences[:10]:
        print("  differs: " + line)
    verdict = "FAIL" if differences else "PASS"
    print(f"lef compare {verdict}: outline {size}, {len(pins)} signal pins, {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
