#!/usr/bin/env python3
# ============================================================================
# integration_figures.py  -  tables of the integration notes from a run
# ============================================================================
"""Print the figures of the integration notes as reStructuredText tables,
from a sign-off run of the top, the partition's run and the port latency
table. Anything missing or unparsed stops the script."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from check_support import CannotRun, read_netlist  # noqa: E402
from scan_shift import ChainBroken, Tracer  # noqa: E402

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "bist")
PORT_GROUPS = (
    ("core_clk", "core_clk"), ("core_rst_n", "core_rst_n"),
    ("pkt_in_*", "pkt_in_.*"), ("pkt_out_*", "pkt_out_.*"),
    ("sample_clk", "sample_clk"), ("sample_rst_n", "sample_rst_n"), ("smp_*", "smp_.*"),
    ("synth_*", "synth_.*"), ("tap_tck", "tap_tck"), ("tap_trst_n", "tap_trst_n"),
    ("tap_tms, tap_tdi, tap_tdo", "tap_(tms|tdi|tdo)"),
    ("scan_en, test_mode", "scan_en|test_mode"), ("scan_in, scan_out", "scan_(in|out)"),
)


def fail(text):
    raise CannotRun(text)


# ============================================================================
# Layout
# ============================================================================
def read_def(path):
    """Die size in um and the pins: name, use, direction and shapes
    (layer, x1, y1, x2, y2 in um, absolute)."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path}: no units, die area or pin section")
    scale = float(units.group(1))
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for layer, x1, y1, x2, y2, x, y, orient in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry):
            if orient != "N":
                fail(f"{path}: pin {name} is placed {orient}, only N is read")
            x, y = int(x), int(y)
            shapes.append((layer, (x + int(x1)) / scale, (y + int(y1)) / scale,
                           (x + int(x2)) / scale, (y + int(y2)) / scale))
        if not (use and direction and shapes):
            fail(f"{path}: pin {name} is not read")
        pins[name] = (use.group(1), direction.group(1), shapes)
    return int(die.group(1)) / scale, int(die.group(2)) / scale, pins


ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def block_places(path, master):
    """Lower left in um and orientation of every instance of a master."""
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    places = [(name, int(x) / scale, int(y) / scale, ORIENTATIONS[orient]) for name, x, y, orient in
              re.findall(rf"^\s*- (\S+) {master} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)]
    if not places:
        fail(f"{path}: no instance of {master}")
    return sorted(places)


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(distances, key=distances.get)


def pin_table(width, height, pins):
    rows = []
    for label, pattern in PORT_GROUPS:
        names = [name for name, (use, _, _) in pins.items()
                 if use == "SIGNAL" and re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))]
        if not names:
            fail(f"no pin matches {pattern}")
        shapes = [pins[name][2][0] for name in names]
        edges = sorted({edge_of(shape, width, height) for shape in shapes})
        layers = sorted({shape[0] for shape in shapes})
        along = [(s[1] + s[3]) / 2 if edge_of(s, width, height) in ("south", "north") else (s[2] + s[4]) / 2
                 for s in shapes]
        span = f"{min(along):,.2f}" if min(along) == max(along) else f"{min(along):,.2f} to {max(along):,.2f}"
        rows.append([f"``{label}``", str(len(names)), ", ".join(edges), ", ".join(layers), span])
    return rows


