#!/usr/bin/env python3
# =============================================================================
# power_ratios.py : idle and white-band power against full load
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import enable_activity  # noqa: E402

# The product's bench (BENCH_TOP from make) holds the design as dut.
BENCH_SCOPE = os.environ.get("BENCH_TOP", "band_compressor_tb") + "/dut"
CORE_CLOCK = "clk"

# Units outside the core clock, by instance prefix
DOMAIN_PREFIXES = {
    "video": ("u_video_pipe.", "u_video_clock_mux.", "u_video_reset_sync."),
    "tap":   ("u_jtag_tap.", "u_tap_reset_sync.", "u_scan_access."),
}
DOMAIN_PORTS = {
    "video": re.compile(r"vid_"),
    "tap":   re.compile(r"(tck|tms|tdi|tdo|trst_n|scan_in|scan_out)$"),
}
SINGLE_INPUT = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")


# -----------------------------------------------------------------------------
# Activity files
# -----------------------------------------------------------------------------

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def parse_saif(text):
    """Nested lists of the file's parenthesized groups."""
    stack = [[]]
    for token in SAIF_TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(re.sub(r"\\(.)", r"\1", token.strip('"')))
    return stack[0]


def read_saif(path, scope=BENCH_SCOPE):
    """Returns (duration, {net: (T0, T1, TX, TC)}) of the nets directly
    inside scope, with escapes removed from the names."""
    tree = parse_saif(open(path).read())
    if not tree or tree[0][:1] != ["SAIFILE"]:
        sys.exit(f"{path}: not a SAIF file")
    duration = None
    level = tree[0]
    for item in level:
        if isinstance(item, list) and item[:1] == ["DURATION"]:
            duration = int(item[1])
    if duration is None:
        sys.exit(f"{path}: no DURATION")

    for part in scope.split("/"):
        inner = [item for item in level if isinstance(item, list)
                 and item[:2] == ["INSTANCE", part]]
        if not inner:
            sys.exit(f"{path}: no instance {part} of {scope}")
        level = inner[0]

    nets = {}
    for item in level:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                figures = {field[0]: int(field[1]) for field in entry[1:]}
                nets[entry[0]] = (figures.get("T0", 0), figures.get("T1", 0),
                                  figures.get("TX", 0), figures.get("TC", 0))
    return duration, nets


def saif_name(name):
    return re.sub(r"([\[\]\\])", r"\\\1", name)


def saif_header(duration):
    return ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
            "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})"]


def write_net_saif(path, duration, nets):
    lines = saif_header(duration)
    scope = BENCH_SCOPE.split("/")
    lines += [f"(INSTANCE {part}" for part in scope]
    lines.append("(NET")
    for name in sorted(nets):
        t0, t1, tx, tc = nets[name]
        lines.append(f"({saif_name(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
    lines.append(")")
    lines += [")"] * (len(scope) + 1)
    open(path, "w").write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Windows
# -----------------------------------------------------------------------------

def read_window(log_path, label):
    start_ns, end_ns, passed = enable_activity.read_window(log_path, label)
    if not passed:
        sys.exit(f"{log_path}: the bench did not pass")
    if start_ns is None or end_ns is None or end_ns <= start_ns:
        sys.exit(f"{log_path}: no {label}_start_ns and {label}_end_ns window")
    return round(start_ns * 1000), round(end_ns * 1000)


def cut_window(from_start, from_end, start_ps, end_ps):
    """Activity between the window edges is the dump from the start less the
    dump from the end, because both runs are the same simulation."""
    duration_start, nets_start = from_start
    duration_end, nets_end = from_end
    if duration_start - duration_end != end_ps - start_ps:
        sys.exit(f"the two dumps differ by {duration_start - duration_end} ps, "
                 f"the window is {end_ps - start_ps} ps: the runs are not the same")
    window = {}
    for name, (t0, t1, tx, tc) in nets_start.items():
        e0, e1, ex, ec = nets_end.get(name, (0, 0, 0, 0))
        window[name] = (t0 - e0, t1 - e1, tx - ex, tc - ec)
        if min(window[name]) < 0:
            sys.exit(f"net {name} has negative activity in the window")
    return end_ps - start_ps, window


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                directions[macro] = {}
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1].lower()
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    return directions


