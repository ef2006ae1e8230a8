#!/usr/bin/env python3
# =============================================================================
# added_cells.py : cells that the layout added, by class, in a final netlist
# =============================================================================
#
# The layout steps name the cells that they add by a prefix: clock tree
# cells (clkbuf, clkload), timing repair (rebuffer, remap), hold repair
# (hold), limit repair (fanout, load_slew, max_cap), port buffers (input,
# output) and the core reset tree (reset_tree). Tie cells are counted by
# their masters. Spare cells and their ties (spare_gNN_*) are counted apart
# and not added in. Fill, decap and antenna cells are left out.
#
#   python3 scripts/added_cells.py FINAL.v [FINAL.v ...]

import collections
import re
import sys

CLASSES = ("clock", "rebuffer", "remap", "hold", "fanout", "load_slew", "max_cap",
           "input", "output", "reset_tree", "tie")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\(")


def count(path):
    counts = collections.Counter()
    with open(path) as channel:
        for line in channel:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            name = name.lstrip("\\")
            if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                continue
            if re.match(r"spare_g\d+_", name):
                counts["spare"] += 1
                continue
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                counts["tie"] += 1
                continue
            prefix = re.match(r"([a-z_]+?)(_\d+|\d+)", name)
            prefix = prefix.group(1) if prefix else ""
            if prefix.startswith(("clkbuf", "clkload")):
                prefix = "clock"
            counts[prefix if prefix in CLASSES else "netlist"] += 1
    if not counts:
        sys.exit(f"{path}: no cells")
    return counts


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: added_cells.py FINAL.v [FINAL.v ...]")
    tables = [count(path) for path in sys.argv[1:]]
    print("%-12s" % "class" + "".join("%12s" % f"netlist {i + 1}" for i in range(len(tables))))
    for name in CLASSES + ("netlist", "spare"):
        print("%-12s" % name + "".join("%12d" % table[name] for table in tables))
    print("%-12s" % "added" + "".join("%12d" % sum(v for k, v in table.items() if k not in ("netlist", "spare"))
                                     for table in tables))
    return 0


if __name__ == "__main__":
    sys.exit(main())
