#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains and their lengths from a netlist
# =============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return cells, drivers


# The scan enable tree: nets on a scan enable pin, and every net joined to
# them through buffers. Chain ends are gated with it.
def enable_nets(cells):
    nets = {pins["SCE"] for kind, pins in cells.values() if "SCE" in pins}
    buffers = [(pins["A"], pins["X"]) for kind, pins in cells.values()
               if re.match(r"sg13g2_(buf|dlygate)", kind) and "A" in pins and "X" in pins]
    grown = True
    while grown:
        grown = False
        for source, target in buffers:
            if (source in nets) != (target in nets):
                nets.update((source, target))
                grown = True
    return nets


def trace(cells, drivers, enables, out_net):
    flops = []
    net = out_net
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        kind, pins = cells[drivers[net]]
        if kind.startswith("sg13g2_sdf"):
            flops.append(drivers[net])
            net = pins["SCD"]
        elif "D" in pins:
            net = pins["D"]
        elif "A" in pins and "B" not in pins:
            net = pins["A"]
        else:
            inputs = [n for p, n in sorted(pins.items()) if p not in OUTPUTS and n not in enables]
            if len(inputs) != 1:
                raise ValueError(f"chain through {drivers[net]} ({kind}) has {len(inputs)} data inputs")
            net = inputs[0]
    flops.reverse()
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells, drivers = read_netlist(arguments.netlist)
    enables = enable_nets(cells)
    lines = []
    try:
        for chain in range(arguments.chains):
            flops = trace(cells, drivers, enables, f"scan_out[{chain}]")
            if not flops:
                raise ValueError(f"chain {chain} has no flop")
            lines.append(f"chain {chain} {len(flops)} {flops[0]} {flops[-1]}")
    except (KeyError, ValueError) as error:
        print(f"FAILED scan chains: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("scan chains: " + " ".join(line.split()[2] for line in lines) + " flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
