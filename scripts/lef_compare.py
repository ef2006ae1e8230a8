#!/usr/bin/env python3
# =============================================================================
# lef_compare.py : outline and signal pins of two LEF abstracts
# =============================================================================

import argparse
import json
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


def read_any(path):
    if path.endswith(".json"):
        with open(path) as handle:
            summary = json.load(handle)
        return summary["size"], summary["pins"]
    return read_abstract(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF, or a summary written by --summary")
    parser.add_argument("candidate", nargs="?")
    parser.add_argument("--summary", help="write the reference's outline and signal pins to this JSON file")
    parser.add_argument("--note", default="", help="where the summarized LEF came from, kept in the summary")
    arguments = parser.parse_args()

    if arguments.summary:
        size, pins = read_abstract(arguments.reference)
        if size is None or not pins:
            print(f"lef compare: no outline or signal pin in {arguments.reference}")
            return 1
        with open(arguments.summary, "w") as handle:
            json.dump({"generated_by": "scripts/lef_compare.py --summary", "source": arguments.note,
                       "size": size, "pins": pins},
                      handle, indent=1, sort_keys=True)
            handle.write("\n")
        print(f"lef compare: wrote {arguments.summary}, outline {size}, {len(pins)} signal pins")
        return 0
    if arguments.candidate is None:
        parser.error("a candidate LEF is needed")

    reference_size, reference_pins = read_any(arguments.reference)
    size, pins = read_any(arguments.candidate)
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
