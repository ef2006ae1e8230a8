#!/usr/bin/env python3
# =============================================================================
# manifest.py : sizes, checksums and commit of the hand-off views
# =============================================================================

import argparse
import csv
import hashlib
import os
import subprocess
import sys


def commit_name():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--database", required=True, help="layout database that the views come from")
    parser.add_argument("views", nargs="+", help="FILE=SOURCE=NOTE, one for each view")
    arguments = parser.parse_args()

    commit = commit_name()
    folder = os.path.dirname(os.path.abspath(arguments.out))
    rows = []
    problems = []

    # Each view must be present, not empty, and the same as its source.
    for entry in arguments.views:
        parts = entry.split("=", 2)
        if len(parts) != 3:
            problems.append(f"unreadable entry {entry}")
            continue
        path, sources, note = parts
        if os.path.dirname(os.path.abspath(path)) != folder:
            problems.append(f"{path} is not in {folder}")
            continue
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{path} is missing or empty")
            continue
        digest = checksum(path)
        source_list = sources.split("+")
        if len(source_list) == 1 and checksum(source_list[0]) != digest:
            problems.append(f"{path} differs from {source_list[0]}")
        rows.append([os.path.basename(path), os.path.getsize(path), digest, commit, " + ".join(source_list), note])

    if not os.path.isfile(arguments.database):
        problems.append(f"no database {arguments.database}")
    else:
        rows.append(["(database)", os.path.getsize(arguments.database), checksum(arguments.database), commit,
                     arguments.database, "layout database of every view above; not handed off"])

    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        print("FAILED manifest", file=sys.stderr)
        return 1

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "md5", "commit", "source", "note"])
        writer.writerows(rows)

    width = max(len(row[0]) for row in rows)
    for row in rows:
        print(f"{row[0]:<{width}}  {row[1]:>12}  {row[2]}  {row[5]}")
    print(f"commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
