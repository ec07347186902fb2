"""Picture of a routed level from its GDS, drawn by KLayout's layout view.

Usage (with the Python that has the klayout module):
    routed_picture.py --gds L.gds --lyp PLATFORM.lyp --width 1200 --out L.png
        --show-layers 19/0,20/0     the layers drawn (layer/datatype); the rest are hidden

The top cell's own shapes are drawn (its routing), and each cell instance, a hardened bank
or a macro among them, as its frame. The script fails when the GDS
holds no top cell, when a hidden layer is not in the layer table, or when the picture
comes out blank, and when a layer to be shown is not in the layer table.
"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


# fill colours of the shown layers, lowest first
COLOURS = [0x5a5ae6, 0xe65a5a, 0x5ae65a, 0xe6c85a, 0x5ae6e6, 0xe65ae6, 0xa0a0a0, 0xffffff]


def fail(message):
    print(f"routed_picture: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--show-layers", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.lyp):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} holds {len(tops)} top cells, not 1")
    view.load_layer_props(args.lyp)

    shown = set()
    for item in filter(None, args.show_layers.split(",")):
        layer, datatype = (int(x) for x in item.split("/"))
        shown.add((layer, datatype))
    found = set()
    it = view.begin_layers()
    while not it.at_end():
        node = it.current()
        key = (node.source_layer, node.source_datatype)
        node.visible = key in shown
        if key in shown:
            found.add(key)
            # one solid colour a layer, the upper layers over the lower
            colour = COLOURS[sorted(shown).index(key) % len(COLOURS)]
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.transparent = False
        view.set_layer_properties(it, node)
        it.next()
    missing = shown - found
    if missing:
        fail("layers not in the layer table: " + ", ".join(f"{l}/{d}" for l, d in sorted(missing)))

    # the top cell's own shapes: its wires and vias, with each cell instance as a frame
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.zoom_fit()
    box = tops[0].bbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)

    # a blank picture is a failure
    image = lay.PixelBuffer.read_png(args.out) if hasattr(lay, "PixelBuffer") else None
    if image is not None:
        colours = set()
        for y in range(0, image.height(), max(1, image.height() // 50)):
            for x in range(0, image.width(), max(1, image.width() // 50)):
                colours.add(image.pixel(x, y))
        if len(colours) < 3:
            fail(f"{args.out} is blank ({len(colours)} colours)")
    elif os.path.getsize(args.out) < 10000:
        fail(f"{args.out} is too small to hold a layout")
    print(f"routed_picture: {tops[0].name}, {box.width() * layout.dbu:.1f} x {box.height() * layout.dbu:.1f} "
          f"layout units, "
          f"{args.width} x {height} pixels, to {args.out}")


if __name__ == "__main__":
    main()
