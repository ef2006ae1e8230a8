#!/usr/bin/env python3
# =============================================================================
# path_classes.py : endpoint slack sorted into the plan's path classes
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

CLASSES = [
    "SRAM read", "into SRAM", "unit-gate enable", "root-gate enable", "match loop",
    "crossbar", "code-table look-up", "ports: pixel stream", "ports: compressed stream", "ports: video bus",
    "ports: TAP", "ports: scan", "reset inputs", "clock crossings", "BIST", "video pipe",
    "other",
]

PORT_CLASSES = [
    (r"pix_", "ports: pixel stream"),
    (r"cmp_", "ports: compressed stream"),
    (r"vid_(in|out)_", "ports: video bus"),
    (r"(tms|tdi|tdo)$", "ports: TAP"),
    (r"scan_(in|out)", "ports: scan"),
    (r"(rst_n|vid_rst_n|trst_n)$", "reset inputs"),
]

MATCH_UNITS = ("g_matcher[", "u_match_selector.")


def is_port(name):
    return "/" not in name


def is_macro_pin(name):
    return ".macro/" in name


def classify(start, end, launch, capture):
    if is_macro_pin(start):
        return "SRAM read"
    if is_macro_pin(end):
        return "into SRAM"
    if end.endswith("/GATE"):
        return "root-gate enable" if end.startswith("u_root_gate.") else "unit-gate enable"
    for name in (start, end):
        if is_port(name):
            base = re.sub(r"\[\d+\]$", "", name)
            for pattern, label in PORT_CLASSES:
                if re.match(pattern, base):
                    return label
            return "other"
    if launch != capture and "-" not in (launch, capture):
        return "clock crossings"
    if start.startswith(MATCH_UNITS) and end.startswith(MATCH_UNITS):
        return "match loop"
    if start.startswith("u_history_memory.") and end.startswith(MATCH_UNITS):
        return "crossbar"
    # The coder's look-up registers take each token's code from the tables,
    # which configuration writes (Band compressor: block plan, section 12).
    if re.match(r"u_prefix_coder\.(length|offset)_(size|code)\[", end):
        return "code-table look-up"
    if start.startswith("u_memory_bist.") or end.startswith("u_memory_bist."):
        return "BIST"
    if start.startswith("u_video_pipe.") and end.startswith("u_video_pipe."):
        return "video pipe"
    return "other"


def read_runs(paths):
    rows = []
    for path in paths:
        lines = Path(path).read_text().splitlines()
        header = re.match(r"# mode (\S+) corner (\S+) core period (\S+) ns", lines[0] if lines else "")
        if not header or len(lines) < 2 or lines[1].split("\t")[0] != "side":
            sys.exit(f"path classes: {path} has no header")
        mode, corner, period = header.groups()
        for number, line in enumerate(lines[2:], start=3):
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"path classes: {path}:{number} cannot be read")
            side, slack, start, end, launch, capture = fields
            rows.append(dict(mode=mode, corner=corner, period=float(period), side=side,
                             slack=float(slack), start=start, end=end,
                             cls=classify(start, end, launch, capture)))
    return rows


def table(rows, side, goal, spare_cost=None):
    summary = {}
    for row in rows:
        if row["side"] != side:
            continue
        entry = summary.setdefault(row["cls"], dict(ends=set(), failing=set(), short=set(), costly=set(),
                                                    worst=None))
        entry["ends"].add(row["end"])
        if row["slack"] < 0:
            entry["failing"].add(row["end"])
        if row["slack"] < goal:
            entry["short"].add(row["end"])
        if spare_cost is not None and row["slack"] < spare_cost:
            entry["costly"].add(row["end"])
        if entry["worst"] is None or row["slack"] < entry["worst"]["slack"]:
            entry["worst"] = row
    lines = []
    for cls in CLASSES:
        if cls not in summary:
            continue
        entry = summary[cls]
        worst = entry["worst"]
        deficit = max(0.0, goal - worst["slack"])
        lines.append((cls, len(entry["ends"]), len(entry["failing"]), len(entry["short"]),
                      worst["slack"], f'{worst["mode"]} {worst["corner"]}', worst["start"], worst["end"], deficit,
                      len(entry["costly"])))
    return lines


def rst(lines, title, spare_cost=None):
    head = ("Class", "Endpoints", "Failing", "Below goal", "Worst ns", "Mode, corner", "Start", "End", "Deficit ns")
    cells = [head] + [(l[0], str(l[1]), str(l[2]), str(l[3]), f"{l[4]:+.3f}", l[5], l[6], l[7], f"{l[8]:.3f}")
                      for l in lines]
    if spare_cost is not None:
        head = head + (f"Under {spare_cost:.2f} ns",)
        cells = [head] + [row + (str(l[9]),) for row, l in zip(cells[1:], lines)]
    widths = [max(len(row[i]) for row in cells) for i in range(len(head))]
    rule = " ".join("=" * w for w in widths)
    out = [title, "", rule, " ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
    out += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    out += [rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="files written by flow/path_classes.tcl")
    parser.add_argument("--setup-goal", type=float, required=True)
    parser.add_argument("--hold-goal", type=float, default=0.0)
    parser.add_argument("--spare-cost", type=float,
                        help="setup cost of a metal-only change on spares; ends under it are counted")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = read_runs(args.runs)
    if not rows:
        sys.exit("path classes: no timed endpoint")
    periods = sorted({row["period"] for row in rows})
    if len(periods) != 1:
        sys.exit(f"path classes: runs of several core periods {periods}")
    runs = sorted({(row["mode"], row["corner"]) for row in rows})
    text = [f"Core period {periods[0]} ns, runs {', '.join(f'{m} {c}' for m, c in runs)}; "
            f"goals setup {args.setup_goal:+.2f} ns, hold {args.hold_goal:+.2f} ns", ""]
    text.append(rst(table(rows, "setup", args.setup_goal, args.spare_cost), "Setup", args.spare_cost))
    text.append(rst(table(rows, "hold", args.hold_goal), "Hold"))
    Path(args.report).write_text("\n".join(text))
    print("\n".join(text))
    short = sum(l[3] for side, goal in (("setup", args.setup_goal), ("hold", args.hold_goal))
                for l in table(rows, side, goal))
    print(f"path classes: {short} endpoints below goal")


if __name__ == "__main__":
    main()
