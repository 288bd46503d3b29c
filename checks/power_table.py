#!/usr/bin/env python3
# ============================================================================
# power_table.py  -  power table of the routed netlists
# ============================================================================
"""Compute the idle, one-candidate, full-load and four-product-window power
of the routed netlists of both levels from the bench's activity, by level and
kind, with the specification's ratios and the sign-off's power beside them,
and write the table as reStructuredText."""

import argparse
import hashlib
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_support import CORNERS, CannotRun, need_file, partition_instances, run_folder_files, run_main, split_pairs
from power_ratios import (GATED_LIMIT, IDLE_LIMIT, RUNS, WINDOW_RUNS, add_physical_leakage, add_power_arguments,
                          given_activity, physical_leakage, ratios, simulated_activity, total, window_power)

WINDOWS = ("idle", "one", "full", "peak")
TITLES = {"idle": "Idle", "one": "One candidate", "full": "Full load", "peak": "Four-product window"}
MARK = " (e)"
CORNER_WORDS = {"slow": "slow", "typ": "typical", "fast": "fast"}


# ============================================================================
# Liberty
# ============================================================================
def groups(text, keyword):
    """Name and body of every Liberty group of a kind, braces balanced."""
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise CannotRun(f"a {keyword} group of a Liberty file is not closed")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def access_energies(body):
    numbers = []
    for _, power in groups(body, "internal_power"):
        for values in re.findall(r"values\s*\(([^)]*)\)", power):
            numbers += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values)]
    return numbers


def memory_cells(libraries):
    """Every SRAM of the libraries, with the corners whose Liberty gives it
    non-zero access energies."""
    cells = {}
    for corner, files in libraries.items():
        for path in files:
            text = Path(path).read_text(errors="replace")
            if not re.search(r"\bmemory\s*\(", text):
                continue
            for name, body in groups(text, "cell"):
                if re.search(r"\bmemory\s*\(", body):
                    corners = cells.setdefault(name, set())
                    if any(value > 0 for value in access_energies(body)):
                        corners.add(corner)
    return cells


def operating_point(libraries, corner):
    """Supply and temperature of a corner's standard-cell library."""
    for path in libraries[corner]:
        text = Path(path).read_text(errors="replace")
        if re.search(r"\bmemory\s*\(", text):
            continue
        voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
        temperature = re.search(r"\bnom_temperature\s*:\s*(-?[\d.]+)", text)
        if voltage and temperature:
            return float(voltage.group(1)), float(temperature.group(1))
    raise CannotRun(f"no {corner} cell library states its supply and temperature")


# ============================================================================
# Sign-off reports
# ============================================================================
def signoff_power(path, name, memories):
    """Power of a level's sign-off run over its window, split by kind from
    the run's instance table, and its static drop."""
    path = need_file(path, "sign-off report")
    report = json.loads(path.read_text())
    if report.get("name") != name:
        raise CannotRun(f"{path} is the report of {report.get('name')!r}, not {name}")
    checks = report.get("checks", {})
    result = {}
    for section in ("power", "ir"):
        if checks.get(section, {}).get("status") != "pass":
            raise CannotRun(f"{path} holds no passed {section} check ({checks.get(section, {}).get('status')})")
    power = checks["power"]

    def figure(section, key):
        entry = checks[section].get("figures", {}).get(key)
        if not isinstance(entry, dict) or entry.get("value") is None:
            raise CannotRun(f"{path} has no {key} in its {section} check")
        return float(entry["value"])

    result["total"] = figure("power", "power_mw")
    result["macros"] = figure("power", "macro_power_mw")
    result["ir_pct"] = figure("ir", "ir_drop_pct")
    notes = " ".join(power.get("notes", []))
    window = re.search(r"activity is counted from ([\d.e+]+) to ([\d.e+]+) ns", notes)
    if not window:
        raise CannotRun(f"{path} does not state the window of its power check")
    result["window"] = (float(window.group(1)), float(window.group(2)))
    run = [re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
           for item in power.get("items", []) if item.get("name") == "total"]
    if not run or not run[0]:
        raise CannotRun(f"{path} does not name the run and corner of its power check")
    result["run"], result["mode"], result["corner"] = run[0].groups()
    result["blocks"] = {block: float(value) for block, value in
                        re.findall(r"each (\S+) counts with the ([\d.]+) mW of its own run", notes)}

    # Kinds from the instance table
    table = need_file(path.parent / "power" / "instances.tsv", "instance power table")
    kinds = {"cells": 0.0, "sram": 0.0}
    split = {"cells": [0.0, 0.0, 0.0], "sram": [0.0, 0.0, 0.0]}
    instances, srams = {}, 0
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise CannotRun(f"{table} has no header line")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            raise CannotRun(f"{table}: unreadable line '{line}'")
        values = [1e3 * float(value) for value in words[2:6]]
        if words[1] in result["blocks"]:
            instances[words[0]] = words[1]
        kind = "sram" if words[1] in memories else "cells"
        kinds[kind] += values[3]
        split[kind] = [old + value for old, value in zip(split[kind], values[:3])]
        srams += words[1] in memories
    result.update(kinds)
    result["split"] = split
    result["srams"] = srams
    result["block_instances"] = instances
    counted = kinds["cells"] + kinds["sram"] + sum(result["blocks"][cell] for cell in instances.values())
    if abs(counted - result["total"]) > 0.005 * result["total"]:
        raise CannotRun(f"{table} adds up to {counted:.2f} mW, not the {result['total']:.2f} mW of {path}")
    return result


