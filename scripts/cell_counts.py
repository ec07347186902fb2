#!/usr/bin/env python3
"""Cell counts of a gate netlist: all cells, the threshold flavours and the cells that the kit update bans."""
import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
UNCOUNTED = re.compile(r"(TAPCELL|FILLER|DECAP)")


def banned(cell):
    """INVxp33, INVxp67 and every AOI or OAI cell with four inputs."""
    if re.match(r"INVxp(33|67)_", cell):
        return True
    match = re.match(r"(AOI|OAI)(\d+)x", cell)
    if match:
        return sum(map(int, match[2])) == 4
    # The compound cells (A2O1A1I, O2A1O1I) name each input group by its gate and size.
    match = re.match(r"((?:[AO]\d)+)Ix", cell)
    return bool(match) and sum(map(int, re.findall(r"\d", match[1]))) == 4


def count(netlist):
    cells = collections.Counter()
    text = open(netlist).read()
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "wire", "inout", "assign"):
            cells[master] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--banned", action="store_true", help="fail if any banned cell is present")
    args = parser.parse_args()

    cells = count(args.netlist)
    flavours = collections.Counter()
    macros = collections.Counter()
    for master, number in cells.items():
        if UNCOUNTED.match(master):
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master)
        if match:
            flavours[FLAVOURS[match[1]]] += number
        else:
            macros[master] += number
    total = sum(flavours.values())
    slvt = 100.0 * flavours["SLVT"] / total if total else 0.0
    bans = {master: number for master, number in cells.items() if banned(master)}

    print(f"cells {total}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour.lower()}_cells {flavours[flavour]}")
    print(f"slvt_pct {slvt:.1f}")
    for master, number in sorted(macros.items()):
        print(f"instances_{master} {number}")
    print(f"banned_cells {sum(bans.values())}")
    for master, number in sorted(bans.items()):
        print(f"  {master} {number}")

    failed = slvt > args.max_slvt_pct or (args.banned and bans)
    if slvt > args.max_slvt_pct:
        print(f"FAIL: SLVT is {slvt:.1f}% of cells, above {args.max_slvt_pct}%")
    if args.banned and bans:
        print("FAIL: the netlist holds cells that the kit update bans")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
