#!/usr/bin/env python3
# ============================================================================
# supply_droop.py  -  first-order supply droop of the densest square
# ============================================================================
"""Estimate the supply droop of the densest 100 um square of standard cells
of one level in its busiest core cycle of a full-load epoch, and write it as
a reStructuredText table."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))
from check_support import (CORNERS, CannotRun, flat_environment, need_file, partition_instances,  # noqa: E402
                           result_lines, run_folder_files, run_main, run_tool, split_pairs, tool_command)
from power_ratios import RUNS, add_power_arguments, epoch_window, given_activity, simulated_activity  # noqa: E402
from power_table import groups, list_table, operating_point, paragraph  # noqa: E402

SQUARE_UM = 100.0
STEP_UM = 5.0
BUDGET_SHARE = 0.10
CORNER = "slow"
WINDOW = "full"
ANNOTATED = ("user", "saif", "vcd")
CAPACITANCE_COLUMNS = ("cell", "corner", "voltage_v", "temperature_c", "c_mean_ff")
CHUNK_CYCLES = 4096


# ============================================================================
# Layout
# ============================================================================
def read_lefs(paths):
    """Size and class of every macro, and the size of every site."""
    macros, sites = {}, {}
    block = re.compile(r"^[ \t]*(MACRO|SITE)[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\2[ \t]*$", re.M | re.S)
    for path in paths:
        text = need_file(path, "LEF").read_text(errors="replace")
        for kind, name, body in block.findall(text):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise CannotRun(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not found:
                raise CannotRun(f"{path}: MACRO {name} has no CLASS")
            macros[name] = (width, height, found.group(1).split())
    if not macros or not sites:
        raise CannotRun("the LEF files define no macro or no site")
    return macros, sites


def cell_kind(master, lef_class):
    if lef_class[0] != "CORE":
        return "macro"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("sg13g2_fill_") or set(lef_class) & {"SPACER", "WELLTAP"}:
        return "fill"
    if master.startswith("sg13g2_tie") or set(lef_class) & {"TIEHIGH", "TIELOW"}:
        return "tie"
    if master.startswith("sg13g2_antenna") or "ANTENNACELL" in lef_class:
        return "antenna"
    return "logic"


def read_def(path, macros, sites):
    """Core box from the rows, and every component with its kind and its
    placed box in um."""
    text = need_file(path, "DEF").read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not design:
        raise CannotRun(f"{path} has no DESIGN or UNITS line")
    scale = float(units.group(1))

    # Core
    boxes = []
    row = re.compile(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                     r"(?:\s+STEP\s+(\d+)\s+(\d+))?", re.M)
    for site, x, y, count_x, count_y, step_x, step_y in row.findall(text):
        if site not in sites:
            raise CannotRun(f"{path}: no LEF defines the site {site}")
        width, height = sites[site]
        step_x = int(step_x) / scale if step_x and int(step_x) else width
        step_y = int(step_y) / scale if step_y and int(step_y) else height
        left, bottom = int(x) / scale, int(y) / scale
        boxes.append((left, bottom, left + (int(count_x) - 1) * step_x + width,
                      bottom + (int(count_y) - 1) * step_y + height))
    if not boxes:
        raise CannotRun(f"{path} has no ROW")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    # Components
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise CannotRun(f"{path} announces {section.group(1)} components and holds {len(statements)}")
    cells = []
    for statement in statements:
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not found:
            raise CannotRun(f"{path}: unreadable component '{statement[:80]}'")
        if not place:
            raise CannotRun(f"{path}: component {found.group(1)} is not placed")
        master = found.group(2)
        if master not in macros:
            raise CannotRun(f"{path}: no LEF defines {master}")
        width, height, lef_class = macros[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append({"name": re.sub(r"\\(.)", r"\1", found.group(1)), "master": master,
                      "kind": cell_kind(master, lef_class), "x": int(place.group(1)) / scale,
                      "y": int(place.group(2)) / scale, "width": width, "height": height})
    return design.group(1), core, cells


def densest_square(cells, core):
    """Lower-left corner and logic area of the square with the most standard
    logic cell area, cells clipped to it, on the step grid from the core's
    lower-left corner."""
    logic = [cell for cell in cells if cell["kind"] == "logic"]
    if not logic:
        raise CannotRun("the DEF holds no standard logic cell")
    left, bottom, right, top = core
    size = int(round(SQUARE_UM / STEP_UM))
    positions_x = int(np.floor((right - left - SQUARE_UM) / STEP_UM + 1e-9)) + 1
    positions_y = int(np.floor((top - bottom - SQUARE_UM) / STEP_UM + 1e-9)) + 1
    if positions_x < 1 or positions_y < 1:
        raise CannotRun(f"the core ({right - left:.2f} x {top - bottom:.2f} um) is smaller than the square")
    bins_x, bins_y = positions_x + size, positions_y + size

    # Logic area in each step bin, cells clipped to the bin
    start_x = np.array([cell["x"] - left for cell in logic])
    start_y = np.array([cell["y"] - bottom for cell in logic])
    end_x = start_x + np.array([cell["width"] for cell in logic])
    end_y = start_y + np.array([cell["height"] for cell in logic])
    grid = np.zeros((bins_x, bins_y))
    first_x, first_y = np.floor(start_x / STEP_UM).astype(int), np.floor(start_y / STEP_UM).astype(int)
    span_x = int((np.ceil(end_x / STEP_UM) - first_x).max())
    span_y = int((np.ceil(end_y / STEP_UM) - first_y).max())
    for offset_x in range(span_x):
        index_x = first_x + offset_x
        overlap_x = np.minimum(end_x, (index_x + 1) * STEP_UM) - np.maximum(start_x, index_x * STEP_UM)
        for offset_y in range(span_y):
            index_y = first_y + offset_y
            overlap_y = np.minimum(end_y, (index_y + 1) * STEP_UM) - np.maximum(start_y, index_y * STEP_UM)
            keep = ((overlap_x > 0) & (overlap_y > 0) & (index_x >= 0) & (index_x < bins_x)
                    & (index_y >= 0) & (index_y < bins_y))
            np.add.at(grid, (index_x[keep], index_y[keep]), overlap_x[keep] * overlap_y[keep])

    prefix = np.zeros((bins_x + 1, bins_y + 1))
    prefix[1:, 1:] = grid.cumsum(0).cumsum(1)
    scores = (prefix[size:size + positions_x, size:size + positions_y] - prefix[:positions_x, size:size + positions_y]
              - prefix[size:size + positions_x, :positions_y] + prefix[:positions_x, :positions_y])
    index_x, index_y = np.unravel_index(np.argmax(scores), scores.shape)
    return (left + index_x * STEP_UM, bottom + index_y * STEP_UM), float(scores[index_x, index_y])


def square_contents(cells, corner):
    """Every component that overlaps the square, with the share of its area
    inside it."""
    left, bottom = corner
    right, top = left + SQUARE_UM, bottom + SQUARE_UM
    inside = []
    for cell in cells:
        width = min(cell["x"] + cell["width"], right) - max(cell["x"], left)
        height = min(cell["y"] + cell["height"], top) - max(cell["y"], bottom)
        if width > 0 and height > 0:
            inside.append(dict(cell, area=width * height, share=width * height / (cell["width"] * cell["height"])))
    return inside


def netlist_instances(path):
    text = need_file(path, "netlist").read_text(errors="replace")
    pattern = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return {name[1:] if name.startswith("\\") else name for name in pattern.findall(text)}


def tally(contents, kind):
    chosen = [cell for cell in contents if cell["kind"] == kind]
    return len(chosen), sum(cell["area"] for cell in chosen)


# ============================================================================
# Cell views
# ============================================================================
def liberty_pins(paths, masters):
    """Output pins and clock pins of each master, from the Liberty files."""
    pins = {}
    for path in paths:
        text = need_file(path, "Liberty file").read_text(errors="replace")
        for name, body in groups(text, "cell"):
            if name not in masters or name in pins:
                continue
            outputs, clocks = [], []
            for pin, pin_body in groups(body, "pin"):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if direction and direction.group(1) == "output":
                    outputs.append(pin)
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    clocks.append(pin)
            pins[name] = (outputs, clocks)
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise CannotRun(f"no {CORNER} Liberty file describes {', '.join(missing)}")
    return pins


def supply_capacitance(path, voltage):
    """Supply capacitance in fF of each cell at the slow corner."""
    path = need_file(path, "supply capacitance table")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if not rows or not set(CAPACITANCE_COLUMNS) <= set(rows[0]):
        raise CannotRun(f"{path} lacks the columns {', '.join(CAPACITANCE_COLUMNS)}")
    table = {}
    for row in rows:
        if row["corner"].strip() not in (CORNER, CORNERS[CORNER]):
            continue
        if abs(float(row["voltage_v"]) - voltage) > 1e-3:
            raise CannotRun(f"{path}: the {CORNER} row of {row['cell']} is at {row['voltage_v']} V, not {voltage:g} V")
        if row["cell"] in table:
            raise CannotRun(f"{path} has two {CORNER} rows for {row['cell']}")
        table[row["cell"]] = float(row["c_mean_ff"])
    if not table:
        corners = sorted({row["corner"] for row in rows})
        raise CannotRun(f"{path} has no {CORNER} rows (corners: {', '.join(corners)})")
    return table


# ============================================================================
# Power of the square's cells
# ============================================================================
def square_power(args, work, saif, names):
    """Internal, switching and leakage power of each named cell over the
    window at the slow corner, and the activity of its pins."""
    command, env, _ = flat_environment(args, CORNER, None)
    listing = work / "square_cells.txt"
    listing.write_text("\n".join(names) + "\n")
    env.update(CHECK_SAIF=str(saif), CHECK_SAIF_SCOPE=args.scope, DROOP_CELLS=str(listing))
    log = work / "square_power.log"
    output = run_tool(command + [str(ROOT / "scripts" / "supply_droop.tcl")], log, env=env)
    lines = result_lines(output, "RESULT")
    counts = [words[1:] for words in lines if words[0] == "found"]
    unmodelled = [words[1] for words in lines if words[0] == "unmodelled"]
    if not counts:
        raise CannotRun(f"no cell count in {log}")
    if unmodelled:
        raise CannotRun(f"{len(unmodelled)} cells of the square have no Liberty model ({unmodelled[0]}, ...)")
    cells = {words[1]: {"model": words[2], "internal": float(words[3]), "switching": float(words[4]),
                        "leakage": float(words[5]), "pins": {}} for words in lines if words[0] == "cell"}
    missing = sorted(set(names) - set(cells))
    if missing:
        raise CannotRun(f"the timer finds {len(missing)} of the square's {len(names)} cells not in the netlist "
                        f"({', '.join(missing[:3])}); the DEF and the run folder differ")
    for words in lines:
        if words[0] == "pin":
            cells[words[1]]["pins"][words[2]] = (float(words[3]), words[4])
    return cells, log


# ============================================================================
# Activity of the square's cells in each core cycle
# ============================================================================
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def probe_signals(timed, names, pins, prefix):
    """The pins to sample: every output, and the clock pins of sequential
    cells. Returns the signal list and the generated assigns."""
    signals, lines = [], []
    for cell, name in zip(timed, names):
        outputs, clocks = pins[cell["master"]]
        for pin, role in [(pin, "output") for pin in outputs] + [(pin, "clock") for pin in clocks]:
            lines.append(f"assign samples[{len(signals)}] = {prefix}{verilog_name(cell['name'])}.{pin};")
            signals.append((name, pin, role))
    if not signals:
        raise CannotRun("the square's cells have no output to sample")
    header = ["// Generated by scripts/supply_droop.py. Do not edit.",
              f"localparam int SIGNALS = {len(signals)};", "logic [SIGNALS-1:0] samples;"]
    return signals, "\n".join(header + lines) + "\n"


def build_probe(args, work, assigns):
    design = json.loads(need_file(args.design, "design file").read_text())
    folder = work / "probe"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "supply_droop_signals.svh").write_text(assigns)
    netlists = [run_folder_files(args.top_run), run_folder_files(args.part_run)]
    bench = [ROOT / name for name in design["bench"]["files"]]
    files = [need_file(name, "source") for name in args.model + netlists + bench]
    files += [ROOT / "checks" / "power_window.sv", ROOT / "scripts" / "supply_droop_probe.sv"]
    (folder / "files.f").write_text(f"+incdir+{folder.resolve()}\n"
                                    + "\n".join(str(Path(name).resolve()) for name in files) + "\n")
    run_tool(tool_command(args.gate_sim, "CHECK_GATE_SIM") + [
        "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "--x-initial", "unique", "--top-module", "supply_droop_probe", "--Mdir", str(folder / "obj"),
        "-f", str(folder / "files.f")], folder / "build.log", timeout=3600, done_mark=None)
    binary = folder / "obj" / "Vsupply_droop_probe"
    if not binary.is_file():
        raise CannotRun(f"the probe build left no {binary}; see {folder / 'build.log'}")
    return binary


def run_probe(binary, work, window, period):
    """Run the full-load bench with the probe over the window, and check that
    the run's last epoch is the window of the activity file."""
    folder = work / "probe"
    samples = folder / "samples.txt"
    log = folder / "run.log"
    text = run_tool([str(binary), *RUNS[WINDOW].split(), f"+period_ns={period}", "+verilator+rand+reset+2",
                     f"+droop_from_ns={window[0]}", f"+droop_to_ns={window[1]}", f"+droop_file={samples}"],
                    log, cwd=ROOT, timeout=7200, done_mark="DROOP PROBE DONE")
    epoch = epoch_window(text, log)
    if max(abs(epoch[0] - window[0]), abs(epoch[1] - window[1])) > 0.05:
        raise CannotRun(f"the probe's run has its last epoch at {epoch[0]} to {epoch[1]} ns, and the activity file "
                        f"{window[0]} to {window[1]} ns")
    return samples


