#!/usr/bin/env python3
"""Rewrite the power sources of signoff/l2p.toml from the top's die and bump grid.

The bump grid is read from the bump lines of flow/top/settings.tcl (bump_pitch,
bump_pad, vdd_bump_x, vdd_bump_y, vss_bump_x, vss_bump_y); the die size is the top's
outline. A bump's pad lands on the M9 strap of its rail under the site, so each site
becomes a column of source points on that strap, one strap width apart or closer, that
spans the pad. The script fails when a setting is missing or a pad falls outside the die.
"""
import math
import re
import sys

DIE_WIDTH, DIE_HEIGHT = 406.08, 749.52
SETTINGS = "flow/top/settings.tcl"
NAMES = ("bump_pitch", "bump_pad", "m9_strap_width", "vdd_bump_x", "vdd_bump_y", "vss_bump_x", "vss_bump_y")


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
        if match and match.group(1) in NAMES:
            values[match.group(1)] = float(match.group(2))
    missing = [name for name in NAMES if name not in values]
    if missing:
        sys.exit("bump_sites: %s sets no %s" % (path, ", ".join(missing)))
    return values


def pad_offsets(pad, strap):
    if pad < strap:
        return [0.0]
    count = math.ceil(pad / strap)
    step = (pad - strap) / count
    return [-(pad - strap) / 2 + step * k for k in range(count + 1)]


def sites(first_x, first_y, pitch, pad, strap):
    # a rail's first row may sit a pitch up, where a pad below would leave the die
    if not (0 < first_x < pitch and 0 < first_y < pitch + pad):
        sys.exit("bump_sites: the first site (%.3f, %.3f) is not within one pitch of the die's corner" % (first_x, first_y))
    if first_y < pad / 2:
        sys.exit("bump_sites: the first row's pad (%.3f um at %.3f um) leaves the die" % (pad, first_y))
    points = []
    y = first_y
    while y + pad / 2 < DIE_HEIGHT:
        x = first_x
        while x < DIE_WIDTH:
            for offset in pad_offsets(pad, strap):
                points.append('["M9", %.3f, %.3f]' % (x, y + offset))
            x += pitch
        y += pitch
    return points


def block(net, points):
    rows = [", ".join(points[i:i + 4]) for i in range(0, len(points), 4)]
    return "sources.%s = [\n    %s,\n]\n" % (net, ",\n    ".join(rows))


path = sys.argv[1] if len(sys.argv) > 1 else "signoff/l2p.toml"
grid = settings(sys.argv[2] if len(sys.argv) > 2 else SETTINGS)
text = open(path).read()
head, power = text.split("[power]\n", 1)
pad = (grid["bump_pad"], grid["m9_strap_width"])
vdd = sites(grid["vdd_bump_x"], grid["vdd_bump_y"], grid["bump_pitch"], *pad)
vss = sites(grid["vss_bump_x"], grid["vss_bump_y"], grid["bump_pitch"], *pad)
power, n_vdd = re.subn(r"sources\.VDD = \[.*?\n\]\n", lambda m: block("VDD", vdd), power, flags=re.S)
power, n_vss = re.subn(r"sources\.VSS = \[.*?\n\]\n", lambda m: block("VSS", vss), power, flags=re.S)
if n_vdd != 1 or n_vss != 1:
    sys.exit("bump_sites: %s has no single sources.VDD and sources.VSS list" % path)
open(path, "w").write(head + "[power]\n" + power)
print("bump_sites: %d VDD and %d VSS source points written to %s" % (len(vdd), len(vss), path))
