#!/usr/bin/env python3
"""Rewrite the power sources of signoff/l2p.toml from the top's die and bump grid."""
import re
import sys

die_width, die_height = 371.52, 680.4
pitch, offset, rail_step = 40.0, 20.0, 20.0


def sites(first_x):
    points = []
    y = offset
    while y < die_height:
        x = first_x
        while x < die_width:
            points.append('["M9", %.1f, %.1f]' % (x, y))
            x += pitch
        y += pitch
    return points


def block(net, points):
    rows = [", ".join(points[i:i + 5]) for i in range(0, len(points), 5)]
    return "sources.%s = [\n    %s,\n]\n" % (net, ",\n    ".join(rows))


path = sys.argv[1] if len(sys.argv) > 1 else "signoff/l2p.toml"
text = open(path).read()
head, power = text.split("[power]\n", 1)
power = re.sub(r"sources\.VDD = \[.*?\n\]\n", lambda m: block("VDD", sites(offset)), power, flags=re.S)
power = re.sub(r"sources\.VSS = \[.*?\n\]\n", lambda m: block("VSS", sites(offset + rail_step)), power, flags=re.S)
open(path, "w").write(head + "[power]\n" + power)
