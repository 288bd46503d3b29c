#!/usr/bin/env python3
# ============================================================================
# report.py  -  droop tables and maps of the grid analysis
# ============================================================================
"""Writes the grid analysis's results as generated tables and maps."""

import argparse
import csv
import hashlib
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "checks"))
sys.path.insert(0, str(ROOT / "scripts"))
from check_support import CannotRun, need_file  # noqa: E402

BUDGET_MV = 108.0
COPIES = ("u_part0", "u_part1", "u_part2", "u_part3")


# ============================================================================
# Map
# ============================================================================
def colour(values, top):
    """Blue through green and yellow to red, from 0 to top."""
    share = np.clip(values / top, 0.0, 1.0)
    stops = np.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = share * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def droop_map(path, cells, values, core, macros, scale_mv, pixel_um=2.0):
    """Each standard cell filled with the colour of its worst droop, macros
    in grey, and a colour bar from 0 to scale_mv along the bottom."""
    left, bottom, right, top = core
    width = int(np.ceil((right - left) / pixel_um))
    height = int(np.ceil((top - bottom) / pixel_um))
    bar = 24
    image = np.full((height + bar, width, 3), 25, dtype=np.uint8)

    def box(x, y, w, h):
        x0 = int(np.clip((x - left) / pixel_um, 0, width - 1))
        x1 = int(np.clip(np.ceil((x + w - left) / pixel_um), x0 + 1, width))
        y0 = int(np.clip((top - y - h) / pixel_um, 0, height - 1))
        y1 = int(np.clip(np.ceil((top - y) / pixel_um), y0 + 1, height))
        return slice(y0, y1), slice(x0, x1)

    for macro in macros:
        rows, cols = box(macro["x"], macro["y"], macro["width"], macro["height"])
        image[rows, cols] = 90
    colours = colour(np.asarray(values) * 1e3, scale_mv)
    for cell, shade in zip(cells, colours):
        rows, cols = box(cell["x"], cell["y"], cell["width"], cell["height"])
        image[rows, cols] = np.maximum(image[rows, cols], shade)
    ramp = colour(np.linspace(0, scale_mv, width), scale_mv)
    image[height + 6:height + bar - 4, :] = ramp[None, :, :]
    write_png(path, image)