def read_samples(path, count):
    """Sampled values as packed rows, with the rising edge time and bench
    cycle of each core cycle. Row 2k is the sample before cycle k's rising
    edge, row 2k+1 the one after it and row 2k+2 the one after its falling
    edge."""
    digits = (count + 3) // 4
    digits += digits % 2
    rows, edges, cycles = [], [], []
    expected = "S"
    with open(need_file(path, "probe samples")) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0] != expected:
                raise CannotRun(f"{path}:{number}: unreadable sample line")
            if words[0] == "S" and int(words[1]) != count:
                raise CannotRun(f"{path} samples {words[1]} signals, not {count}")
            if words[0] == "P":
                cycles.append(int(words[1]))
                edges.append(float(words[2]))
            rows.append(np.frombuffer(bytes.fromhex(words[-1].rjust(digits, "0")), dtype=np.uint8))
            expected = "N" if words[0] == "P" else "P"
    if expected != "P" or not cycles:
        raise CannotRun(f"{path} ends inside a cycle or holds none")
    return np.stack(rows), np.array(edges), np.array(cycles)


def unpacked(rows, count):
    bits = np.unpackbits(rows, axis=1)
    return bits[:, ::-1][:, :count].astype(bool)


def cycle_activity(rows, count, cycles, weights=None):
    """Per-signal rises and changes summed over the chosen cycles, or with
    weights (rise weights, change weights) the weighted sums of each cycle."""
    rises_total = np.zeros(count, dtype=np.int64)
    changes_total = np.zeros(count, dtype=np.int64)
    weighted = []
    for first in range(0, len(cycles), CHUNK_CYCLES):
        chosen = cycles[first:first + CHUNK_CYCLES]
        low, high = 2 * chosen[0], 2 * chosen[-1] + 3
        bits = unpacked(rows[low:high], count)
        before, after, next_low = bits[0:-2:2], bits[1::2], bits[2::2]
        offsets = chosen - chosen[0]
        before, after, next_low = before[offsets], after[offsets], next_low[offsets]
        rises = (~before & after).astype(np.int8) + (~after & next_low).astype(np.int8)
        changes = (before ^ after).astype(np.int8) + (after ^ next_low).astype(np.int8)
        if weights is None:
            rises_total += rises.sum(0)
            changes_total += changes.sum(0)
        else:
            weighted.append(np.stack([rises @ weights[0], changes @ weights[1]], axis=1))
    return (rises_total, changes_total) if weights is None else np.concatenate(weighted)


