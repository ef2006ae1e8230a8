#!/usr/bin/env python3
# =============================================================================
# reset_depth.py : buffers between the core reset source and each pin
# =============================================================================

import argparse
import collections
import sys

import power_breakdown

RESET_PINS = {"RESET_B", "SET_B"}
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def main():
    parser = argparse.ArgumentParser(description="reset tree depth of each reset pin")
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells, _ = power_breakdown.read_netlist(arguments.netlist)
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO"):
                driver[net] = name

    # The first cell ahead of each reset pin that is no buffer, and the
    # buffers on the way to it
    depths = collections.defaultdict(collections.Counter)
    for name, (cell, cell_pins) in cells.items():
        for pin in RESET_PINS & set(cell_pins):
            net = cell_pins[pin]
            count = 0
            while net in driver and cells[driver[net]][0].startswith(BUFFER_PREFIXES):
                count += 1
                net = cells[driver[net]][1].get("A")
            if net in driver:
                depths[driver[net]][count] += 1

    # The core reset is the source that reaches the most pins
    if not depths:
        sys.exit("no reset pin has a driver")
    source = max(depths, key=lambda name: sum(depths[name].values()))
    counts = depths[source]
    pins = sum(counts.values())

    with open(arguments.report, "w") as report:
        report.write(f"reset pins reached from {source} ({cells[source][0]}): {pins}\n")
        report.write("buffers from the source, pins: "
                     + ", ".join(f"{depth}:{counts[depth]}" for depth in sorted(counts)) + "\n")
        deep = sum(count for depth, count in counts.items() if depth >= 10)
        report.write(f"pins 10 or more buffers from the source: {deep}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
