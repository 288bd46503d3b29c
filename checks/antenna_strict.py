#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py  -  stricter antenna deck on a GDS
# ============================================================================
"""Run a stricter copy of the kit's antenna deck on a GDS and fail on any
marker."""

import argparse
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_support import CannotRun, DONE_MARK, need_file, run_main, run_tool, tool_command

KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
WATCH = "Watch"

# ============================================================================
# Deck
# ============================================================================
# The kit's deck takes any diffusion on a net as its diode, even one that
# only a higher metal joins, and then judges the net against Ant.e's 20,000.
# The copy judges every net against Ant.b and leaves out a layer's area only
# where a diode is joined at that layer. Each edit must match exactly once,
# or the kit's deck has changed and the copy would be the kit's own.
EDITS = [
    ("no diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode in each layer's nets", r"\{ var =>", '{ "d" => diode, var =>'),
    ("ratio without a joined diode", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

# Nets at half the limit or more are written to their own category, so that
# the worst ratio is known even when no net is over the limit.
WATCH_LINES = f"""
# Nets at half the limit and more
ar_all_layers.selected_if("value('sum_m1_tm2') >= #{{ant_b_ratio / 2}} || value('sum_v1_tv2') >= #{{ant_d_ratio / 2}}")
  .output('{WATCH}', 'Nets at half the Ant.b or Ant.d limit or more')
"""


def derive_deck(kit_deck, deck_dir, out):
    text = need_file(kit_deck, "kit antenna deck").read_text()
    for name, pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CannotRun(f"the kit's antenna deck changed: edit '{name}' matched {count} times, not once")

    # The copy lies outside the kit, so it is told where the rule values are.
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        raise CannotRun(f"the kit's antenna deck changed: script_dir is set {count} times, not once")

    anchors = [match.start() for match in re.finditer(r"^ar_all_layers\.forget$", text, flags=re.M)]
    if len(anchors) != 1:
        raise CannotRun(f"the kit's antenna deck changed: ar_all_layers.forget stands {len(anchors)} times, not once")
    text = text[:anchors[0]] + WATCH_LINES.lstrip("\n") + text[anchors[0]:]
    text += f"\nputs '{DONE_MARK}'\n"

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return out


# ============================================================================
# Report database
# ============================================================================
METAL_STEPS = [
    ("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
    ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2"),
]
VIA_STEPS = [
    ("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
    ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2"),
]
LAYER_TAGS = [
    ("Metal1", "m1_ratio"), ("Via1", "v1_ratio"), ("Metal2", "m2_ratio"), ("Via2", "v2_ratio"),
    ("Metal3", "m3_ratio"), ("Via3", "v3_ratio"), ("Metal4", "m4_ratio"), ("Via4", "v4_ratio"),
    ("Metal5", "m5_ratio"), ("TopVia1", "tv1_ratio"), ("TopMetal1", "tm1_ratio"), ("TopVia2", "tv2_ratio"),
    ("TopMetal2", "tm2_ratio"),
]
STEP_TAG = {f"Ant.{rule}_{layer}": (layer, tag) for rule, steps in (("b", METAL_STEPS), ("e", METAL_STEPS),
                                                                     ("d", VIA_STEPS), ("f", VIA_STEPS))
            for layer, tag in steps}
RULES = ["Ant.a", "Ant.c", *STEP_TAG, "Ant.g", "Ant.h", "Ant.i", WATCH]

TRANS = re.compile(r"^(r0|r90|r180|r270|m0|m45|m90|m135)(?: \*(\S+))? (\S+),(\S+)$")
ROTATIONS = {"r0": (1, 0, 0, 1), "r90": (0, -1, 1, 0), "r180": (-1, 0, 0, -1), "r270": (0, 1, -1, 0),
             "m0": (1, 0, 0, -1), "m45": (0, 1, 1, 0), "m90": (-1, 0, 0, 1), "m135": (0, -1, -1, 0)}


class Marker:
    def __init__(self, rule, limit, box, values, cell=None):
        self.rule = rule
        self.cell = cell
        self.limit = limit
        self.box = box
        self.values = values
        self.layer, tag = STEP_TAG.get(rule, (None, None))
        self.ratio = values.get(tag) if tag else None

    @property
    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def parse_trans(text):
    match = TRANS.match(text.strip())
    if not match:
        raise CannotRun(f"report database: transformation '{text}' is not understood")
    name, scale, x, y = match.groups()
    return ROTATIONS[name], float(scale or 1), float(x), float(y)


def apply_trans(trans, point):
    (a, b, c, d), scale, x, y = trans
    return (scale * (a * point[0] + b * point[1]) + x, scale * (c * point[0] + d * point[1]) + y)


def shape_box(text):
    """Bounding box of a polygon, box or edge value, in um."""
    kind, _, body = text.partition(":")
    if kind.strip() not in ("polygon", "box", "edge", "edge-pair", "path"):
        return None
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", body)]
    if len(numbers) < 4 or len(numbers) % 2:
        raise CannotRun(f"report database: shape '{text[:60]}' is not understood")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def limit_of(description):
    match = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description or "")
    return float(match.group(1)) if match else None


def read_report(path, top):
    """Markers of the strict deck's report, each placed in the top cell."""
    try:
        root = ElementTree.parse(need_file(path, "antenna report")).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"antenna report {path} is not readable: {error}")
    if root.tag != "report-database":
        raise CannotRun(f"{path} is not a report database")

    categories = {}
    for element in root.iter("category"):
        name = element.findtext("name", "").strip("'")
        categories[name] = limit_of(element.findtext("description"))
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise CannotRun(f"{path} lacks the categories {', '.join(missing)}; the deck did not run to its end")

    # Each cell's references lead to its parent; the top cell has none.
    references = {}
    cells = root.find("cells")
    for element in cells if cells is not None else []:
        name = element.findtext("name")
        if name is None:
            continue
        variant = element.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        references[key] = [(ref.findtext("parent"), parse_trans(ref.findtext("trans", "")))
                           for ref in element.iter("ref")]

    def in_top(cell, box):
        if cell == top:
            return [box]
        if cell not in references or not references[cell]:
            raise CannotRun(f"report database: cell {cell} has no path to {top}")
        boxes = []
        for parent, trans in references[cell]:
            corners = [apply_trans(trans, corner) for corner in ((box[0], box[1]), (box[2], box[3]))]
            moved = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                     max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))
            boxes += in_top(parent, moved)
        return boxes

    markers = []
    items = root.find("items")
    if items is None:
        raise CannotRun(f"{path} has no items section")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in categories:
            raise CannotRun(f"{path}: an item of the unknown category '{rule}'")
        cell = item.findtext("cell") or top
        box, values = None, {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.match(r"^\[#(\w+)\]\s*float:\s*(\S+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif box is None:
                box = shape_box(text)
        if box is None:
            raise CannotRun(f"{path}: an item of {rule} has no shape")
        for placed in in_top(cell, box):
            markers.append(Marker(rule, categories[rule], placed, values, cell))
    return markers


# ============================================================================
# Layout database
# ============================================================================
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
          "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class Masters:
    def __init__(self, paths):
        self.size, self.inputs, self.gates = {}, {}, {}
        for path in paths:
            text = need_file(path, "LEF").read_text(errors="replace")
            for macro in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, flags=re.M | re.S):
                name, body = macro.groups()
                size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
                if size:
                    self.size[name] = (float(size.group(1)), float(size.group(2)))
                pins = {pin.group(1): pin.group(2) for pin in
                        re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, flags=re.M | re.S)}
                self.inputs[name] = {pin for pin, text in pins.items() if re.search(r"DIRECTION\s+INPUT\b", text)}

                # A pin with a gate area leads to a gate. Macros without
                # antenna values are taken to have a gate behind each input.
                gates = {pin for pin, text in pins.items() if "ANTENNAGATEAREA" in text}
                self.gates[name] = gates if "ANTENNA" in body else self.inputs[name]