# ============================================================================
# Charge
# ============================================================================
def charge_profile(cells, signals, rows, chosen, duration_s, period_s, voltage):
    """Charge of each chosen cycle in C. The switching energy of a cell goes
    with the rises of its outputs, and its internal energy with the changes
    of its clock pins if it has any, else of its outputs; leakage is even."""
    count = len(signals)
    rises, changes = cycle_activity(rows, count, chosen)
    rise_weight, change_weight = np.zeros(count), np.zeros(count)
    by_cell = {}
    for index, (name, pin, role) in enumerate(signals):
        by_cell.setdefault(name, []).append((index, role))
    even, leakage, unattributed = 0.0, 0.0, []
    for name, cell in cells.items():
        share = cell["share"]
        members = by_cell.get(name, [])
        outputs = [index for index, role in members if role == "output"]
        clocks = [index for index, role in members if role == "clock"]
        triggers = clocks or outputs
        switching = share * cell["switching"] * duration_s
        internal = share * cell["internal"] * duration_s
        leakage += share * cell["leakage"]
        total_rises = rises[outputs].sum() if outputs else 0
        total_changes = changes[triggers].sum() if triggers else 0
        if total_rises:
            rise_weight[outputs] = switching / total_rises
        else:
            even += switching
        if total_changes:
            change_weight[triggers] = internal / total_changes
        else:
            even += internal
        if (switching and not total_rises) or (internal and not total_changes):
            unattributed.append(name)
    parts = cycle_activity(rows, count, chosen, (rise_weight, change_weight))
    dynamic = (parts[:, 0] + parts[:, 1] + even / len(chosen)) / voltage
    return {"charge": dynamic + leakage * period_s / voltage, "switching": parts[:, 0] / voltage,
            "leakage": leakage * period_s / voltage, "even": even / voltage, "unattributed": unattributed,
            "rises": rises, "changes": changes, "weights": (rise_weight, change_weight)}


