#!/usr/bin/env python3
# =============================================================================
# grade_design.py : design description of a speed grade from design.json
# =============================================================================

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail unless --out holds what would be written")
    args = parser.parse_args()

    design = json.loads(Path(args.base).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade design: {args.base} has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    text = json.dumps(design, indent=2) + "\n"

    out = Path(args.out)
    if args.check:
        if not out.is_file() or out.read_text() != text:
            sys.exit(f"grade design: {out} differs from {args.base} at {args.clock} {args.period_ns} ns; run make grade-designs")
        print(f"grade design: {out} matches {args.base}")
        return
    out.write_text(text)
    print(f"grade design: wrote {out}")


if __name__ == "__main__":
    main()
