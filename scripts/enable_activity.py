#!/usr/bin/env python3
# =============================================================================
# enable_activity.py : clock-gate enables and gated flops of a netlist
# =============================================================================

import argparse
import os
import json
import math
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"sg13g2_s?df")
PASS_PINS = ("X", "Y")
# The product's bench (BENCH_TOP from make) holds the design as dut.
BENCH_TOP = os.environ.get("BENCH_TOP", "band_compressor_tb") + ".dut"

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-Fxz]+|[(),;.{}\[\]:]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def read_instances(path):
    """Returns (cell, instance, {pin: net}) for every instance of the top."""
    instances = []
    stream = list(tokens(open(path).read()))
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    index = 0
    while index < len(stream):
        word = stream[index]
        if word in keywords:
            while index < len(stream) and stream[index] not in (";", "endmodule"):
                index += 1
            index += 1
            continue
        if index + 2 < len(stream) and stream[index + 2] == "(":
            cell, name = word, stream[index + 1]
            index += 3
            pins = {}
            while stream[index] != ")":
                if stream[index] == ".":
                    pin = stream[index + 1]
                    index += 3
                    net = []
                    depth = 1
                    while True:
                        if stream[index] == "(":
                            depth += 1
                        elif stream[index] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        net.append(stream[index])
                        index += 1
                    pins[pin] = "".join(net)
                index += 1
            instances.append((cell, name, pins))
            index += 2
            continue
        index += 1
    return instances


def clock_tree(instances, root):
    """Follows the core clock from the root port through buffers, inverters,
    the test mux and clock gates, and returns the gates with their upstream
    gate and the flops with their nearest gate (None when ungated)."""
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin, pins))

    gates = {}
    flops = {}
    visited = set()
    pending = [(root, None)]
    while pending:
        net, gate = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for cell, name, pin, pins in loads.get(net, []):
            if cell == GATE_CELL and pin == "CLK":
                gates[name] = {"upstream": gate, "enable": pins["GATE"],
                               "test_enable": pins["SCE"]}
                pending.append((pins["GCLK"], name))
            elif FLOP_CELL.match(cell):
                if pin == "CLK":
                    flops[name] = gate
            elif cell.startswith("RM_"):
                continue
            else:
                for output in PASS_PINS:
                    if output in pins:
                        pending.append((pins[output], gate))
    return gates, flops


def escaped(name):
    return name + " " if name.startswith("\\") else name


# -----------------------------------------------------------------------------
# Probe
# -----------------------------------------------------------------------------

# The probe samples every gate's GATE and SCE pins on the falling clock
# edge, which is the value that its latch passes to the next rising edge.
def write_probe(tree, path):
    names = sorted(tree["gates"])
    lines = ["`timescale 1ns/1ps", "", "module enable_probe;", "",
             f"  logic [{len(names) - 1}:0] enables;",
             f"  logic [{len(names) - 1}:0] previous = 'x;",
             "  longint cycle = 0;",
             "  integer trace;",
             "  string  trace_name = \"enable_trace.txt\";", "",
             "  initial begin",
             "    void'($value$plusargs(\"enable_trace=%s\", trace_name));",
             "    trace = $fopen(trace_name, \"w\");",
             "  end", ""]
    lines.append(f"  always @(negedge {BENCH_TOP}.clk) begin")
    for bit, name in enumerate(names):
        cell = f"{BENCH_TOP}.{escaped(name)}"
        lines.append(f"    enables[{bit}] = {cell}.GATE | {cell}.SCE;")
    lines += ["    if (enables !== previous)",
              "      $fdisplay(trace, \"%0d %0.3f %b\", cycle, $realtime, enables);",
              "    previous = enables;",
              "    cycle++;",
              "  end", "",
              "  final",
              "    $fdisplay(trace, \"%0d %0.3f end\", cycle, $realtime);", "",
              "endmodule"]
    open(path, "w").write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def read_trace(path, width):
    """Returns a list of (cycle, time_ns, bits) changes, bit 0 first."""
    changes = []
    for line in open(path):
        cycle, time, value = line.split()
        if value == "end":
            changes.append((int(cycle), float(time), None))
        else:
            bits = [value[width - 1 - bit] == "1" for bit in range(width)]
            changes.append((int(cycle), float(time), bits))
    return changes


def read_window(log_path, prefix):
    figures = {}
    passed = False
    for line in open(log_path):
        fields = line.split()
        if fields[:1] == ["FIGURE"] and len(fields) == 3:
            figures[fields[1]] = float(fields[2])
        if line.strip() == "BENCH PASS":
            passed = True
    return figures.get(f"{prefix}_start_ns"), figures.get(f"{prefix}_end_ns"), passed


