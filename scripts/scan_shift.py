#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : inputs of the scan shift run
# =============================================================================

import argparse
import fnmatch
import os
import re
import sys

# Flops and latches whose outputs get a delay in the run's copy of the models
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr\w*|dl\w*)$")
OUTPUT = re.compile(r"^(\s*)(buf|not)\s*\(\s*(Q|Q_N)\s*,", re.M)

# Cell instances of the netlist and the net on a Q pin
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
Q_PIN = re.compile(r"\.Q\(\s*(\\\S+ |[^\s()]+)\s*\)")

# The same pattern as the hold exception of the shift constraints
SYNC_FIRST_STAGES = "u_jtag_tap.*_sync*.first_stage*"
TAP_STATE = re.compile(r"u_jtag_tap\.state\[(\d+)\]")
TAP_TDO = re.compile(r"u_jtag_tap\.tdo\W")
STATE_BITS = 4


def read_chains(path):
    lengths = {}
    last_flops = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[2])
                last_flops[int(fields[1])] = fields[4]
    chains = sorted(lengths)
    return [lengths[chain] for chain in chains], [last_flops[chain] for chain in chains]


# Flop name to the net on its Q pin
def read_flops(path):
    with open(path) as handle:
        text = handle.read()
    flops = {}
    for match in INSTANCE.finditer(text):
        pin = Q_PIN.search(match.group(3))
        if pin and SEQUENTIAL.match(match.group(1)):
            flops[match.group(2).lstrip("\\")] = pin.group(1)
    return flops


def reference(scope, net):
    return "%s.%s" % (scope, net)


# Include file of the bench: the nets that it disturbs, and the TAP state
def write_probes(path, flops, scan_flop):
    sync = sorted(name for name in flops if fnmatch.fnmatchcase(name, SYNC_FIRST_STAGES))
    state = {}
    for name in flops:
        match = TAP_STATE.match(name)
        if match:
            state[int(match.group(1))] = flops[name]
    tdo = [name for name in flops if TAP_TDO.match(name + " ")]

    if not sync:
        print("scan shift: no flop matches %s" % SYNC_FIRST_STAGES)
        return None
    if sorted(state) != list(range(STATE_BITS)):
        print("scan shift: TAP state flops %s, not 0 to %d" % (sorted(state), STATE_BITS - 1))
        return None
    if len(tdo) != 1 or scan_flop not in flops:
        print("scan shift: tdo flop %s, scan flop %s not found" % (tdo, scan_flop))
        return None

    groups = [("sync", sync), ("scan", [scan_flop]), ("tdo", tdo)]
    lines = ["// " + "=" * 75,
             "// scan_probes.svh : flops of the netlist disturbed by the shift run",
             "// " + "=" * 75,
             "",
             "localparam int SYNC_STAGES = %d;" % len(sync),
             "",
             "logic [SYNC_STAGES-1:0] disturb_value = '0;",
             ""]

    lines.append("// Undisturbed values, from the twin netlist")
    for group, names in groups:
        nets = ", ".join(reference("twin", flops[name]) for name in reversed(names))
        lines.append("wire [%d:0] %s_twin = {%s};" % (len(names) - 1, group, nets))
    lines.append("")

    lines.append("// TAP controller state")
    nets = ", ".join(reference("dut", state[bit]) for bit in reversed(range(STATE_BITS)))
    lines.append("wire [%d:0] tap_state = {%s};" % (STATE_BITS - 1, nets))
    lines.append("")

    for action in ("force", "release"):
        lines.append("task %s_group(string group);" % action)
        lines.append("  case (group)")
        for group, names in groups:
            lines.append('    "%s": begin' % group)
            for index, name in enumerate(names):
                target = reference("dut", flops[name])
                if action == "force":
                    lines.append("      force %s = disturb_value[%d];" % (target, index))
                else:
                    lines.append("      release %s;" % target)
            lines.append("    end")
        lines.append("  endcase")
        lines.append("endtask")
        lines.append("")

    lines.append("function automatic string group_flops(string group);")
    lines.append("  case (group)")
    for group, names in groups:
        lines.append('    "%s": return "%s";' % (group, " ".join(names)))
    lines.append('    default: return "";')
    lines.append("  endcase")
    lines.append("endfunction")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(sync)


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

    lengths, last_flops = read_chains(arguments.chains)
    if not lengths:
        print("scan shift: no chains in %s" % arguments.chains)
        return 1

    # The last flop of chain 0 stands for an observed flop in the check's test.
    flops = read_flops(arguments.netlist)
    stages = write_probes(os.path.join(out, "scan_probes.svh"), flops, last_flops[0])
    if stages is None:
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
        handle.write("+incdir+%s\n" % out)
        for chain, length in enumerate(lengths):
            handle.write("+length%d=%d\n" % (chain, length))

    print("scan shift: %d chains of %s flops, %d cell outputs delayed, %d synchronizer first stages"
          % (len(lengths), " ".join(str(length) for length in lengths), outputs, stages))
    return 0


if __name__ == "__main__":
    sys.exit(main())
