#!/usr/bin/env python3
# =============================================================================
# clock_pairs.py : clock-way differences of register pairs joined by paths
# =============================================================================
#
# The clock map bounds the cells by which the ways to two sinks differ over
# every pair of sinks, registers that no path joins included. This script
# counts only pairs that a data path joins: for every flop or latch of clk,
# the registers whose outputs reach its data pin through logic alone.

import argparse
import collections
import sys

import power_breakdown

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER_OUTPUTS = {"Q", "Q_N"}
DATA_PINS = {"D"}


def read_tree(path, clock):
    """Tree cells and register sinks of one clock, each with its driver."""
    driver = {}
    level = {}
    sinks = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        for number, line in enumerate(channel, 2):
            values = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(values) != len(header):
                sys.exit(f"{path}:{number}: unparsed line")
            if values["clock"] != clock:
                continue
            name = values["instance"].replace("\\", "")
            if values["kind"] in ("flop", "latch"):
                sinks[name] = (values["driver"].replace("\\", ""), int(values["level"]))
            elif values["kind"] in ("mux", "gate", "buffer", "inverter"):
                driver[name] = values["driver"].replace("\\", "")
                level[name] = int(values["level"])
    if not sinks:
        sys.exit(f"{path}: no registers on {clock}")
    return driver, level, sinks


def way(name, driver, clock):
    cells = []
    while name != clock:
        if name not in driver:
            sys.exit(f"tree cell {name} has no driver in the clock map")
        cells.append(name)
        name = driver[name]
    return cells


def main():
    parser = argparse.ArgumentParser(description="clock-way differences of joined register pairs")
    parser.add_argument("netlist")
    parser.add_argument("clock_map")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    driver, level, sinks = read_tree(arguments.clock_map, arguments.clock)
    cells, _ = power_breakdown.read_netlist(arguments.netlist)

    # Registers by index, and the bit set of sinks below each tree cell
    names = sorted(sinks)
    index = {name: number for number, name in enumerate(names)}
    below = collections.defaultdict(int)
    at_level = collections.defaultdict(int)
    ways = {}
    for name in names:
        leaf, sink_level = sinks[name]
        ways[name] = way(leaf, driver, arguments.clock)
        if len(ways[name]) != sink_level:
            sys.exit(f"{name}: {len(ways[name])} cells on its way against level {sink_level}")
        bit = 1 << index[name]
        at_level[sink_level] |= bit
        for cell in ways[name]:
            below[cell] |= bit

    # Driver of every net
    net_driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                net_driver[net] = (name, pin)

    # Registers whose outputs reach each net through logic alone
    sources = {}
    sys.setrecursionlimit(1000000)

    def reach(net):
        if net in sources:
            return sources[net]
        sources[net] = 0
        found = 0
        if net in net_driver:
            name, pin = net_driver[net]
            cell, pins = cells[name]
            if pin in REGISTER_OUTPUTS:
                found = (1 << index[name]) if name in index else 0
            elif pin in ("X", "Y"):
                for input_pin, input_net in pins.items():
                    if input_pin not in OUTPUT_PINS:
                        found |= reach(input_net)
        sources[net] = found
        return found

    # Worst pair for each register, by the deepest source under each of its
    # way's cells that is not under the next cell down
    levels = sorted(at_level, reverse=True)
    histogram = collections.Counter()
    worst = (-1, None, None)
    pairs = 0
    for name in names:
        cell, pins = cells.get(name, (None, {}))
        starts = 0
        for pin in DATA_PINS:
            if pin in pins:
                starts |= reach(pins[pin])
        if not starts:
            continue
        pairs += bin(starts).count("1")
        own_level = sinks[name][1]
        best = -1
        previous = 1 << index[name]
        chain = ways[name]
        for depth, tree_cell in enumerate(chain):
            common = len(chain) - depth
            here = starts & below[tree_cell] & ~previous
            previous = below[tree_cell]
            if here:
                deepest = next(sink_level for sink_level in levels if here & at_level[sink_level])
                best = max(best, own_level - common + deepest - common)
        here = starts & ~previous
        if here:
            deepest = next(sink_level for sink_level in levels if here & at_level[sink_level])
            best = max(best, own_level + deepest)
        if best < 0:
            best = 0
        histogram[best] += 1
        if best > worst[0]:
            worst = (best, name, starts)

    if worst[1] is None:
        sys.exit("no register pair is joined by a path")
    # Name one source of the worst pair
    target = worst[1]
    partner = None
    for name in names:
        if worst[2] >> index[name] & 1:
            common = len(set(ways[name]) & set(ways[target]))
            if len(ways[name]) + len(ways[target]) - 2 * common == worst[0]:
                partner = name
                break

    with open(arguments.report, "w") as report:
        report.write(f"clock {arguments.clock}: {len(names)} registers, {pairs} joined pairs\n")
        report.write("most cells by which the ways of a joined pair differ, registers by that count:\n")
        report.write("  " + ", ".join(f"{count}:{histogram[count]}" for count in sorted(histogram)) + "\n")
        report.write(f"worst pair: {partner} to {target}, {worst[0]} cells\n")
        report.write(f"FIGURE joined_pair_differ {worst[0]}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