def pin_bits(pin, net):
    """Splits a connection into (pin bit, net) pairs, most significant first
    for a concatenation."""
    net = net.strip()
    if net.startswith("{") and net.endswith("}"):
        parts = [part for part in re.split(r",", net[1:-1]) if part]
        width = len(parts)
        return [(f"{pin}[{width - 1 - index}]", part) for index, part in enumerate(parts)]
    return [(pin, net)]


def plain(name):
    return name.lstrip("\\").strip()


def classify(instances, directions, ports):
    """Returns {instance: group} with the groups core, video, tap and macro.
    Buffers and inverters join a domain when their input comes from it or
    when everything they drive belongs to it, which takes in the repair
    buffers and the clock tree of the video bus and the TAP."""
    group = {}
    drivers = {}
    loads = {}
    for cell, name, pins in instances:
        name = plain(name)
        if cell.startswith("RM_"):
            group[name] = "macro"
        else:
            for domain, prefixes in DOMAIN_PREFIXES.items():
                if name.startswith(prefixes):
                    group[name] = domain
        for pin, net in pins.items():
            direction = directions.get(cell, {}).get(pin, "input")
            for _, wire in pin_bits(pin, net):
                if direction == "output":
                    drivers[plain(wire)] = name
                else:
                    loads.setdefault(plain(wire), []).append(name)

    port_domain = {}
    for port in ports:
        for domain, pattern in DOMAIN_PORTS.items():
            if pattern.match(port):
                port_domain[port] = domain

    def net_source(net):
        if net in drivers:
            return group.get(drivers[net])
        base = net.split("[")[0]
        return port_domain.get(base)

    def net_sink(net):
        base = net.split("[")[0]
        domains = set(group.get(load) for load in loads.get(net, []))
        if base in ports:
            domains.add(port_domain.get(base))
        if len(domains) == 1:
            return domains.pop()
        return None

    buffers = []
    for cell, name, pins in instances:
        if SINGLE_INPUT.match(cell):
            inputs = [plain(net) for pin, net in pins.items()
                      if directions.get(cell, {}).get(pin) == "input"]
            outputs = [plain(net) for pin, net in pins.items()
                       if directions.get(cell, {}).get(pin) == "output"]
            if len(inputs) == 1 and len(outputs) == 1:
                buffers.append((plain(name), inputs[0], outputs[0]))

    changed = True
    while changed:
        changed = False
        for name, source, sink in buffers:
            if name in group:
                continue
            domain = net_source(source) or net_sink(sink)
            if domain in DOMAIN_PREFIXES:
                group[name] = domain
                changed = True

    for cell, name, pins in instances:
        group.setdefault(plain(name), "core")
    return group


def read_ports(path):
    ports = set()
    text = open(path).read()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            ports.add(name.strip())
    return ports


# -----------------------------------------------------------------------------
# Pin activity
# -----------------------------------------------------------------------------