# ============================================================================
# Table
# ============================================================================
def milliwatts(value, estimate=False):
    return f"{value:.4g}{MARK if estimate else ''}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = paragraph(cell, 100)[:-1] if cell else [""]
            lines.append(f"   {'*' if index == 0 else ' '} - {text[0]}".rstrip())
            lines += [f"       {line}" for line in text[1:]]
    return lines + [""]


def paragraph(text, width=78):
    words, lines, line = text.split(), [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def switching_text(difference):
    if difference is None:
        return ""
    if difference <= 0.05:
        return (f" The cells' switching power differs by at most {100 * difference:.1f}% between them, so their "
                f"activity agrees.")
    return f" The cells' switching power differs by up to {100 * difference:.1f}%, so their activity differs too."


def write_table(args, data):
    power, windows, period = data["power"], data["windows"], data["period"]
    levels, estimate = data["levels"], data["estimate"]
    top, part = data["signoff"]["top"], data["signoff"]["part"]
    found = data["ratios"]
    corner = data["corner_name"]

    def cycles(start, end):
        return round((end - start) / period)

    def span(start, end):
        return f"{start:,.1f} to {end:,.1f} ns ({cycles(start, end):,} cycles)"

    def marked(name, level=None, kind=None):
        """A figure rests on a typical-only SRAM model when it holds an SRAM
        of a level whose model is one."""
        if kind == "cells":
            return False
        return any(estimate.get(where, False) for where, what in power[name]
                   if what == "sram" and level in (None, where))

    def cell(name, level=None, kind=None):
        if kind == "sram" and not any(what == "sram" and level in (None, where) for where, what in power[name]):
            return "none"
        return milliwatts(1e3 * total(power[name], level, kind), marked(name, level, kind))

    def percent(value, mark):
        return f"{100 * value:.2f}%{MARK if mark else ''}"

    lines = [f".. Generated by checks/power_table.py (make power-table) from {args.label}, "
             f"bench runs {', '.join(RUNS.values())}. Do not edit.",
             f".. Netlists: {data['netlists']}.", ""]

    # Windows
    lines += paragraph(f"Every figure is the average power over one window of a bench run on the routed netlists of "
                       f"both levels, at the {corner} corner ({data['voltage']:.2f} V, {data['temperature']:g} C). "
                       f"The windows are listed below.")
    rows = [[TITLES[name], f"``{RUNS[WINDOW_RUNS[name]]}``", f"{windows[name][0]:,.1f}", f"{windows[name][1]:,.1f}",
             f"{cycles(*windows[name]):,}"] for name in WINDOWS]
    lines += list_table("Power windows", ["Window", "Run", "From (ns)", "To (ns)", "Core cycles"], rows)

    # Power by level and kind
    physical = data["physical"]
    lines += paragraph(f"The cells' figures include the leakage of the decap cells, which the netlists leave out: "
                       f"{physical['top'][1]:,} cells at the top ({1e3 * physical['top'][0]:.4f} mW) and "
                       f"{physical['part'][1]:,} in each partition copy ({1e3 * physical['part'][0]:.4f} mW), "
                       f"counted in the final DEF of each level and priced from the corner's Liberty.")
    lines += paragraph("The power of each window by level and kind is given below in mW.")
    rows = []
    for name in WINDOWS:
        for kind, title in (("cells", "cells"), ("sram", "SRAMs"), (None, "total")):
            rows.append([TITLES[name] if kind == "cells" else "", title]
                        + [cell(name, level, kind) for level in levels] + [cell(name, None, kind)])
    lines += list_table("Power by level (mW)", ["Window", "Kind"] + [f"``{level}``" for level in levels] + ["Sum"],
                        rows)

    # Ratios
    busy_level = found["busy_level"]
    idle, full = 1e3 * total(power["idle"]), 1e3 * total(power["full"])
    busy = 1e3 * found["busy_power"]
    lines += paragraph("The ratios that the specification limits are given below.")
    rows = [["Idle over full load", f"{milliwatts(idle)} of {milliwatts(full)} mW",
             percent(found["idle"], marked("idle") or marked("full")), f"{100 * IDLE_LIMIT:g}%",
             "met" if found["idle"] <= IDLE_LIMIT else "missed"]]
    for level, ratio in found["gated"].items():
        rows.append([f"``{level}`` over the busy ``{busy_level}``, one candidate",
                     f"{milliwatts(1e3 * total(power['one'], level))} of {milliwatts(busy)} mW",
                     percent(ratio, marked("one", level) or marked("one", busy_level)), f"{100 * GATED_LIMIT:g}%",
                     "met" if ratio <= GATED_LIMIT else "missed"])
    lines += list_table("Power ratios", ["Ratio", "Power", "Value", "Limit", "Result"], rows)

    # Four-product window against the sign-off
    copies = sorted(top["block_instances"])
    block_mw = top["blocks"].get(args.part)
    if block_mw is None or copies != [level for level in levels if level != "top"]:
        raise CannotRun(f"the top's power check does not count every {args.part} copy from its own run")
    peak = 1e3 * total(power["peak"])
    split = {level: [1e3 * value for value in data["split"][(level, "cells")]] for level in levels}
    copy_split = [sum(split[level][index] for level in copies) / len(copies) for index in range(3)]

    def both(values):
        return f"{milliwatts(values[0])} and {milliwatts(values[1])}"

    lines += paragraph(f"The static drop of both levels is judged at the power of the four-product window. The flat "
                       f"figure of that window is compared below with the sign-off's power checks. The top's check "
                       f"counts each ``{args.part}`` copy at the power of the partition's own run, so its figures "
                       f"that hold the copies are estimates (e).")
    rows = [["Window", span(*windows["peak"]), span(*top["window"]), span(*part["window"])],
            ["Corner", corner, top["corner"], part["corner"]],
            ["Top cells (mW)", cell("peak", "top", "cells"), milliwatts(top["cells"]), "not part of it"],
            ["Top cells, internal and switching (mW)", both(split["top"]), both(top["split"]["cells"]),
             "not part of it"],
            ["Top SRAMs (mW)", cell("peak", "top", "sram"), milliwatts(top["sram"]) if top["srams"] else "none",
             "not part of it"]]
    for level in copies:
        rows.append([f"``{level}`` (mW)", cell("peak", level), milliwatts(block_mw, True),
                     f"{milliwatts(part['total'])} (cells {milliwatts(part['cells'])}, "
                     f"SRAMs {milliwatts(part['sram']) if part['srams'] else 'none'})"])
    rows += [["Cells of a copy, internal and switching (mW)", f"{both(copy_split)} (mean of the copies)",
              "as the partition's run", both(part["split"]["cells"])],
             ["Total (mW)", cell("peak"), milliwatts(top["total"], True), milliwatts(part["total"])],
             ["Static drop", "not computed", percent(top["ir_pct"] / 100, True), percent(part["ir_pct"] / 100, False)]]
    lines += list_table("Four-product window against the sign-off",
                        ["Figure", "Flat, both levels", f"Sign-off, ``{args.top}``", f"Sign-off, ``{args.part}``"],
                        rows)

    # Own check's full load against the sign-off's power
    lines += paragraph("The full load of the own power check and the power of the top's sign-off check count "
                       "different things, as listed below.")
    rows = [
        ["Window", f"last whole epoch of ``{RUNS['full']}``, start to result, {span(*windows['full'])}",
         f"four-product window of ``{top['run']}``, {span(*top['window'])}"],
        ["Scope", "both levels linked flat, every partition copy with its own activity and the partition's "
                  "parasitics",
         f"the top's own instances with the top's activity, and each ``{args.part}`` copy at the "
         f"{milliwatts(block_mw)} mW of the partition's own run"],
        ["Activity", "SAIF over the window from the bench on the routed netlists, two-state cell models from the "
                     "Liberty functions",
         "toggle counts over the window from the sign-off's own gate-level run of the bench"],
        ["Clock", f"``core_clk`` at {period:g} ns as the bench drives it, with no constraints read, so every clock "
                  f"pin keeps its simulated activity",
         f"``core_clk`` at {period:g} ns, checked against mode ``{top['mode']}``, with the port loads and drivers "
         f"of its constraints"],
        ["Timer", "the project's timer, which takes the internal power of an input pin from the groups whose "
                  "condition holds",
         "OpenROAD's timer, which adds the pin's group without a condition to those"],
        ["SRAM power",
         f"every SRAM of both levels from the kit's Liberty at {corner}, {cell('full', None, 'sram')} mW averaged "
         f"over the epoch" if data["sram_corners"] else "no SRAM",
         f"the top's SRAMs from the kit's Liberty ({milliwatts(top['sram'])} mW), and the partitions' SRAMs "
         f"inside the partition's figure ({milliwatts(part['sram'])} mW a copy)"
         if top["srams"] and part["srams"] else "no SRAM"],
        ["Result", f"{cell('full')} mW", f"{milliwatts(top['total'], True)} mW"],
    ]
    lines += list_table("Full load of the own check against the sign-off's power",
                        ["Item", "Own check, full load", f"Sign-off, ``{args.top}``"], rows, widths=[14, 43, 43])

    flat_copies = 1e3 * sum(total(power["peak"], level) for level in copies)
    copies_part = len(copies) * block_mw - flat_copies
    top_part = top["cells"] + top["sram"] - 1e3 * total(power["peak"], "top")
    internal = (top["split"]["cells"][0] - split["top"][0]) + len(copies) * (part["split"]["cells"][0] - copy_split[0])
    switching = max(abs(top["split"]["cells"][1] / split["top"][1] - 1),
                    abs(part["split"]["cells"][1] / copy_split[1] - 1)) if split["top"][1] and copy_split[1] else None
    lines += paragraph(f"Of the {milliwatts(top['total'] - full)} mW between the two results, "
                       f"{milliwatts(peak - full)} mW come from the window. Counting each partition copy at its own "
                       f"run's power adds {copies_part:+.4g} mW, and the top's own instances differ by "
                       f"{top_part:+.4g} mW between the two runs. The cells' internal power accounts for {internal:.4g} mW "
                       f"of these {copies_part + top_part:.4g} mW, because the two timers weigh it differently."
                       + switching_text(switching))

    # Notes
    notes = []
    corners = data["sram_corners"]
    if corners:
        listed = ", ".join(f"``{memory}`` ({', '.join(word for key, word in CORNER_WORDS.items() if key in found_at)})"
                           for memory, found_at in sorted(corners.items()))
        notes.append(f"SRAM power comes from the access energies and leakage of the SRAMs' Liberty files, which "
                     f"have power tables at these corners: {listed}.")
        typical_only = sorted(memory for memory, found_at in corners.items() if found_at == {"typ"})
        if typical_only:
            notes.append(f"The SRAM models of {', '.join(f'``{name}``' for name in typical_only)} have power tables "
                         f"at the typical corner only, so every figure that holds them is an estimate (e).")
    else:
        notes.append("The flat design holds no SRAM.")
    if abs(block_mw - part["total"]) > 0.01:
        notes.append(f"The top's sign-off counts each ``{args.part}`` copy at {milliwatts(block_mw)} mW, while the "
                     f"partition's sign-off report gives {milliwatts(part['total'])} mW, so the two reports come "
                     f"from different partition runs.")
    if data["annotated"] >= 100:
        notes.append("Every pin took its activity from the simulation in every window. Glitches are not counted, "
                     "because the simulation has no cell delays.")
    else:
        notes.append(f"At least {data['annotated']:.1f}% of the pins took their activity from the simulation in "
                     f"every window. Glitches are not counted, because the simulation has no cell delays.")
    lines += paragraph("Notes on the figures follow.")
    for index, note in enumerate(notes, 1):
        text = paragraph(note)
        lines += [f"{index}. {text[0]}"] + [f"   {line}" if line else "" for line in text[1:]]
    return "\n".join(lines).rstrip() + "\n"


# ============================================================================
# Generator
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_power_arguments(parser)
    parser.add_argument("--window", action="append", default=[], help="NAME=FROM:TO in ns, with --activity")
    parser.add_argument("--corner", default="typ", choices=sorted(CORNERS))
    parser.add_argument("--top-report", required=True, help="report.json of the top's whole sign-off")
    parser.add_argument("--part-report", required=True, help="report.json of the partition's whole sign-off")
    parser.add_argument("--power-jobs", type=int, default=1, help="windows whose power is computed at once")
    parser.add_argument("--label", required=True, help="the layout runs, for the table's first line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    def body(check):
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        design = json.loads(need_file(args.design, "design file").read_text())
        period = float(design["clocks"][0]["period_ns"])

        # Views and sign-off reports, before the long runs
        libraries = split_pairs(args.lib, "library")
        srams = memory_cells(libraries)
        voltage, temperature = operating_point(libraries, args.corner)
        signoff = {"top": signoff_power(args.top_report, args.top, srams),
                   "part": signoff_power(args.part_report, args.part, srams)}
        top_netlist = run_folder_files(args.top_run)
        part_netlist = run_folder_files(args.part_run)
        levels = ["top"] + sorted(partition_instances(top_netlist, args.part))

        # Activity
        if args.activity:
            activity = given_activity(args, WINDOWS)
            windows = {}
            for entry in args.window:
                name, _, span = entry.partition("=")
                start, _, end = span.partition(":")
                windows[name] = (float(start), float(end))
            if set(windows) != set(WINDOWS) or any(end <= start for start, end in windows.values()):
                raise CannotRun(f"--window must give {', '.join(WINDOWS)}, each ending after it starts")
            busy = args.busy
        else:
            activity, windows, busy, _ = simulated_activity(args, work, WINDOWS)

        # Power of every window
        def compute(name):
            return name, window_power(args, work, name, activity[name], args.corner)

        with ThreadPoolExecutor(args.power_jobs) as pool:
            computed = dict(pool.map(compute, WINDOWS))
        physical = physical_leakage(args, args.corner)
        power, memories, annotated = {}, {}, 1.0
        for name, (share, table, results, log) in computed.items():
            add_physical_leakage(table, physical)
            missing = [level for level in levels if total(table, level) <= 0]
            if missing:
                raise CannotRun(f"no power for {', '.join(missing)} in the {name} window; see {log}")
            power[name] = table
            annotated = min(annotated, share)
            unannotated, partly = (int(value) for value in results["unannotated"])
            if unannotated or partly:
                raise CannotRun(f"{unannotated} loaded drivers have no extracted parasitics and {partly} are "
                                f"annotated in part in the {name} window; see {log}")
            for line in open(log):
                words = line.split()
                if words[:2] == ["RESULT", "memory"]:
                    memories.setdefault(words[2], set()).add(words[3])
            print(f"{name:<5} {windows[name][0]:.1f} to {windows[name][1]:.1f} ns, {1e3 * total(table):.3f} mW, "
                  f"{100 * share:.1f}% of pins annotated")

        # SRAM models in use
        models = {model for found in memories.values() for model in found}
        unknown = sorted(models - set(srams))
        if unknown:
            raise CannotRun(f"no Liberty file describes the SRAM {', '.join(unknown)}")
        sram_corners = {model: srams[model] for model in models}
        for model, corners in sram_corners.items():
            if args.corner not in corners:
                raise CannotRun(f"the {args.corner} Liberty of {model} has no access energies")
        typical_only = {model for model, corners in sram_corners.items() if corners == {"typ"}}
        estimate = {level: bool(found & typical_only) for level, found in memories.items()}

        netlists = ", ".join(f"{path} (sha256 {hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]})"
                             for path in (top_netlist, part_netlist))
        data = {"power": power, "windows": windows, "period": period, "levels": levels, "estimate": estimate,
                "ratios": ratios(power, busy), "signoff": signoff, "sram_corners": sram_corners,
                "split": computed["peak"][2]["split"],
                "annotated": 100 * annotated, "corner_name": CORNERS[args.corner], "physical": physical,
                "voltage": voltage, "temperature": temperature, "netlists": netlists}
        text = write_table(args, data)

        output = Path(args.output)
        output.parent.mkdir(parents=True, exist_ok=True)
        partial_file = output.with_suffix(".new")
        partial_file.write_text(text)
        partial_file.replace(output)

        found = data["ratios"]
        check.figure("full_load_mw", 1e3 * total(power["full"]), "mW")
        check.figure("peak_window_mw", 1e3 * total(power["peak"]), "mW")
        check.figure("idle_ratio_pct", 100 * found["idle"], "%")
        for level, ratio in found["gated"].items():
            check.figure(f"gated_{level}_ratio_pct", 100 * ratio, "%")
        print(f"table written to {output}")

    return run_main("power_table", body)


if __name__ == "__main__":
    sys.exit(main())
