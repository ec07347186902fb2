#!/usr/bin/env python3
"""Compares the die area, rows, pins and fixed macros of an ECO's DEF with its signed-off start."""
import argparse
import re
import sys


def outline(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA .*?;", text, re.M)
    rows = re.findall(r"^ROW .*?;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not rows or not pins:
        sys.exit(f"frozen_outline: {path} lacks a die area, rows or pins")
    fixed = [line.strip() for line in re.findall(r"^\s*- \S+ \S+ \+ FIXED .*?;", text, re.M)]
    return {"die area": [die[0]], "rows": rows, "pins": pins[1].split(";"), "fixed macros": sorted(fixed)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    start = outline(args.start)
    final = outline(args.final)
    failed = False
    for kind in start:
        differ = [(a, b) for a, b in zip(start[kind], final[kind]) if a.split() != b.split()]
        if len(start[kind]) != len(final[kind]) or differ:
            failed = True
            print(f"FAIL {kind}: {len(start[kind])} against {len(final[kind])}, {len(differ)} differ")
            for a, b in differ[:3]:
                print(f"  start: {' '.join(a.split())[:160]}")
                print(f"  final: {' '.join(b.split())[:160]}")
        else:
            print(f"pass {kind}: {len(start[kind])} unchanged")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
