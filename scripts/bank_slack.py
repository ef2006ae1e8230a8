#!/usr/bin/env python3
# =============================================================================
# bank_slack.py : read and input slack of each SRAM macro
# =============================================================================
import argparse
import re
import sys

MACRO = re.compile(r"^(u_\w+)\.(\w+)\[(\d+)\]\.\w+\.macro/(\w+)")
FIFO = re.compile(r"^(u_output_fifo)\.(buffer)\.macro/(\w+)")


def macro_of(pin):
    """Macro name and pin of an SRAM pin, or None."""
    match = MACRO.match(pin)
    if match:
        return "%s[%s]" % (match.group(2), match.group(3)), match.group(4)
    match = FIFO.match(pin)
    if match:
        return "output_buffer", match.group(3)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="path-class files, one per mode and corner")
    arguments = parser.parse_args()

    worst = {}
    for path in arguments.runs:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or line.startswith("side\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 4:
                    print("bank slack: line %d of %s cannot be read" % (number, path))
                    return 1
                side, slack, start, end = fields[0], float(fields[1]), fields[2], fields[3]
                for pin, kind in ((start, "read"), (end, "input")):
                    found = macro_of(pin)
                    if found is None:
                        continue
                    key = (found[0], kind, side)
                    worst[key] = min(worst.get(key, slack), slack)

    macros = sorted({key[0] for key in worst}, key=lambda name: (name.split("[")[0], name))
    if not macros:
        print("bank slack: no SRAM pin in the runs")
        return 1
    print("%-18s %12s %13s %12s" % ("macro", "read setup", "input setup", "input hold"))
    for name in macros:
        cells = [worst.get((name, kind, side)) for kind, side in (("read", "setup"), ("input", "setup"), ("input", "hold"))]
        print("%-18s %12s %13s %12s" % (name, *("%+.3f" % value if value is not None else "-" for value in cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