# ============================================================================
# Tables
# ============================================================================
def die_area(path):
    """The DEF's die box in um. The maps cover the whole die, since the
    top's rows stop short of its southern partitions."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or two-point DIEAREA line")
    scale = float(units.group(1))
    return tuple(int(value) / scale for value in die.groups())


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return "\n".join(lines) + "\n"


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="work folder of droop.py")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--events", required=True)
    parser.add_argument("--glitch", help="glitch factor table")
    parser.add_argument("--label", required=True, help="the run that made the figures")
    parser.add_argument("--out", required=True, help="the RST table")
    parser.add_argument("--cycles-csv", required=True)
    parser.add_argument("--map-dir", required=True)
    args = parser.parse_args()

    from supply_droop import read_def, read_lefs  # noqa: E402
    work = Path(args.work)
    results = {}
    for part in ("dc", "base", "checks", "cases", "joined", "spice"):
        path = work / f"results_{part}.json"
        results[part] = json.loads(need_file(path, f"{part} results").read_text())
    maps = np.load(need_file(work / "maps.npz", "droop maps"))
    base = results["base"]
    macros, sites = read_lefs(args.lef)
    levels = {}
    for level, def_file in (("corr_part", args.part_def), ("corr_top", args.top_def)):
        _, core, cells = read_def(def_file, macros, sites)
        levels[level] = {"core": die_area(def_file), "cells": [cell for cell in cells
                                                               if cell["kind"] not in ("macro", "fill")],
                         "macros": [cell for cell in cells if cell["kind"] == "macro"]}

    # Cycles
    reasons = {}
    for row in base["selection"]:
        reasons.setdefault(int(row["index"]), []).append(f"{row['level']} {row['reason']}")
    with open(args.cycles_csv, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/grid_droop/report.py from {args.label}; droop in mV below 1.08 V\n")
        writer = csv.writer(stream)
        writer.writerow(["level", "cycle", "copy", "reasons", "droop_mv", "vdd_mv", "vss_mv", "time_ns", "cell",
                         "x_um", "y_um"])
        for row in base["rows"]:
            writer.writerow([row["level"], row["cycle"], row["copy"], "; ".join(reasons.get(row["cycle"], [])),
                             f"{row['droop_mv']:.2f}", f"{row['vdd_mv']:.2f}", f"{row['vss_mv']:.2f}",
                             f"{row['time_ns']:.2f}", row["cell"], f"{row['x_um']:.2f}", f"{row['y_um']:.2f}"])

    # Draw of the cells near the worst place
    events = np.load(need_file(args.events, "activity events"))
    names = events["instance_name"]
    groups = events["instance_level"]
    boxes = events["instance_box_um"]
    rows_of = {int(cycle): row for row, cycle in enumerate(events["window_index"])}
    signal_instance = events["signal_instance"]

    def drawers(level, worst):
        row = rows_of[int(worst.get("at_cycle", worst["cycle"]))]
        group = "top" if level == "corr_top" else worst["copy"]
        charge = np.zeros(len(names))
        counts = events["rise"][row].astype(float).sum(0), events["fall"][row].astype(float).sum(0)
        per_signal = counts[0] * events["q_rise_C"] + (counts[0] + counts[1]) * events["q_internal_C"]
        np.add.at(charge, signal_instance, per_signal)
        centre = np.array([worst["x_um"], worst["y_um"]])
        middle = boxes[:, :2] + boxes[:, 2:] / 2
        close = (groups == group) & (np.hypot(*(middle - centre).T) <= 100.0)
        order = np.argsort(-charge * close)[:5]
        return [f"{names[index].split('/', 1)[-1]} ({events['instance_master'][index]}, "
                f"{1e12 * charge[index]:.3f} pC)" for index in order if close[index] and charge[index] > 0]

    # Maps of each level's worst cycle
    pictures = {}
    for level in ("corr_part", "corr_top"):
        worst = base["worst"][level]
        key = f"top_{worst['cycle']}" if level == "corr_top" else f"part_{worst['cycle']}_{worst['copy']}"
        values = maps[key]
        cells = levels[level]["cells"]
        if len(values) != len(cells):
            raise CannotRun(f"the map {key} has {len(values)} cells, the DEF {len(cells)}")
        path = Path(args.map_dir) / f"droop_{level}.png"
        droop_map(path, cells, values, levels[level]["core"], levels[level]["macros"], BUDGET_MV / 2)
        pictures[level] = path

    # Document
    lines = [f".. Generated by scripts/grid_droop/report.py from {args.label}. Do not edit.",
             f".. Events: {args.events} (sha256 {digest(args.events)})", ""]
    worst_part, worst_top = base["worst"]["corr_part"], base["worst"]["corr_top"]
    lines.append("The worst droop of each level, against the budget of 108 mV (10% of 1.08 V), is listed below. "
                 "The droop is the fall of VDD minus VSS at a standard cell's rail pins, static drop included, "
                 "and time counts from the rising edge of the cycle in which the worst falls. Each simulated "
                 "window runs from two cycles before the chosen cycle to three after it.\n")
    rows = []
    for level, worst in (("corr_part", worst_part), ("corr_top", worst_top)):
        place = f"{worst['cell']} at ({worst['x_um']:.1f}, {worst['y_um']:.1f}) um"
        if level == "corr_part":
            place += f" in {worst['copy']}"
        rows.append([f"``{level}``", f"{worst['droop_mv']:.1f} mV", f"{worst['vdd_mv']:.1f} / {worst['vss_mv']:.1f} mV",
                     f"{worst.get('at_cycle', worst['cycle'])} at {worst.get('at_ns', worst['time_ns']):.2f} ns "
                     f"(window of {worst['cycle']})", place,
                     "met" if worst["droop_mv"] <= BUDGET_MV else "missed"])
    lines.append(table("Worst droop of each level", ["Level", "Droop", "VDD / VSS share", "Epoch cycle, time",
                                                     "Place", "Budget"], rows))
    lines.append("")
    if "own_mv" in worst_part:
        lines.append(f"Of the partition's figure, {worst_part['own_mv']:.1f} mV is its own grid's and "
                     f"{worst_part['top_vdd_mv']:.1f} + {worst_part['top_vss_mv']:.1f} mV is the top's drop of VDD and "
                     f"rise of VSS at the copy's feed points in the same step.\n")
    for level, worst in (("corr_part", worst_part), ("corr_top", worst_top)):
        found = drawers(level, worst)
        lines.append(f"The cells of ``{level}`` that draw most within 100 um of the worst place in the cycle of the "
                     f"worst ({worst.get('at_cycle', worst['cycle'])}), by zero-delay charge, are " + ", ".join(found) + ".\n")

    # Cycles table
    lines.append("Each simulated cycle gives the figures below, with the partition's worst copy.\n")
    rows = []
    for cycle in sorted({row["cycle"] for row in base["rows"]}):
        top = next(row for row in base["rows"] if row["cycle"] == cycle and row["level"] == "corr_top")
        part = max((row for row in base["rows"] if row["cycle"] == cycle and row["level"] == "corr_part"),
                   key=lambda row: row["droop_mv"])
        rows.append([str(cycle), "; ".join(reasons.get(cycle, [])), f"{part['droop_mv']:.1f} ({part['copy']})",
                     f"{top['droop_mv']:.1f}"])
    lines.append(table("Droop of each simulated cycle (mV)", ["Epoch cycle", "Chosen as", "corr_part", "corr_top"],
                       rows, widths=[12, 48, 20, 20]))
    lines.append("")

    # Checks
    checks, spice, joined = results["checks"], results["spice"], results["joined"]
    lines.append("The checks of the analysis gave the results below.\n")
    rows = []
    for row in results["dc"]:
        rows.append([f"Static drop, {row['level']} {row['rail']}", f"{row['model_mv']:.3f} mV",
                     f"{row['signoff_mv']:.3f} mV (sign-off's ir check)", f"{100 * row['error']:+.1f}%", "within 5%"])
    for level in ("corr_part", "corr_top"):
        base_figure = checks["base"][level]
        half = checks["half_step"][level]
        rows.append([f"Half step (5 ps), {level}", f"{half:.2f} mV", f"{base_figure:.2f} mV at 10 ps",
                     f"{100 * (half / base_figure - 1):+.2f}%", "within 2%"])
    rows.append([f"ngspice on a cut of {spice['nodes']:,} nodes ({spice['cells']} cells)",
                 f"{spice['worst_own_mv']:.3f} mV", f"{spice['worst_spice_mv']:.3f} mV (ngspice)",
                 f"{100 * spice['relative']:.2f}%, cells within {spice['largest_difference_mv']:.3f} mV",
                 "within 1%"])
    rows.append([f"Joined run, cycle {joined['cycle']}, corr_top", f"{joined['top_split_mv']:.2f} mV (split)",
                 f"{joined['top_joined_mv']:.2f} mV (joined)",
                 f"{100 * (joined['top_split_mv'] / joined['top_joined_mv'] - 1):+.1f}%", "split not below joined"])
    rows.append([f"Joined run, cycle {joined['cycle']}, partitions", f"{joined['part_split_mv']:.2f} mV (split)",
                 f"{joined['part_joined_mv']:.2f} mV (joined)",
                 f"{100 * (joined['part_split_mv'] / joined['part_joined_mv'] - 1):+.1f}%", "split not below joined"])
    lines.append(table("Checks of the analysis", ["Check", "Figure", "Against", "Difference", "Tolerance"], rows,
                       widths=[30, 15, 25, 18, 12]))
    lines.append("")
    for level in ("corr_part", "corr_top"):
        lines.append(f"With every pulse at half its width, ``{level}`` gives {checks['half_width'][level]:.2f} mV "
                     f"against {checks['base'][level]:.2f} mV.\n")

    lines.append("The worst droop within 50 um of each SRAM, with and without the SRAM's own capacitance, is "
                 "listed below.\n")
    rows = [[f"``{row['level']}``", row["sram"], str(row["cells"]), f"{row['with_mv']:.2f}", f"{row['without_mv']:.2f}",
             f"{row['top_feed_mv']:.2f}"] for row in checks["sram"]]
    lines.append(table("Droop near the SRAMs (mV, the level's own grid)", ["Level", "SRAM", "Cells", "With",
                                                                          "Without", "Top's feed drop"], rows))
    lines.append("")

    if args.glitch:
        with open(need_file(args.glitch, "glitch factor table")) as stream:
            factors = list(csv.DictReader(line for line in stream if not line.startswith("#")))
        if not factors:
            raise CannotRun(f"{args.glitch} holds no cycle")
        lines.append("The glitch factor of each simulated cycle, the load-weighted transitions of a timed "
                     "gate-level run over those of the zero-delay run, is listed below. The analysis draws the "
                     "timed count of each output pin in the simulated cycle, and scales the cycles around it by "
                     "its group's factor.\n")
        rows = [[row["cycle"], f"{float(row['edge_ns']):,.1f}", f"{float(row['corr_top_factor']):.3f}",
                 f"{float(row['corr_part_factor']):.3f}", f"{100 * float(row['agreement']):.2f}%"] for row in factors]
        lines.append(table("Glitch factor of the simulated cycles", ["Bench cycle", "Rising edge (ns)",
                                                                      "corr_top (flat)", "corr_part (u_part0)",
                                                                      "State agreement"], rows))
        lines.append("")

    cases = results["cases"]
    lines.append("Each bad input below was given to the analysis, which must raise the figure or stop.\n")
    decap = cases["decap_removed"]
    rows = [["D1 partition square's decap removed", f"{decap['decap_cells']} decap cells, cycle {decap['cycle']}",
             f"square's own droop {decap['square_before_mv']:.3f} to {decap['square_after_mv']:.3f} mV, and "
             f"{decap['square_all_removed_mv']:.2f} mV with all {decap['all_decap_cells']:,} decap cells of the "
             f"level removed", "passed" if decap["passed"] else "FAILED"]]
    for name, title in (("tap_cut", "One TopMetal2 tap cut"), ("open_rail", "Open straps over an SRAM")):
        case = cases[name]
        rows.append([title, case["cut"], case["message"][:160], "passed" if case["passed"] else "FAILED"])
    lines.append(table("Failing cases", ["Case", "Input", "Result", "Verdict"], rows, widths=[22, 22, 44, 12]))
    lines.append("")
    # Verdicts
    verdicts = []

    def judge(item, holds, text):
        verdicts.append((item, holds, text))
        print(f"{'PASS' if holds else 'FAIL'}  {item:<24} {text}")

    for level in ("corr_part", "corr_top"):
        judge(f"budget {level}", base["worst"][level]["droop_mv"] <= BUDGET_MV,
              f"{base['worst'][level]['droop_mv']:.1f} mV against {BUDGET_MV:.0f} mV")
    judge("static drop", all(abs(row["error"]) <= 0.05 for row in results["dc"]),
          ", ".join(f"{row['level']} {row['rail']} {100 * row['error']:+.1f}%" for row in results["dc"]))
    judge("half step", all(abs(checks["half_step"][level] / checks["base"][level] - 1) < 0.02
                           for level in ("corr_part", "corr_top")),
          ", ".join(f"{level} {100 * (checks['half_step'][level] / checks['base'][level] - 1):+.2f}%"
                    for level in ("corr_part", "corr_top")))
    judge("ngspice cut", spice["nodes"] >= 1000 and spice["relative"] <= 0.01,
          f"{spice['nodes']} nodes, {100 * spice['relative']:.2f}%")
    judge("joined run", joined["top_split_mv"] >= 0.98 * joined["top_joined_mv"]
          and joined["part_split_mv"] >= 0.98 * joined["part_joined_mv"],
          f"top {joined['top_split_mv']:.2f} split against {joined['top_joined_mv']:.2f} joined, partitions "
          f"{joined['part_split_mv']:.2f} against {joined['part_joined_mv']:.2f}")
    for name in ("decap_removed", "tap_cut", "open_rail"):
        judge(f"case {name}", cases[name]["passed"], cases[name].get("message", "the figure rises")[:100])
    lines.append("The verdicts of the analysis are listed below.\n")
    lines.append(table("Verdicts", ["Item", "Verdict", "Figures"],
                       [[item, "pass" if holds else "FAIL", text] for item, holds, text in verdicts],
                       widths=[22, 10, 68]))
    lines.append("")

    output = Path(args.out)
    output.write_text("\n".join(lines))
    print(f"wrote {output}, {args.cycles_csv} and {', '.join(str(path) for path in pictures.values())}")
    failed = [item for item, holds, _ in verdicts if not holds]
    print(f"grid_droop: {'FAIL (' + ', '.join(failed) + ')' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"GRID DROOP REPORT ERROR {error}", file=sys.stderr)
        sys.exit(2)
