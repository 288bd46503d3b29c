#!/usr/bin/env python3
# ============================================================================
# pin_shapes.py  -  port shapes copied onto drawn metal
# ============================================================================
"""Copy the top cell's pin shapes (datatype 2) of every metal layer onto the
drawing datatype (0), where the kit's DRC deck and the extraction look for
metal, and write the result."""

import sys

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
PIN, DRAWING = 2, 0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_shapes.py IN.gds OUT.gds")
    layout = db.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"pin_shapes: {len(tops)} top cells in {sys.argv[1]}, expected one")
    top = tops[0]

    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        region = db.Region(top.shapes(pin))
        if region.is_empty():
            continue
        top.shapes(drawing).insert(region)
        copied += region.count()
        print(f"pin_shapes: {region.count()} {name} pin shapes copied onto drawing")
    if copied == 0:
        sys.exit("pin_shapes: no pin shape found in the top cell")

    layout.write(sys.argv[2])
    print(f"pin_shapes: {top.name} written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
