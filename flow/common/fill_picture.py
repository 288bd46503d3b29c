#!/usr/bin/env python3
# ============================================================================
# fill_picture.py  -  picture of a window of a filled GDS
# ============================================================================
"""Draw one window of a GDS with the kit's layer colours, so that the fill
can be seen next to the wiring, and write it as a PNG."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", required=True, nargs=4, type=float,
                        metavar=("X1", "Y1", "X2", "Y2"), help="window in um")
    parser.add_argument("--layers", required=True,
                        help="layer/datatype pairs shown, comma separated, e.g. 50/0,50/22")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                              "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.exists(properties):
        raise SystemExit(f"fill_picture: no layer properties at {properties}")
    view.load_layer_props(properties)
    shown = set(args.layers.split(","))
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        key = f"{node.source_layer}/{node.source_datatype}"
        node.visible = key in shown
        iterator.next()
    view.max_hier()
    x1, y1, x2, y2 = args.window
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = int(args.width * (y2 - y1) / (x2 - x1))
    view.save_image(args.out, args.width, height)
    print(f"fill_picture: {args.out}, window ({x1}, {y1}) to ({x2}, {y2}) um, layers {args.layers}")


if __name__ == "__main__":
    main()