class Design:
    """Placed instances and their net connections, from a DEF."""

    def __init__(self, path, masters):
        text = need_file(path, "DEF").read_text(errors="replace")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
        if not units:
            raise CannotRun(f"{path} states no DEF units")
        scale = float(units.group(1))
        self.path = path
        self.place = {}
        components = self.section(text, "COMPONENTS")
        for record in re.split(r"^\s*-\s+", components, flags=re.M)[1:]:
            words = record.split()
            name, master = words[0], words[1]
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
            if not placed:
                continue
            if master not in masters.size:
                raise CannotRun(f"{path}: no LEF gives the size of {master}")
            width, height = masters.size[master]
            orient = placed.group(3)
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
            self.place[name] = (master, orient, (x, y, x + width, y + height))

        self.pins_of = {}
        self.nets = {}
        for record in re.split(r"^\s*-\s+", self.section(text, "NETS"), flags=re.M)[1:]:
            head = re.split(r"\s\+\s", record, maxsplit=1)[0]
            name = head.split()[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = connections
            for instance, pin in connections:
                self.pins_of.setdefault(instance, []).append((pin, name))
        self.masters = masters
        self.grid = {}
        for name, (_, _, box) in self.place.items():
            for key in self.cells(box):
                self.grid.setdefault(key, []).append(name)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\s*$", text, flags=re.M | re.S)
        if not match:
            raise CannotRun(f"DEF has no {name} section")
        return match.group(1)

    @staticmethod
    def cells(box, pitch=20.0):
        for column in range(math.floor(box[0] / pitch), math.floor(box[2] / pitch) + 1):
            for row in range(math.floor(box[1] / pitch), math.floor(box[3] / pitch) + 1):
                yield column, row

    def instance_at(self, point):
        for name in self.grid.get(next(self.cells((*point, *point))), []):
            box = self.place[name][2]
            if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                return name
        return None

    def gate_nets(self, instance):
        master = self.place[instance][0]
        gates = self.masters.gates.get(master, set())
        if not gates:
            raise CannotRun(f"a gate lies in {instance} ({master}), which has none: {self.path} is not the GDS's layout")
        return [(pin, net) for pin, net in self.pins_of.get(instance, []) if pin in gates]

    def to_master(self, instance, point):
        """A point of the design in the coordinates of the instance's master."""
        master, orient, box = self.place[instance]
        width, height = self.masters.size[master]
        a, b, c, d = ORIENT[orient]
        corners = [(a * x + b * y, c * x + d * y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
        origin = (box[0] - min(x for x, _ in corners), box[1] - min(y for _, y in corners))
        dx, dy = point[0] - origin[0], point[1] - origin[1]
        return (a * dx + c * dy, b * dx + d * dy)


def locate(marker, top, blocks):
    """Where a marker's gate lies, and the partition pins of its nets."""
    point = marker.centre
    instance = top.instance_at(point)
    if instance is None:
        raise CannotRun(f"no instance lies at the gate at {point}: {top.path} is not the GDS's layout")
    master = top.place[instance][0]
    if master in blocks:
        block = blocks[master]
        inner = block.instance_at(top.to_master(instance, point))
        if inner is None:
            raise CannotRun(f"no instance lies at the gate at {point} in {instance}: {block.path} is not its layout")
        pins = []
        for pin, net in block.gate_nets(inner):
            pins += [(instance, port, "input") for kind, port in block.nets.get(net, []) if kind == "PIN"]
        return f"{instance}/{inner} ({block.place[inner][0]})", pins
    pins = []
    for pin, net in top.gate_nets(instance):
        for other, port in top.nets.get(net, []):
            if other in top.place and top.place[other][0] in blocks:
                kind = "input" if port in top.masters.inputs.get(top.place[other][0], set()) else "output"
                pins.append((other, port, kind))
    return f"{instance} ({master})", pins


# ============================================================================
# Check
# ============================================================================
def largest_layer(values):
    layer, value = max(((layer, values.get(tag, 0.0)) for layer, tag in LAYER_TAGS), key=lambda pair: pair[1])
    return layer if value > 0 else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--work", required=True, help="scratch folder for the deck, log and report")
    parser.add_argument("--kit-decks", default=str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / KIT_DECKS))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--report", help="judge this report database and run nothing")
    parser.add_argument("--def", dest="def_file", help="the top's DEF, to name the gates and pins")
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--json", help="write the markers to this file")
    parser.add_argument("--near", type=int, default=10, help="list this many of the worst gates, over the limit or not")
    args = parser.parse_args()

    def body(check):
        # KLayout takes a relative report path from the layout's folder.
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        kit_decks = Path(args.kit_decks)
        deck = derive_deck(kit_decks / "antenna.drc", kit_decks, work / "antenna_strict.drc")
        print(f"deck      {deck} (from {kit_decks / 'antenna.drc'})")

        # Deck run
        if args.report:
            report = Path(args.report)
        elif not args.gds:
            raise CannotRun("give a GDS, or a report with --report")
        else:
            gds = need_file(args.gds, "GDS").resolve()
            report = work / "antenna_strict.lyrdb"
            log = work / "antenna_strict.log"
            report.unlink(missing_ok=True)
            command = tool_command(args.klayout, "CHECK_KLAYOUT") + [
                "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                "-rd", f"report={report}", "-rd", f"log={work / 'antenna_deck.log'}",
                "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
            text = run_tool(command, log, timeout=args.timeout)
            errors = [line for line in text.splitlines() if line.startswith("ERROR")]
            if errors:
                raise CannotRun(f"{errors[0]}; see {log}")
            print(f"report    {report}")

        # Markers
        markers = read_report(report, args.top)
        watched = [marker for marker in markers if marker.rule == WATCH]
        markers = [marker for marker in markers if marker.rule != WATCH]

        # A marker holds the ratios up to its own layer, the watched gates
        # hold them all.
        def worst(final, kinds):
            ranked = [(marker.values.get(final, 0.0), marker) for marker in watched]
            ranked += [(marker.ratio, marker) for marker in markers
                       if marker.rule.startswith(kinds) and marker.ratio is not None]
            return max(ranked, key=lambda pair: pair[0]) if ranked else (0.0, None)

        worst_metal, metal_marker = worst("sum_m1_tm2", ("Ant.b", "Ant.e"))
        worst_via, via_marker = worst("sum_v1_tv2", ("Ant.d", "Ant.f"))
        check.figure("antenna_worst_metal_ratio", round(worst_metal, 2))
        check.figure("antenna_worst_via_ratio", round(worst_via, 2))
        check.figure("antenna_markers", len(markers))
        check.figure("antenna_watched_gates", len(watched))

        # Gates and their nets
        top, blocks = None, {}
        if args.def_file:
            masters = Masters(args.lef)
            top = Design(args.def_file, masters)
            for value in args.block:
                name, _, path = value.partition("=")
                if not path:
                    raise CannotRun(f"block '{value}' is not MASTER=DEF")
                blocks[name] = Design(path, masters)

        gates = {}
        for marker in markers:
            gates.setdefault(marker.box, []).append(marker)
        rows = []
        for box, found in sorted(gates.items()):
            steps = [marker for marker in found if marker.layer]
            first = min(steps, key=lambda marker: [layer for layer, _ in LAYER_TAGS].index(marker.layer), default=None)
            ratio = max((marker.ratio for marker in steps if marker.ratio is not None), default=None)
            place, pins = locate(found[0], top, blocks) if top else ("no DEF given", [])
            rows.append({
                "gate": [round(value, 3) for value in box],
                "rules": sorted({marker.rule for marker in found}),
                "first_layer": first.layer if first else None,
                "largest_layer": largest_layer(found[0].values),
                "ratio": ratio,
                "limit": first.limit if first else found[0].limit,
                "instance": place,
                "cell": found[0].cell,
                "pins": [f"{instance}/{port} ({kind})" for instance, port, kind in pins],
            })

        # Markers in a subcell stand once for every copy of that cell.
        def copies(cell):
            return f"; reported in {cell}, so in each of its copies" if cell not in (None, args.top) else ""

        for row in rows:
            ratio = f"{row['ratio']:.1f}" if row["ratio"] is not None else "n/a"
            centre = ((row["gate"][0] + row["gate"][2]) / 2, (row["gate"][1] + row["gate"][3]) / 2)
            print(f"MARKER    gate ({centre[0]:.2f}, {centre[1]:.2f}) {' '.join(row['rules'])}: "
                  f"ratio {ratio} (limit {row['limit']:g}), over from {row['first_layer']}, "
                  f"most area on {row['largest_layer']}; {row['instance']}; "
                  f"pins {', '.join(row['pins']) or 'none found'}{copies(row['cell'])}")

        nets = {}
        for row in rows:
            for pin in row["pins"] or [f"{row['instance']}, no partition pin"]:
                nets.setdefault(pin, []).append(row)
        for pin, found in sorted(nets.items()):
            ratio = max((row["ratio"] or 0.0) for row in found)
            layers = sorted({row["first_layer"] or "-" for row in found})
            print(f"PIN       {pin}: {len(found)} gates over, worst ratio {ratio:.1f}, over from {', '.join(layers)}")

        # Worst gates under the limit
        near = {}
        for marker in sorted(watched, key=lambda marker: -marker.values.get("sum_m1_tm2", 0.0)):
            if len(near) >= args.near:
                break
            place, pins = locate(marker, top, blocks) if top else (f"gate ({marker.centre[0]:.2f}, "
                                                                    f"{marker.centre[1]:.2f})", [])
            near.setdefault(place, {
                "ratio": marker.values.get("sum_m1_tm2", 0.0),
                "largest_layer": largest_layer(marker.values),
                "instance": place,
                "cell": marker.cell,
                "pins": [f"{instance}/{port} ({kind})" for instance, port, kind in pins],
            })
        for row in near.values():
            print(f"NEAR      ratio {row['ratio']:.1f}, most area on {row['largest_layer']}; {row['instance']}; "
                  f"pins {', '.join(row['pins']) or 'none'}{copies(row['cell'])}")

        if args.json:
            Path(args.json).write_text(json.dumps({"markers": rows, "near": list(near.values()),
                                                   "worst_metal_ratio": worst_metal, "worst_via_ratio": worst_via},
                                                  indent=1))

        def at(marker):
            return f" at gate ({marker.centre[0]:.2f}, {marker.centre[1]:.2f})" if marker else ""

        check.judge("markers", not markers,
                    f"{len(markers)} markers on {len(rows)} gates; worst metal ratio {worst_metal:.1f}"
                    f"{at(metal_marker)}, worst via ratio {worst_via:.1f}{at(via_marker)}")

    return run_main("antenna_strict", body)


if __name__ == "__main__":
    sys.exit(main())
