#!/usr/bin/env python3
"""Placement picture of a level: macros outlined, cells coloured by unit, wiring left out."""
import argparse
import fnmatch
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45, 0x9a6324, 0x469990]
OTHER = 0xb0b0b0
MACRO = 0x000000


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        for line in open(name):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def components(def_file):
    units = 1000.0
    die = None
    placed = []
    text = open(def_file).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match[1])
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise SystemExit(f"{def_file}: no DIEAREA")
    die = [float(value) / units for value in match.groups()]
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise SystemExit(f"{def_file}: no COMPONENTS section")
    for statement in text[start.end():end.start()].split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name, master = words[1], words[2]
        match = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if match:
            x, y = float(match[1]) / units, float(match[2]) / units
            placed.append((name, master, x, y, match[3]))
    if not placed:
        raise SystemExit(f"{def_file}: no placed components")
    return die, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--units", nargs="*", default=[], help="NAME=PATTERN[,PATTERN] in colour order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))) + args.lef
    sizes = macro_sizes(lef_files)
    die, placed = components(args.def_file)
    units = []
    for entry in args.units:
        name, patterns = entry.split("=", 1)
        units.append((name, patterns.split(",")))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = [layout.layer(index + 1, 0) for index in range(len(units))]
    other = layout.layer(100, 0)
    macros = layout.layer(101, 0)
    outline = layout.layer(102, 0)
    top.shapes(outline).insert(db.DBox(*die))

    counts = [0] * len(units)
    missing = set()
    for name, master, x, y, orient in placed:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if not re.search(r"_ASAP7_75t_(L|SL|R|SRAM)$", master):
            top.shapes(macros).insert(box)
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        layer = other
        for index, (unit, patterns) in enumerate(units):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                layer = layers[index]
                counts[index] += 1
                break
        top.shapes(layer).insert(box)
    if missing:
        raise SystemExit(f"no LEF size for {sorted(missing)[:5]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add(layer_index, colour, frame, dither):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    add(other, OTHER, OTHER, 0)
    for index, layer in enumerate(layers):
        add(layer, COLOURS[index % len(COLOURS)], COLOURS[index % len(COLOURS)], 0)
    add(macros, MACRO, MACRO, 1)
    add(outline, MACRO, MACRO, 1)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2.0))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    for index, (unit, _) in enumerate(units):
        print(f"{unit} #{COLOURS[index % len(COLOURS)]:06x} {counts[index]} cells")


if __name__ == "__main__":
    main()