def contributors(rows, count, cycle, signals, weights, voltage):
    """Charge of each cell in one cycle, largest first."""
    rises, changes = cycle_activity(rows, count, np.array([cycle]))
    charge = (rises * weights[0] + changes * weights[1]) / voltage
    by_cell = {}
    for index, (name, _, _) in enumerate(signals):
        by_cell[name] = by_cell.get(name, 0.0) + charge[index]
    return sorted(by_cell.items(), key=lambda item: -item[1])


def activity_agreement(cells, signals, changes, duration_s):
    """Changes counted by the probe against the activity that the timer took
    from the activity file, over the sampled pins."""
    expected = sum(cells[name]["pins"].get(pin, (0.0, ""))[0] for name, pin, _ in signals) * duration_s
    counted = float(changes.sum())
    unannotated = sum(1 for name, pin, _ in signals if cells[name]["pins"].get(pin, (0, ""))[1] not in ANNOTATED)
    return counted, expected, unannotated


# ============================================================================
# Table
# ============================================================================
def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def shown(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT.resolve()))
    except ValueError:
        return str(path)


def write_table(args, data):
    voltage, budget = data["voltage"], BUDGET_SHARE * data["voltage"]
    left, bottom = data["corner"]
    q_mean, q_busiest = data["q_mean"], data["q_busiest"]
    capacitance = data["c_decap"] + data["c_own"]

    def droop(charge, farads):
        if farads <= 0:
            return "no capacitance"
        volts = charge / farads
        return f"{1e3 * volts:,.1f} mV ({100 * volts / voltage:.1f}% of {voltage:g} V)"

    lines = [f".. Generated by scripts/supply_droop.py for {data['level']}. Do not edit.",
             f".. DEF: {shown(args.def_file)} (sha256 {digest(args.def_file)})",
             f".. SAIF: {shown(data['saif'])} (sha256 {digest(data['saif'])})",
             f".. Supply capacitance: {shown(args.capacitance)} (sha256 {digest(args.capacitance)})", ""]
    where = f"``{data['level']}``" + (f" (copy ``{data['copy']}``)" if data["copy"] else "")
    chosen = (f"The {SQUARE_UM:g} um square at the given corner" if args.square
              else f"The densest {SQUARE_UM:g} um square of standard logic cells")
    lines += paragraph(f"{chosen} of {where} is taken over the last whole epoch of the full-load run at the slow "
                       f"corner ({voltage:g} V, {data['temperature']:g} C). Its figures are listed below.")
    busiest = data["busiest"]
    rows = [
        ["Square (um)", f"({left:,.2f}, {bottom:,.2f}) to ({left + SQUARE_UM:,.2f}, {bottom + SQUARE_UM:,.2f})"],
        ["Standard logic cells", f"{data['logic'][0]:,} cells, {data['logic'][1]:,.1f} um2"],
        ["Decap cells", f"{data['decap'][0]:,} cells, {data['decap'][1]:,.1f} um2"],
        ["Epoch", f"{data['window'][0]:,.1f} to {data['window'][1]:,.1f} ns ({data['cycles']:,} cycles)"],
        ["Mean charge per cycle", f"{1e12 * q_mean:.4g} pC, of which leakage {1e12 * data['q_leak']:.2g} pC"],
        ["Busiest cycle", f"cycle {busiest['index']:,} of the epoch, rising edge at {busiest['time']:,.1f} ns"],
        ["Busiest over mean", f"{q_busiest / q_mean:.3g}"],
        ["Charge of the busiest cycle", f"{1e12 * q_busiest:.4g} pC"],
        ["Decap capacitance", f"{1e12 * data['c_decap']:.3f} pF"],
        ["Cells' own capacitance", f"{1e12 * data['c_own']:.3f} pF"],
        ["Droop, decap alone", droop(q_busiest, data["c_decap"]) if data["decap"][0] else "no decap cell"],
        ["Droop, decap and cells' own", droop(q_busiest, capacitance)],
        ["Budget", f"{1e3 * budget:.0f} mV ({100 * BUDGET_SHARE:g}% of {voltage:g} V), "
                   f"{'met' if data['droop'] <= budget else 'missed'}"],
        ["Capacitance for the budget", f"{1e12 * q_busiest / budget:.1f} pF in all"],
        ["The level's decap and cells' own capacitance", f"{1e9 * data['c_level']:.3f} nF"],
        ["Droop against the whole level's capacitance", droop(q_busiest, data["c_level"])],
    ]
    lines += list_table("Supply droop of the square", ["Figure", "Value"], rows, widths=[35, 65])

    notes = [
        "The charge of a cycle is drawn from the capacitance in the square alone, with no supply from the grid "
        "within the cycle. SRAM macros keep their own decoupling inside the macro, which their views do not give, "
        "so it is left out. The last row takes the opposite bound, in which the grid shares the whole level's "
        "decap and cells' own capacitance within the cycle, with no resistance or inductance between them.",
        f"Power comes from the timer with the window's activity and the extracted parasitics. A cell's switching "
        f"energy is spread over the rises of its outputs, and its internal energy over the changes of its clock "
        f"pins, or of its outputs if it has no clock pin. Leakage is the same in every cycle. Scaling the whole "
        f"mean by the capacitance-weighted rises alone would give {data['cap_ratio']:.3g} times the mean "
        f"(cycle {data['cap_busiest']:,}) and a droop of {droop(q_mean * data['cap_ratio'], capacitance)}.",
        "Cells on the square's edge count with the share of their area inside it, for charge and capacitance. "
        "Glitches are not counted, because the simulation has no cell delays.",
    ]
    if data["own_missing"]:
        notes.append(f"The capacitance table has no row for {', '.join(data['own_missing'])}, which count with "
                     f"no capacitance of their own ({data['own_missing_area']:,.1f} um2).")
    lines += paragraph("Notes on the figures follow.")
    for index, note in enumerate(notes, 1):
        text = paragraph(note)
        lines += [f"{index}. {text[0]}"] + [f"   {line}" if line else "" for line in text[1:]]
    return "\n".join(lines).rstrip() + "\n"