def supply_taps(pins):
    taps = []
    for name, (use, _, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            for layer, x1, y1, x2, y2 in shapes:
                taps.append((name, layer, (x1, y1, x2, y2)))
    if not taps:
        fail("the layout has no supply pins")
    return taps


# ============================================================================
# Supply currents
# ============================================================================
def source_square(box):
    """The drop analysis feeds a tap at a square of the strap's width at the
    pin's centre, so its current is counted there."""
    x1, y1, x2, y2 = box
    half = min(x2 - x1, y2 - y1) / 2
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    return (cx - half, cy - half, cx + half, cy + half)


def tap_currents(ir_folder, taps):
    """Current into each tap: the sum over the grid's resistors that join a
    node inside the tap's source square to one outside it."""
    currents = {}
    for net in sorted({name for name, _, _ in taps}):
        boxes = [(layer, source_square(box)) for name, layer, box in taps if name == net]
        sums = [0.0] * len(boxes)
        path = Path(ir_folder) / f"{net}.current.csv"
        if not path.is_file():
            fail(f"no current file {path}")
        with path.open() as handle:
            rows = csv.reader(handle)
            next(rows)
            for row in rows:
                if len(row) != 7:
                    fail(f"{path}: unparsed row {row}")
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1, current = map(float, (x0, y0, x1, y1, current))
                for index, (layer, (a, b, c, d)) in enumerate(boxes):
                    inside0 = layer0 == layer and a <= x0 <= c and b <= y0 <= d
                    inside1 = layer1 == layer and a <= x1 <= c and b <= y1 <= d
                    if inside0 != inside1:
                        sums[index] += abs(current)
        currents[net] = sums
    return currents


# ============================================================================
# Reports
# ============================================================================
def read_report(path):
    report = json.loads(Path(path).read_text())
    if "figures" not in report or "checks" not in report:
        fail(f"{path} is no sign-off report")
    return report


def figure(report, name):
    if name not in report["figures"]:
        fail(f"{report['name']}: no figure {name}")
    return float(report["figures"][name])


def drops(report):
    found = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([\d.]+) %.*?([\d.]+) mV", item["text"])
        if match and value:
            found[match.group(1)] = (float(value.group(1)), float(value.group(2)))
    if not found:
        fail(f"{report['name']}: no ir items")
    return found


# ============================================================================
# Scan chains
# ============================================================================
def chain_segments(top_netlist, part_netlist, top):
    modules = read_netlist(top_netlist)
    modules.update(read_netlist(part_netlist))
    tracer = Tracer(modules, top)
    span = modules[top].ports["scan_in"][1]
    chains = []
    for index in range(abs(span[0] - span[1]) + 1):
        net, segments = f"scan_in[{index}]", []
        while True:
            ends = tracer.step(top, net, set())
            if len(ends) != 1:
                raise ChainBroken(f"chain {index}: {len(ends)} scan paths after {segments}")
            kind, where, bit, after, _ = ends[0]
            if kind == "port":
                break
            if kind == "flop":
                if segments and segments[-1][0] == top:
                    segments[-1][1] += 1
                else:
                    segments.append([top, 1])
                net = after[0]
            else:
                cell, pins = after
                segments.append([where, len(tracer.chain(cell, bit)[0])])
                outputs = pins.get("scan_out", [])
                net = outputs[len(outputs) - 1 - bit]
        chains.append(segments)
    return chains


# ============================================================================
# Output
# ============================================================================
def table(title, header, rows):
    print(f".. {title}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)
    print()


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-run", required=True, help="sign-off run folder of corr_top")
    parser.add_argument("--part-run", required=True, help="sign-off run folder of corr_part")
    parser.add_argument("--latency", required=True, help="table from port_latency.tcl")
    parser.add_argument("--run-name", default="", help="name of the runs, for the table titles")
    args = parser.parse_args(argv)

    top_run, part_run = Path(args.top_run), Path(args.part_run)
    try:
        report = read_report(top_run / "report.json")
        part_report = read_report(part_run / "report.json")
        width, height, pins = read_def(top_run / "layout" / "final.def")
        part_width, part_height, _ = read_def(part_run / "layout" / "final.def")
        places = block_places(top_run / "layout" / "final.def", "corr_part")
        taps = supply_taps(pins)
        currents = tap_currents(top_run / "ir", taps)
        chains = chain_segments(top_run / "layout" / "final.v", part_run / "layout" / "final.v", report["top"])
        latency = [line.split("\t") for line in Path(args.latency).read_text().splitlines()]
        if not latency or any(len(row) != 7 or row[0] != "latency" for row in latency):
            fail(f"{args.latency}: unparsed table")
    except (CannotRun, ChainBroken, OSError, ValueError, KeyError) as error:
        print(f"integration_figures.py: {error}", file=sys.stderr)
        return 1

    run = f" ({args.run_name})" if args.run_name else ""
    table(f"Outline{run}", ["Level", "Width (um)", "Height (um)"],
          [["corr_top", f"{width:,.2f}", f"{height:,.2f}"],
           ["corr_part", f"{part_width:,.2f}", f"{part_height:,.2f}"]])
    table(f"Partition placement{run}", ["Instance", "Lower left (um)", "Orientation"],
          [[f"``{name}``", f"({x:,.2f}, {y:,.2f})", orient] for name, x, y, orient in places])
    table(f"Signal pins{run}", ["Ports", "Pins", "Edge", "Layers", "Position along the edge (um)"],
          pin_table(width, height, pins))

    power_mw = figure(report, "power_mw")
    volts = 1.2
    tap_rows = []
    for (name, layer, (x1, y1, x2, y2)), current in zip(taps, [c for net in sorted(currents) for c in currents[net]]):
        tap_rows.append([name, layer, f"({(x1 + x2) / 2:,.2f}, {(y1 + y2) / 2:,.2f})",
                         f"{x2 - x1:g} x {y2 - y1:g}", f"{current * 1e3:.1f}"])
    table(f"Supply taps{run}", ["Rail", "Layer", "Centre (um)", "Size (um)", "Current (mA)"], tap_rows)
    part_mw = figure(part_report, "power_mw")
    # The top's power already counts each partition copy at its own run's power.
    rails = [[net, f"{(power_mw - 4 * part_mw) / volts:.1f}", f"{4 * part_mw / volts:.1f}",
              f"{sum(values) * 1e3:.1f}"]
             for net, values in sorted(currents.items())]
    table(f"Rail current in the four-product window{run}",
          ["Rail", "Top logic and SRAMs (mA)", "Four partitions (mA)", "Block, through the taps (mA)"], rails)

    window = (figure(report, "bench_window_start_ns"), figure(report, "bench_window_end_ns"))
    power_rows = [["corr_top, four-product window", f"{power_mw:.1f}",
                   f"{window[0]:,.1f} to {window[1]:,.1f} ns"],
                  ["corr_part, each copy", f"{part_mw:.1f}",
                   f"{figure(part_report, 'bench_window_start_ns'):,.1f} to "
                   f"{figure(part_report, 'bench_window_end_ns'):,.1f} ns"]]
    table(f"Window power{run}", ["Level", "Power (mW)", "Window"], power_rows)

    drop_rows = []
    for name, level_report in (("corr_top", report), ("corr_part", part_report)):
        for net, (percent, millivolts) in sorted(drops(level_report).items()):
            drop_rows.append([name, net, f"{percent:.3f}", f"{millivolts:.2f}"])
    table(f"Static IR drop{run}", ["Level", "Rail", "Drop (%)", "Drop (mV)"], drop_rows)

    slack_rows = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            slack_rows.append([mode, corner, f"{figure(report, f'setup_slack_{mode}_{name}_ns'):+.3f}",
                               f"{figure(report, f'hold_slack_{mode}_{name}_ns'):+.3f}"])
    table(f"Sign-off slack of corr_top{run}", ["Mode", "Corner", "Setup (ns)", "Hold (ns)"], slack_rows)

    arrival_rows = []
    for clock in ("core_clk", "sample_clk", "tap_tck"):
        arrival_rows.append([clock] + [f"{figure(report, f'clock_arrival_{clock}_func_{name}_ns'):.3f}"
                                       for name in CORNERS.values()])
    table(f"Mean clock arrival{run}", ["Clock", "Slow (ns)", "Typical (ns)", "Fast (ns)"], arrival_rows)

    groups = defaultdict(dict)
    for _, group, corner, count, low, mean, high in latency:
        groups[group][corner] = (count, low, mean, high)
    latency_rows = []
    for group, corners in groups.items():
        count = next(iter(corners.values()))[0]
        latency_rows.append([group, count] + [f"{corners[c][1]} to {corners[c][3]}" for c in CORNERS])
    table(f"Port register insertion delay{run}", ["Ports", "Registers", "Slow (ns)", "Typical (ns)", "Fast (ns)"],
          latency_rows)

    chain_rows = []
    for index, segments in enumerate(chains):
        order = ", ".join(f"{where} {count}" for where, count in segments)
        chain_rows.append([str(index), str(sum(count for _, count in segments)), order])
    table(f"Scan chains{run}", ["Chain", "Flops", "Order from scan_in, with flops"], chain_rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
