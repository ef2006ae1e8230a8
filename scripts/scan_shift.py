#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : inputs of the scan shift run
# =============================================================================

import argparse
import os
import re
import sys

# Flops and latches whose outputs get a delay in the run's copy of the models
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr\w*|dl\w*)$")
OUTPUT = re.compile(r"^(\s*)(buf|not)\s*\(\s*(Q|Q_N)\s*,", re.M)


def read_chains(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[2])
    return [lengths[chain] for chain in sorted(lengths)]


# The kit's models have no delay once their specify blocks are off. A flop
# behind more gates in the clock path then takes its neighbour's new value
# in the same edge, so every flop and latch output is delayed by 100 ps.
def delayed_models(source, target):
    with open(source) as handle:
        text = handle.read()
    parts = re.split(r"(?=^module\s)", text, flags=re.M)
    changed = 0
    for index, part in enumerate(parts):
        match = re.match(r"module\s+(\w+)", part)
        if match and SEQUENTIAL.match(match.group(1)):
            part, count = OUTPUT.subn(r"\1\2 #0.1 (\3,", part)
            parts[index] = part
            changed += count
    with open(target, "w") as handle:
        handle.write("".join(parts))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--macros", required=True, nargs="+")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    lengths = read_chains(arguments.chains)
    if not lengths:
        print("scan shift: no chains in %s" % arguments.chains)
        return 1

    models = []
    outputs = 0
    for source in arguments.cells:
        target = os.path.join(out, os.path.basename(source))
        outputs += delayed_models(source, target)
        models.append(target)

    with open(os.path.join(out, "files.f"), "w") as handle:
        for path in [arguments.netlist] + models + arguments.macros + [arguments.bench]:
            handle.write(os.path.abspath(path) + "\n")
        for chain, length in enumerate(lengths):
            handle.write("+length%d=%d\n" % (chain, length))

    print("scan shift: %d chains of %s flops, %d cell outputs delayed"
          % (len(lengths), " ".join(str(length) for length in lengths), outputs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