# ============================================================================
# Estimate
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_power_arguments(parser)
    parser.add_argument("--level", required=True, help="the level whose square is taken: the top or the partition")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--def-lef", action="append", default=[], help="further LEF for the DEF's blocks")
    parser.add_argument("--window", help="FROM:TO in ns of the full-load window, with --activity")
    parser.add_argument("--square", help="X,Y in um: take the square with this lower-left corner instead")
    parser.add_argument("--capacitance", default=str(ROOT / "doc" / "generated" / "supply_capacitance.csv"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def body(check):
        started = time.monotonic()
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        if args.level not in (args.top, args.part):
            raise CannotRun(f"--level must be {args.top} or {args.part}")
        design = json.loads(need_file(args.design, "design file").read_text())
        period = float(design["clocks"][0]["period_ns"])
        libraries = split_pairs(args.lib, "library")
        voltage, temperature = operating_point(libraries, CORNER)
        capacitance = supply_capacitance(args.capacitance, voltage)

        # Densest square
        macros, sites = read_lefs(args.lef + args.def_lef)
        name, core, placed = read_def(args.def_file, macros, sites)
        if name != args.level:
            raise CannotRun(f"{args.def_file} is the layout of {name}, not {args.level}")
        corner, score = densest_square(placed, core)
        if args.square:
            words = args.square.split(",")
            if len(words) != 2:
                raise CannotRun(f"--square {args.square} is not X,Y")
            print(f"densest square at ({corner[0]:.1f}, {corner[1]:.1f}) um with {score:.1f} um2 of logic")
            corner = (float(words[0]), float(words[1]))
        contents = square_contents(placed, corner)
        logic, decap = tally(contents, "logic"), tally(contents, "decap")
        if not args.square:
            if abs(score - logic[1]) > 1e-3 * max(score, 1.0):
                raise CannotRun(f"the square's logic area is {logic[1]:.2f} um2 by its cells and {score:.2f} by "
                                f"the grid")
        elif not logic[0]:
            raise CannotRun(f"the square at {args.square} holds no standard logic cell")
        print(f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um, "
              f"{sum(cell['kind'] == 'logic' for cell in placed)} logic cells")
        print(f"square ({corner[0]:.1f}, {corner[1]:.1f}) to ({corner[0] + SQUARE_UM:.1f}, "
              f"{corner[1] + SQUARE_UM:.1f}) um: {logic[0]} logic cells, {logic[1]:.1f} um2 "
              f"({100 * logic[1] / SQUARE_UM ** 2:.1f}%), {decap[0]} decap cells, {decap[1]:.1f} um2")
        timed = [cell for cell in contents if cell["kind"] in ("logic", "tie", "antenna")]
        netlist = run_folder_files(args.part_run if args.level == args.part else args.top_run)
        instances = netlist_instances(netlist)
        absent = [cell["name"] for cell in timed if cell["name"] not in instances]
        if absent:
            raise CannotRun(f"{len(absent)} of the square's {len(timed)} cells are not in {netlist} "
                            f"({', '.join(absent[:3])}), so the DEF and the run folder differ")
        print(f"  {time.monotonic() - started:.0f} s: square")

        # Activity over the full-load window
        if args.activity:
            saif = given_activity(args, (WINDOW,))[WINDOW]
            if not args.window:
                raise CannotRun("--activity needs --window FROM:TO")
            start, _, end = args.window.partition(":")
            window, busy = (float(start), float(end)), args.busy
            if args.level == args.part and len(busy) != 1:
                raise CannotRun("--activity needs one --busy for the partition")
            if window[1] <= window[0]:
                raise CannotRun(f"the window {args.window} ends before it starts")
        else:
            activity, windows, busy, _ = simulated_activity(args, work, (WINDOW,))
            saif, window = activity[WINDOW], windows[WINDOW]
        print(f"  {time.monotonic() - started:.0f} s: activity {saif}, {window[0]:.1f} to {window[1]:.1f} ns")

        # Hierarchy of the level in the flat design
        copy = None
        if args.level == args.part:
            if len(busy) != 1:
                raise CannotRun(f"the one_candidate run masks {len(busy)} candidates, not one")
            copy = f"u_part{busy[0]}"
            if copy not in partition_instances(run_folder_files(args.top_run), args.part):
                raise CannotRun(f"the top places no {copy}")
        names = [f"{copy}/{cell['name']}" if copy else cell["name"] for cell in timed]

        # Probe build, then power at the slow corner beside the probe's run
        pins = liberty_pins(libraries[CORNER], {cell["master"] for cell in timed})
        prefix = "window.bench.dut." + (f"{copy}." if copy else "")
        signals, assigns = probe_signals(timed, names, pins, prefix)
        binary = build_probe(args, work, assigns)
        print(f"  {time.monotonic() - started:.0f} s: probe of {len(signals)} pins built")
        with ThreadPoolExecutor(2) as pool:
            power = pool.submit(square_power, args, work, saif, names)
            probe = pool.submit(run_probe, binary, work, window, period)
            cells, log = power.result()
            samples = probe.result()
        for cell, full_name in zip(timed, names):
            cells[full_name]["share"] = cell["share"]
        print(f"  {time.monotonic() - started:.0f} s: power of {len(cells)} cells ({log}) and probe run")
        rows, edges, bench_cycles = read_samples(samples, len(signals))

        # Charge per cycle
        chosen = np.nonzero((edges >= window[0]) & (edges < window[1]))[0]
        expected = round((window[1] - window[0]) / period)
        if abs(len(chosen) - expected) > 1:
            raise CannotRun(f"the probe sampled {len(chosen)} cycles of the window, not {expected}")
        duration_s = (window[1] - window[0]) * 1e-9
        profile = charge_profile(cells, signals, rows, chosen, duration_s, period * 1e-9, voltage)
        counted, annotated, unannotated = activity_agreement(cells, signals, profile["changes"], duration_s)
        if counted <= 0:
            raise CannotRun("the square's sampled pins never change in the window")
        print(f"pin changes in the window: {counted:,.0f} sampled, {annotated:,.0f} from the timer's activity; "
              f"{unannotated} sampled pins without simulated activity in the timer")
        charge = profile["charge"]
        q_mean = sum(cell["share"] * (cell["internal"] + cell["switching"] + cell["leakage"])
                     for cell in cells.values()) * period * 1e-9 / voltage
        if q_mean <= 0 or profile["switching"].mean() <= 0:
            raise CannotRun(f"the square's cells draw no power or never switch; see {log}")
        if abs(charge.mean() - q_mean) > 1e-3 * q_mean:
            raise CannotRun(f"the cycles' charges average {charge.mean():.4g} C, not the timer's {q_mean:.4g} C")
        top = int(np.argmax(charge))
        cap_profile = profile["switching"]
        cap_top = int(np.argmax(cap_profile))

        # Decoupling
        c_decap = 0.0
        for cell in contents:
            if cell["kind"] == "decap":
                if cell["master"] not in capacitance:
                    raise CannotRun(f"{args.capacitance} has no {CORNER} row for the decap cell {cell['master']}")
                c_decap += cell["share"] * capacitance[cell["master"]] * 1e-15
        own = [cell for cell in contents if cell["kind"] in ("logic", "tie", "antenna")]
        c_own = sum(cell["share"] * capacitance.get(cell["master"], 0.0) for cell in own) * 1e-15
        missing = sorted({cell["master"] for cell in own if cell["master"] not in capacitance})
        q_busiest = float(charge[top])
        droop = q_busiest / (c_decap + c_own) if c_decap + c_own > 0 else float("inf")

        # The whole level's decoupling, which the grid shares within a cycle
        c_level = sum(capacitance.get(cell["master"], 0.0) for cell in placed
                      if cell["kind"] in ("logic", "tie", "antenna", "decap")) * 1e-15

        data = {"level": args.level, "copy": copy, "voltage": voltage, "temperature": temperature,
                "corner": corner, "logic": logic, "decap": decap, "window": window, "cycles": len(chosen),
                "q_mean": q_mean, "q_leak": profile["leakage"], "q_busiest": q_busiest,
                "busiest": {"index": int(top), "time": float(edges[chosen[top]])},
                "cap_ratio": float(cap_profile.max() / cap_profile.mean()), "cap_busiest": cap_top,
                "c_decap": c_decap, "c_own": c_own, "droop": droop, "saif": saif, "c_level": c_level,
                "own_missing": missing,
                "own_missing_area": sum(cell["area"] for cell in own if cell["master"] in missing)}
        output = Path(args.out)
        output.parent.mkdir(parents=True, exist_ok=True)
        partial = output.with_suffix(".new")
        partial.write_text(write_table(args, data))
        partial.replace(output)

        # Per-cycle record
        with open(work / "cycles.csv", "w") as stream:
            stream.write("# Generated by scripts/supply_droop.py: charge of each cycle of the epoch\n")
            stream.write("index,edge_ns,bench_cycle,charge_pc,switching_pc\n")
            for index, row in enumerate(chosen):
                stream.write(f"{index},{edges[row]:.3f},{bench_cycles[row]},{1e12 * charge[index]:.5f},"
                             f"{1e12 * cap_profile[index]:.5f}\n")

        print(f"busiest cycle {top} of {len(chosen)} (rising edge {edges[chosen[top]]:.1f} ns, bench cycle "
              f"{bench_cycles[chosen[top]]}); by capacitance-weighted rises alone cycle {cap_top}")
        largest = contributors(rows, len(signals), chosen[top], signals, profile["weights"], voltage)
        print("largest charges in the busiest cycle: " + ", ".join(
            f"{cell} {cells[cell]['model']} {1e15 * amount:.0f} fC" for cell, amount in largest[:6]))
        if profile["unattributed"]:
            print(f"{len(profile['unattributed'])} cells with energy but no sampled change "
                  f"({', '.join(profile['unattributed'][:4])}, ...); {1e12 * profile['even']:.4f} pC over the "
                  f"window spread evenly")
        check.figure("square_x_um", corner[0], "um")
        check.figure("square_y_um", corner[1], "um")
        check.figure("logic_cells", logic[0])
        check.figure("logic_area_um2", logic[1], "um2")
        check.figure("decap_cells", decap[0])
        check.figure("decap_area_um2", decap[1], "um2")
        check.figure("q_mean_pc", 1e12 * q_mean, "pC")
        check.figure("busiest_ratio", q_busiest / q_mean)
        check.figure("busiest_ratio_capacitance", data["cap_ratio"])
        check.figure("q_busiest_pc", 1e12 * q_busiest, "pC")
        check.figure("c_decap_pf", 1e12 * c_decap, "pF")
        check.figure("c_own_pf", 1e12 * c_own, "pF")
        if c_decap > 0:
            check.figure("droop_decap_mv", 1e3 * q_busiest / c_decap, "mV")
        check.figure("droop_mv", 1e3 * droop, "mV")
        print(f"table written to {output}; {time.monotonic() - started:.0f} s in all")
        check.judge("droop", droop <= BUDGET_SHARE * voltage,
                    f"{1e3 * droop:.1f} mV with decap and the cells' own capacitance "
                    f"(budget {1e3 * BUDGET_SHARE * voltage:.0f} mV)")

    return run_main("supply_droop", body)


if __name__ == "__main__":
    sys.exit(main())
