#!/usr/bin/env python3
# =============================================================================
# eco_design.py : design file and RTL list of the patched copy
# =============================================================================

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    arguments = parser.parse_args()
    copy = arguments.copy.rstrip("/")

    def moved(path):
        moved_path = f"{copy}/{path}"
        if not os.path.exists(moved_path):
            raise FileNotFoundError(moved_path)
        return moved_path

    # RTL, bench, model and case files are taken from the copy. The
    # specification is the project's own, which describes every release.
    design_path = f"{copy}/design.json"
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
        design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
        design["model"] = moved(design["model"])
        with open(design_path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")

        list_path = f"{copy}/rtl/files.f"
        with open(list_path) as handle:
            lines = handle.read().splitlines()
        with open(list_path, "w") as handle:
            for line in lines:
                source = re.sub(r"(//|#).*$", "", line).strip()
                handle.write((moved(source) if source else line) + "\n")
    except (OSError, KeyError, ValueError) as error:
        print(f"FAILED eco design: {error}")
        return 1
    print(f"eco design: {design_path}, {len(design['files'])} RTL files, "
          f"{len(design['bench']['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