# The timing tool takes activity by instance pin, so each net's figures are
# copied onto every pin that it connects.
def write_pin_saif(path, duration, nets, instances, ports):
    lines = saif_header(duration)
    scope = BENCH_SCOPE.split("/")
    lines += [f"(INSTANCE {part}" for part in scope]
    lines.append("(NET")
    for name in sorted(nets):
        if name.split("[")[0] in ports:
            t0, t1, tx, tc = nets[name]
            lines.append(f"({saif_name(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
    lines.append(")")
    annotated = missing = 0
    for cell, name, pins in instances:
        entries = []
        for pin, net in pins.items():
            for bit, wire in pin_bits(pin, net):
                wire = plain(wire)
                if wire in ("1'b0", "1'h0"):
                    figures = (duration, 0, 0, 0)
                elif wire in ("1'b1", "1'h1"):
                    figures = (0, duration, 0, 0)
                elif wire in nets:
                    figures = nets[wire]
                else:
                    missing += 1
                    continue
                t0, t1, tx, tc = figures
                entries.append(f"({saif_name(bit)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
                annotated += 1
        if entries:
            lines.append(f"(INSTANCE {saif_name(plain(name))}")
            lines.append("(NET")
            lines += entries
            lines += [")", ")"]
    lines += [")"] * (len(scope) + 1)
    open(path, "w").write("\n".join(lines) + "\n")
    return annotated, missing


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def run_openroad(arguments, runs, folder):
    environment = dict(os.environ)
    environment.update({
        "POWER_LEFS":   " ".join(arguments.lef),
        "POWER_LIBS":   " ".join(arguments.lib),
        "POWER_DEF":    arguments.layout,
        "POWER_SDC":    arguments.sdc,
        "POWER_RC":     arguments.rc,
        "POWER_SPEF":   arguments.spef or "",
        "POWER_SCOPE":  BENCH_SCOPE,
        "POWER_RUNS":   " ".join(f"{label} {saif}" for label, saif in runs),
        "POWER_OUTPUT": folder,
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "instance_power.tcl")
    log_path = os.path.join(folder, "openroad.log")
    with open(log_path, "w") as log:
        status = subprocess.call([arguments.openroad, "-exit", "-no_init", "-threads",
                                  str(arguments.threads), script],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment)
    if status != 0:
        sys.exit(f"the power run failed, see {log_path}")
    return log_path


def read_instance_power(path):
    power = {}
    for line in open(path):
        name, internal, switching, leakage, total = line.rsplit(None, 4)
        power[name.replace("\\", "")] = (float(internal), float(switching),
                                         float(leakage), float(total))
    return power


def gated_share(instances):
    gates, flops = enable_activity.clock_tree(instances, CORE_CLOCK)
    gated = sum(1 for gate in flops.values() if gate is not None)
    return len(flops), gated


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def command_window(arguments):
    start_ps, end_ps = read_window(arguments.log, arguments.label)
    print(start_ps, end_ps)


def command_cut(arguments):
    start_ps, end_ps = read_window(arguments.log, arguments.label)
    for other in arguments.check_log:
        if read_window(other, arguments.label) != (start_ps, end_ps):
            sys.exit(f"{other}: the window moved between runs")
    duration, window = cut_window(read_saif(arguments.from_start), read_saif(arguments.from_end),
                                  start_ps, end_ps)
    write_net_saif(arguments.out, duration, window)
    print(f"NOTE {arguments.label}: {len(window)} nets over {duration / 1000:.1f} ns")


def command_report(arguments):
    folder = arguments.out
    os.makedirs(folder, exist_ok=True)
    instances = enable_activity.read_instances(arguments.netlist)
    directions = read_pin_directions(arguments.lef)
    ports = read_ports(arguments.netlist)
    group = classify(instances, directions, ports)

    # Pin activity for each run
    runs = []
    for label, saif in arguments.run:
        duration, nets = read_saif(saif)
        pin_saif = os.path.join(folder, f"{label}.pins.saif")
        annotated, missing = write_pin_saif(pin_saif, duration, nets, instances, ports)
        print(f"NOTE {label}: {annotated} pins annotated over {duration / 1000:.1f} ns, "
              f"{missing} without activity")
        runs.append((label, pin_saif))

    log_path = run_openroad(arguments, runs, folder)
    for line in open(log_path):
        if line.startswith(("Annotated", "saif", "unannotated")):
            print(f"NOTE {line.strip()}")

    # Sums by group, with cells of the layout that the netlist lacks (fill
    # and decap) as physical
    totals = {}
    counts = {}
    for label, _ in runs:
        power = read_instance_power(os.path.join(folder, f"{label}.power"))
        sums = {}
        counts = {}
        for name, figures in power.items():
            key = group.get(name, "physical")
            counts[key] = counts.get(key, 0) + 1
            sums.setdefault(key, [0.0, 0.0, 0.0, 0.0])
            for index, value in enumerate(figures):
                sums[key][index] += value
        totals[label] = sums

    groups = ["core", "video", "tap", "macro", "physical"]
    print()
    print(f"{'Group':<10} {'Cells':>7}" + "".join(f" {label + ' mW':>14}" for label, _ in runs))
    for key in groups:
        row = f"{key:<10} {counts.get(key, 0):>7}"
        for label, _ in runs:
            row += f" {totals[label].get(key, [0.0] * 4)[3] * 1e3:>14.3f}"
        print(row)
    print()
    print(f"{'Core':<10} {'Internal mW':>12} {'Switching mW':>13} {'Leakage mW':>11} {'Total mW':>10}")
    for label, _ in runs:
        internal, switching, leakage, total = totals[label].get("core", [0.0] * 4)
        print(f"{label:<10} {internal * 1e3:>12.3f} {switching * 1e3:>13.3f} "
              f"{leakage * 1e3:>11.4f} {total * 1e3:>10.3f}")
    print()

    # Figures and limits
    flops, gated = gated_share(instances)
    share = gated / flops if flops else 0.0
    core = {label: totals[label].get("core", [0.0] * 4)[3] for label, _ in runs}
    if arguments.period_ns:
        print(f"FIGURE core_period_ns {arguments.period_ns:g}")
    for label, _ in runs:
        print(f"FIGURE {label}_core_power_mw {core[label] * 1e3:.3f}")
    print(f"FIGURE core_clock_flops {flops}")
    print(f"FIGURE gated_flop_share {share:.3f}")

    failed = []
    full = core.get(arguments.full_load)
    if not full:
        sys.exit(f"no power for the full-load run {arguments.full_load}")
    for label, limit in arguments.limit:
        ratio = core[label] / full
        verdict = "meets" if ratio <= float(limit) else "MISSES"
        print(f"FIGURE {label}_power_ratio {ratio:.3f}")
        print(f"NOTE {label}: {ratio:.1%} of {arguments.full_load}, {verdict} {float(limit):.0%}")
        if ratio > float(limit):
            failed.append(label)
    if share < arguments.min_gated_share:
        print(f"NOTE gated flop share {share:.3f} is below {arguments.min_gated_share:.2f}")
        failed.append("gated_flop_share")

    if failed:
        print("POWER FAIL " + " ".join(failed))
        sys.exit(1)
    print("POWER PASS")


def main():
    parser = argparse.ArgumentParser(description="Core-clock power ratios")
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="print a run's window in ps")
    window.add_argument("log")
    window.add_argument("label")

    cut = commands.add_parser("cut", help="activity of a run's window")
    cut.add_argument("--label", required=True)
    cut.add_argument("--log", required=True)
    cut.add_argument("--check-log", action="append", default=[])
    cut.add_argument("--from-start", required=True)
    cut.add_argument("--from-end", required=True)
    cut.add_argument("--out", required=True)

    report = commands.add_parser("report", help="power by group and the ratios")
    report.add_argument("--netlist", required=True)
    report.add_argument("--layout", required=True, help="DEF of the same netlist")
    report.add_argument("--spef")
    report.add_argument("--sdc", required=True)
    report.add_argument("--rc", required=True)
    report.add_argument("--lef", action="append", required=True)
    report.add_argument("--lib", action="append", required=True)
    report.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "SAIF"))
    report.add_argument("--full-load", default="workload")
    report.add_argument("--limit", nargs=2, action="append", default=[], metavar=("LABEL", "RATIO"))
    report.add_argument("--min-gated-share", type=float, default=0.9)
    report.add_argument("--period-ns", type=float, help="core clock period of the runs")
    report.add_argument("--openroad", default="openroad")
    report.add_argument("--threads", type=int, default=4)
    report.add_argument("--out", required=True)

    arguments = parser.parse_args()
    {"window": command_window, "cut": command_cut, "report": command_report}[arguments.command](arguments)


if __name__ == "__main__":
    main()
