#!/usr/bin/env python3
# ============================================================================
# change_picture.py  -  close-up of a metal-only change
# ============================================================================
"""Draws a window of the changed GDS with the wires of the change marked:
new nets in one colour, base nets whose wiring changed in another, and the
spare cells that the change uses outlined."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import base_check  # noqa: E402

NEW_LAYER = (1000, 0)
CHANGED_LAYER = (1001, 0)
SPARE_LAYER = (1002, 0)
SHOWN = {"189/0"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--wiring", required=True, help="report of base_check.py wiring")
    parser.add_argument("--spares", required=True, help="spare groups used, comma separated")
    parser.add_argument("--window", required=True, nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--label", action="append", default=[], help="TEXT=INSTANCE, a label at a cell")
    args = parser.parse_args()

    states = {}
    for line in open(args.wiring):
        match = re.match(r"net (\S+) (added|changed|removed) on", line)
        if match:
            states[match.group(1)] = match.group(2)
    if not states:
        raise SystemExit(f"change_picture: {args.wiring} lists no net")

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wiring = base_check.net_wiring(text, "NETS")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"change_picture: no cell {args.top} in {args.gds}")
    new_index = layout.layer(*NEW_LAYER)
    changed_index = layout.layer(*CHANGED_LAYER)
    spare_index = layout.layer(*SPARE_LAYER)

    # Wires of the change, as thick paths over the drawn ones
    drawn = 0
    for net, state in states.items():
        index = new_index if state == "added" else changed_index
        for layer, segments in wiring.get(net, {}).items():
            if layer.startswith("via:"):
                continue
            for segment in segments:
                points = [tuple(int(value) for value in point.split(","))
                          for point in segment.split() if "," in point]
                if len(points) >= 2:
                    path = db.Path([db.Point(round(x / units / layout.dbu), round(y / units / layout.dbu))
                                    for x, y in points], round(0.6 / layout.dbu))
                    top.shapes(index).insert(path)
                    drawn += 1

    # Spare cells used, and the labelled cells
    section = base_check.section(text, "COMPONENTS")
    groups = args.spares.split(",")
    cells = base_check.components(text)
    for label in args.label:
        name, instance = label.split("=", 1)
        if instance not in cells:
            raise SystemExit(f"change_picture: no component {instance}")
        x, y = cells[instance][1] / units, cells[instance][2] / units
        top.shapes(spare_index).insert(db.DText(name, db.DTrans(x, y - 6)))
    outlined = 0
    for match in re.finditer(r"-\s+(spare_\d+)_(\w+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        if match.group(1) in groups:
            cell = layout.cell(match.group(3))
            x, y = int(match.group(4)) / units, int(match.group(5)) / units
            width = cell.dbbox().width() if cell else 2.0
            height = cell.dbbox().height() if cell else 3.78
            top.shapes(spare_index).insert(db.DBox(x, y, x + width, y + height))
            outlined += 1

    view.load_layer_props(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech",
                                       "klayout", "tech", "sg13g2.lyp"))
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = f"{node.source_layer}/{node.source_datatype}" in SHOWN
        node.dither_pattern = 1
        node.transparent = True
        iterator.next()
    for (number, datatype), colour, name in ((NEW_LAYER, 0xE00000, "new nets"),
                                              (CHANGED_LAYER, 0x0050FF, "base nets rerouted"),
                                              (SPARE_LAYER, 0x00B000, "spare cells used")):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if (number, datatype) != SPARE_LAYER else 1
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "6")
    view.max_hier()
    x1, y1, x2, y2 = args.window
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = int(args.width * (y2 - y1) / (x2 - x1))
    view.save_image(args.out, args.width, height)
    print(f"change_picture: {args.out}, window ({x1}, {y1}) to ({x2}, {y2}) um, {drawn} wire segments of "
          f"{len(states)} nets marked, {outlined} spare cells outlined")


if __name__ == "__main__":
    main()
