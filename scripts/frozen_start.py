#!/usr/bin/env python3
"""The start of the kit update ECO's frozen check, from the signed-off DEF: its outline,
rows, tracks, pins and every cell that the updated kit still defines, without wiring.

The updated kit no longer defines the banned cells, so the signed-off DEF cannot be read
with it as it stands. The frozen check compares the ports, pins, pin order and outline,
which this start keeps unchanged; the banned cells, which the ECO replaces, and the wiring,
which it partly reroutes, are left out. A start without any cell cannot be read at all.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_counts import banned  # noqa: E402

DROPPED = ("NETS", "SPECIALNETS")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    sys.exit(f"frozen_start: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("baseline")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.baseline).read()
    for section in ("DIEAREA", "PINS", "ROW", "COMPONENTS"):
        if not re.search(rf"^\s*{section}\b", text, re.M):
            fail(f"{args.baseline} has no {section}")

    kept = []
    skipping = None
    in_components = False
    component = []
    components = []
    dropped = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if skipping:
            if words[:2] == ["END", skipping]:
                skipping = None
            continue
        if in_components:
            if words[:2] == ["END", "COMPONENTS"]:
                in_components = False
                if component:
                    components.append(component)
                keep = [entry for entry in components if not banned(COMPONENT.match(entry[0])[2])]
                dropped = len(components) - len(keep)
                kept.append(f"COMPONENTS {len(keep)} ;\n")
                for entry in keep:
                    kept.extend(entry)
                kept.append(line)
            elif COMPONENT.match(line):
                if component:
                    components.append(component)
                component = [line]
            elif component:
                component.append(line)
            continue
        if words and words[0] == "COMPONENTS":
            in_components = True
            continue
        if words and words[0] in DROPPED:
            skipping = words[0]
            continue
        kept.append(line)
    if skipping or in_components:
        fail(f"{args.baseline} ends inside {skipping or 'COMPONENTS'}")
    if not dropped:
        fail(f"{args.baseline} holds no banned cell, so it needs no start of its own")
    if dropped == len(components):
        fail(f"every cell of {args.baseline} is banned")

    with open(args.output, "w") as out:
        out.writelines(kept)
    print(f"frozen_start: {args.output} from {args.baseline}: {len(components) - dropped} of "
          f"{len(components)} cells, {dropped} banned cells and the {' and '.join(DROPPED)} left out")


if __name__ == "__main__":
    main()
