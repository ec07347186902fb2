#!/usr/bin/env python3
"""The outline, rows, tracks and pins of a signed-off DEF, without its cells and wiring."""
import argparse
import re
import sys

DROPPED = ("COMPONENTS", "NETS", "SPECIALNETS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("baseline")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.baseline).read()
    for section in ("DIEAREA", "PINS", "ROW"):
        if not re.search(rf"^\s*{section}\b", text, re.M):
            sys.exit(f"frozen_start: {args.baseline} has no {section}")

    kept = []
    skipping = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if skipping:
            if words[:2] == ["END", skipping]:
                skipping = None
            continue
        if words and words[0] in DROPPED:
            skipping = words[0]
            continue
        kept.append(line)
    if skipping:
        sys.exit(f"frozen_start: {args.baseline} ends inside {skipping}")

    with open(args.output, "w") as out:
        out.writelines(kept)
    print(f"frozen_start: {args.output} from {args.baseline}, without {', '.join(DROPPED)}")


if __name__ == "__main__":
    main()
