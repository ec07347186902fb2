#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: SHA-256, size, commit and view of every file."""
import argparse
import hashlib
import os
import re
import subprocess
import sys

VIEWS = [
    (r"\.gds$", "layout, GDS"),
    (r"\.lef$", "abstract, LEF"),
    (r"_(ss|tt|ff)\.lib$", "timing model, Liberty {0}"),
    (r"_power\.v$", "final netlist with supply pins"),
    (r"\.v$", "final netlist, scan chains stitched"),
    (r"_(ss|tt|ff)\.spef$", "parasitics, SPEF {0}"),
    (r"_func\.sdc$", "constraints, functional mode"),
    (r"_shift\.sdc$", "constraints, shift mode"),
    (r"_scan_chains\.txt$", "scan chain definition"),
    (r"\.def$", "placed and routed layout, DEF"),
]


def view_of(name):
    for pattern, text in VIEWS:
        match = re.search(pattern, name)
        if match:
            return text.format(*(group.upper() for group in match.groups()))
    return "other"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="hand-off folder that the listed paths are named from")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # The views must come from committed files alone.
    changed = git("status", "--porcelain", "--untracked-files=no")
    if changed:
        sys.exit("manifest: uncommitted changes in the checkout:\n" + changed)
    commit = git("rev-parse", "HEAD")

    faults = []
    rows = []
    for path in args.files:
        if not os.path.isfile(path):
            faults.append("missing: " + path)
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append("empty: " + path)
            continue
        rows.append((sha256(path), size, commit, os.path.relpath(path, args.root), view_of(os.path.basename(path))))
    if faults:
        sys.exit("manifest: " + "\n".join(faults))

    with open(args.out, "w") as out:
        out.write("# sha256 bytes commit file view\n")
        for row in rows:
            out.write("%s  %d  %s  %s  %s\n" % row)
    print("manifest: %d files, %d bytes, commit %s, in %s" % (len(rows), sum(row[1] for row in rows), commit[:7], args.out))


if __name__ == "__main__":
    main()
