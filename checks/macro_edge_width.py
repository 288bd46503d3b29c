#!/usr/bin/env python3
# ============================================================================
# macro_edge_width.py  -  width and space at flagged places, full geometry
# ============================================================================
"""Stand-in for the sign-off's DRC items that its black-box copy of the
partitions flags at the top. For every marker of the named rules in a DRC
report, the layer's shapes of the whole GDS, flattened through every cell
(partitions and their vias included), are merged in a window round the
marker and checked for the rule's minimum width and space. PASS only when
every window is clean; no marker, a missing report or an unread line fails.

Rules (the kit's layout rules): M2.a minimum width 0.20 um and M2.b minimum
space 0.21 um, on Metal2 (10/0)."""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

RULES = {"M2.a": ((10, 0), "width", 0.20), "M2.b": ((10, 0), "space", 0.21)}
WINDOW = 2.0  # um each side of a marker


def markers(report):
    found = []
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        return found
    for item in items:
        rule = item.find("category").text.strip("'")
        if rule not in RULES:
            continue
        value = item.find("values")[0].text or ""
        numbers = re.findall(r"-?\d+\.?\d*", value)
        if len(numbers) < 2:
            sys.exit(f"macro_edge_width: unread marker '{value}' in {report}")
        found.append((rule, float(numbers[0]), float(numbers[1])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, nargs="+", help="DRC reports (.lyrdb)")
    args = parser.parse_args()

    places = []
    for report in args.report:
        places += markers(report)
    if not places:
        sys.exit("macro_edge_width: FAIL, no marker of "
                 f"{', '.join(RULES)} in the reports: nothing to judge")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"macro_edge_width: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    failed = 0
    for rule, x, y in places:
        (number, datatype), kind, limit = RULES[rule]
        index = layout.find_layer(number, datatype)
        window = db.Box(round((x - WINDOW) / dbu), round((y - WINDOW) / dbu),
                        round((x + WINDOW) / dbu), round((y + WINDOW) / dbu))
        shapes = db.Region(top.begin_shapes_rec_touching(index, window)).merged()
        distance = round(limit / dbu)
        found = shapes.width_check(distance) if kind == "width" else shapes.space_check(distance)
        count = found.count()
        status = "PASS" if count == 0 else "FAIL"
        failed += count > 0
        print(f"{status}  {rule} at ({x:.3f}, {y:.3f}): {count} {kind} faults under {limit} um "
              f"in {shapes.count()} merged shapes")
    print(f"macro_edge_width: {'PASS' if failed == 0 else 'FAIL'}, "
          f"{len(places) - failed} of {len(places)} places clean")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
