#!/usr/bin/env python3
"""Static drop map of a level from sign-off's instance voltages, as a PNG.

Reads ir/NET.voltage.csv of a sign-off run (one row per instance terminal: name,
terminal, layer, x, y in um, voltage), takes for each pixel the worst drop of the
instances whose terminal lies in it, and colours it from blue (no drop) through
green and yellow to red at the scale's top; pixels at or over the limit are drawn
magenta. A bar along the right edge shows the scale from 0 (bottom) to its top.
The script fails on a missing file, a row it cannot read, or an empty map.

    drop_map.py --csv build/signoff/l2p/ir/VDD.voltage.csv --supply 0.7 \\
        --die 371.52 680.4 --limit-pct 2.5 --out doc/images/l2p_drop_vdd.png
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Blue, cyan, green, yellow, red from 0 to 1."""
    stops = [(0.0, (40, 60, 200)), (0.25, (40, 180, 220)), (0.5, (60, 190, 60)),
             (0.75, (240, 220, 40)), (1.0, (220, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pixel", type=float, default=1.5, help="um per pixel")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--scale-pct", type=float, default=None, help="top of the colour scale, default the limit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width = int(args.die[0] / args.pixel) + 1
    height = int(args.die[1] / args.pixel) + 1
    worst = {}
    count = 0
    try:
        with open(args.csv, newline="") as source:
            reader = csv.reader(source)
            header = next(reader)
            if [name.strip() for name in header[3:6]] != ["X location", "Y location", "Voltage"]:
                sys.exit("drop_map: %s has an unexpected header: %s" % (args.csv, ",".join(header)))
            for line, row in enumerate(reader, start=2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    sys.exit("drop_map: %s line %d cannot be read: %s" % (args.csv, line, ",".join(row)))
                drop = volts if args.ground else args.supply - volts
                key = (min(int(x / args.pixel), width - 1), min(int(y / args.pixel), height - 1))
                worst[key] = max(worst.get(key, drop), drop)
                count += 1
    except OSError as error:
        sys.exit("drop_map: %s" % error)
    if not worst:
        sys.exit("drop_map: %s holds no instance" % args.csv)

    scale = (args.scale_pct if args.scale_pct is not None else args.limit_pct) / 100 * args.supply
    limit = args.limit_pct / 100 * args.supply
    bar = 12
    rows = []
    for j in range(height - 1, -1, -1):
        row = []
        for i in range(width):
            drop = worst.get((i, j))
            if drop is None:
                row.extend((235, 235, 235))
            elif drop >= limit:
                row.extend((230, 0, 230))
            else:
                row.extend(colour(drop / scale))
        row.extend((255, 255, 255) * 3)
        row.extend(colour(j / (height - 1)) * (bar - 3))
        rows.append(row)
    write_png(args.out, width + bar, height, rows)
    peak = max(worst.values())
    print("drop_map: %d terminals, worst %.1f mV (%.2f%%), scale to %.1f mV, %d x %d pixels, %s"
          % (count, peak * 1000, peak / args.supply * 100, scale * 1000, width + bar, height, args.out))


main()
