#!/usr/bin/env python3
# =============================================================================
# worst_paths.py : worst setup and hold path of each sign-off timing run
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def paths(report):
    text = report.read_text()
    blocks = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
    if not blocks:
        sys.exit(f"worst paths: no path in {report}")
    for block in blocks:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"^Endpoint: (\S+)", block, flags=re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, flags=re.M)
        if not end or not slack:
            sys.exit(f"worst paths: a path in {report} has no endpoint or slack")
        yield float(slack.group(1)), start, end.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="GRADE=FOLDER, the timing folder of a sign-off run")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    for run in args.runs:
        grade, folder = run.split("=", 1)
        for mode_dir in sorted(Path(folder).iterdir()):
            for corner_dir in sorted(mode_dir.iterdir()):
                for side in ("setup", "hold"):
                    report = corner_dir / f"{side}.rpt"
                    if not report.is_file():
                        sys.exit(f"worst paths: {report} is missing")
                    slack, start, end = min(paths(report))
                    rows.append((grade, mode_dir.name, corner_dir.name, side, f"{slack:+.3f}", start, end))
    head = ("Grade", "Mode", "Corner", "Check", "Slack ns", "Start", "End")
    widths = [max(len(str(row[i])) for row in [head] + rows) for i in range(len(head))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