def duties(tree, changes, start_ns, end_ns):
    """Fraction of core-clock cycles in the window with each gate's own
    enable high, and with every gate on its path enabled."""
    names = sorted(tree["gates"])
    position = {name: bit for bit, name in enumerate(names)}
    own = {name: 0 for name in names}
    effective = {name: 0 for name in names}

    reference_cycle, reference_ns, _ = changes[0]
    period = tree["period_ns"]

    def cycle_at(time_ns):
        return reference_cycle + math.ceil((time_ns - reference_ns) / period)

    first = cycle_at(start_ns) if start_ns is not None else changes[0][0]
    last = cycle_at(end_ns) + 1 if end_ns is not None else changes[-1][0]

    cycles = 0
    for (cycle, _, bits), (next_cycle, _, _) in zip(changes, changes[1:]):
        count = min(next_cycle, last) - max(cycle, first)
        if bits is None or count <= 0:
            continue
        cycles += count
        for name in names:
            if bits[position[name]]:
                own[name] += count
            gate = name
            while gate is not None and bits[position[gate]]:
                gate = tree["gates"][gate]["upstream"]
            if gate is None:
                effective[name] += count
    if cycles == 0:
        return 0, {}, {}
    return (cycles, {name: own[name] / cycles for name in names},
            {name: effective[name] / cycles for name in names})


def report(tree, runs):
    flops = tree["flops"]
    total = len(flops)
    behind = {}
    for flop, gate in flops.items():
        behind[gate] = behind.get(gate, 0) + 1
    gated = total - behind.get(None, 0)
    unit_gated = sum(1 for gate in flops.values()
                     if gate is not None and tree["gates"][gate]["upstream"] is not None)

    results = []
    for label, trace_path, log_path in runs:
        changes = read_trace(trace_path, len(tree["gates"]))
        start_ns, end_ns, passed = read_window(log_path, label)
        cycles, own, effective = duties(tree, changes, start_ns, end_ns)
        clocked = behind.get(None, 0)
        clocked += sum(count * effective.get(gate, 1.0)
                       for gate, count in behind.items() if gate is not None)
        results.append((label, cycles, start_ns, end_ns, passed, own, effective,
                        clocked / total if total else 0.0))

    # Per gate
    print(f"{'Gate':<64} {'Upstream':<24} {'Flops':>6}"
          + "".join(f" {label + ' own':>14} {label + ' eff':>14}" for label, *_ in results))
    for name in sorted(tree["gates"], key=lambda gate: -behind.get(gate, 0)):
        upstream = tree["gates"][name]["upstream"] or "-"
        row = f"{name.lstrip(chr(92)):<64} {upstream.lstrip(chr(92)):<24} {behind.get(name, 0):>6}"
        for _, _, _, _, _, own, effective, _ in results:
            row += f" {own.get(name, 0.0):>14.3f} {effective.get(name, 0.0):>14.3f}"
        print(row)
    print(f"{'(ungated)':<64} {'-':<24} {behind.get(None, 0):>6}")
    print()

    # Summary
    print(f"FIGURE core_clock_flops {total}")
    print(f"FIGURE clock_gates {len(tree['gates'])}")
    print(f"FIGURE gated_flop_share {gated / total if total else 0.0:.3f}")
    print(f"FIGURE unit_gated_flop_share {unit_gated / total if total else 0.0:.3f}")
    for label, cycles, start_ns, end_ns, passed, _, _, fraction in results:
        window = "whole run" if start_ns is None else f"{start_ns:.0f} to {end_ns:.0f} ns"
        print(f"NOTE {label}: {cycles} core-clock cycles ({window}), bench "
              + ("passed" if passed else "FAILED on this netlist"))
        print(f"FIGURE {label}_clocked_flop_fraction {fraction:.3f}")
    failed = [label for label, _, _, _, passed, _, _, _ in results if not passed]
    return (gated / total if total else 0.0), failed


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock-gate enables and gated flops")
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("prepare", help="map the gates and write the probe")
    prepare.add_argument("netlist")
    prepare.add_argument("--clock", default="clk")
    prepare.add_argument("--map", required=True)
    prepare.add_argument("--probe", required=True)
    prepare.add_argument("--period-ns", type=float, default=8.33)

    summary = commands.add_parser("report", help="duties and clocked-flop fractions")
    summary.add_argument("--map", required=True)
    summary.add_argument("--run", nargs=3, action="append", required=True,
                         metavar=("LABEL", "TRACE", "LOG"))
    summary.add_argument("--min-share", type=float, default=0.9)

    arguments = parser.parse_args()

    if arguments.command == "prepare":
        gates, flops = clock_tree(read_instances(arguments.netlist), arguments.clock)
        if not gates:
            sys.exit(f"no {GATE_CELL} on the clock {arguments.clock}")
        tree = {"gates": gates, "flops": flops, "period_ns": arguments.period_ns}
        json.dump(tree, open(arguments.map, "w"), indent=1)
        write_probe(tree, arguments.probe)
        print(f"NOTE {len(gates)} clock gates and {len(flops)} flops on {arguments.clock}")
        return

    tree = json.load(open(arguments.map))
    share, failed = report(tree, arguments.run)
    status = 0
    if share < arguments.min_share:
        print(f"FAIL gated flop share {share:.3f} is below {arguments.min_share:.2f}")
        status = 1
    # Duties from a run whose bench failed describe a broken netlist
    for label in failed:
        print(f"FAIL the bench failed on this netlist in the {label} run")
        status = 1
    if status:
        sys.exit(status)
    print("PASS")


if __name__ == "__main__":
    main()
