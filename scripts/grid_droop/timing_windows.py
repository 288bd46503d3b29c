#!/usr/bin/env python3
# ============================================================================
# timing_windows.py  -  arrival windows of cell pins, slow corner
# ============================================================================
"""Time one level at the slow corner in the functional mode, with its
extracted parasitics, and write for every standard-cell output, every clock
pin of a sequential cell and every memory clock pin its arrival window and
largest transition, with the memory's access time."""

import argparse
import math
import re
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))
from check_support import (CORNERS, CannotRun, add_flat_arguments, flat_environment, need_file,  # noqa: E402
                           partition_instances, result_lines, run_folder_files, run_main, run_tool)

CORNER = "slow"
MODE = "func"
SCRIPT = Path(__file__).with_suffix(".tcl")
LEVELS = ("corr_part", "corr_top")
ROLES = ("output", "clock", "input", "sram_clock")
FLAGS = ("ok", "unclocked", "one_sided", "constant", "no_arrival")
RAW_FIELDS = 12
COLUMNS = ("instance", "pin", "role", "cell", "clock", "early_ns", "late_ns", "early_rise_ns", "late_rise_ns",
           "early_fall_ns", "late_fall_ns", "transition_ns", "flag", "access_ns")
WIDTH_BINS_NS = (0.0, 0.05, 0.1, 0.2, 0.5, 1.0, 2.0, 4.0, math.inf)


# ============================================================================
# Timer rows
# ============================================================================
def number(text, path, line_number):
    """A time from the timer; INF and -INF stand for no arrival."""
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{path}:{line_number}: '{text}' is not a number")
    if math.isnan(value):
        raise CannotRun(f"{path}:{line_number}: NaN from the timer")
    return value if math.isfinite(value) else None


def read_rows(path):
    """Rows that timing_windows.tcl wrote, one pin a line."""
    rows = []
    for line_number, line in enumerate(need_file(path, "timer rows").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != RAW_FIELDS:
            raise CannotRun(f"{path}:{line_number}: {len(fields)} fields, not {RAW_FIELDS}: '{line[:120]}'")
        instance, pin, role, cell, clock, *times, slew, logic, access = fields
        if role not in ROLES or logic not in ("0", "1", "X", "U", "Z"):
            raise CannotRun(f"{path}:{line_number}: role '{role}' or logic value '{logic}' unknown")
        early_rise, late_rise, early_fall, late_fall = (number(value, path, line_number) for value in times)
        rows.append({
            "instance": instance, "pin": pin, "role": role, "cell": cell, "clock": clock,
            "early_rise": early_rise, "late_rise": late_rise, "early_fall": early_fall, "late_fall": late_fall,
            "transition": number(slew, path, line_number) or 0.0, "logic": logic,
            "access": None if access == "-" else number(access, path, line_number),
        })
    return rows


def classify(row):
    """Window over rise and fall, and the flag of a pin without one."""
    early = [value for value in (row["early_rise"], row["early_fall"]) if value is not None]
    late = [value for value in (row["late_rise"], row["late_fall"]) if value is not None]
    row["early"] = min(early) if early else None
    row["late"] = max(late) if late else None
    if row["late"] is None and row["early"] is None:
        row["flag"] = "constant" if row["logic"] in ("0", "1") else "no_arrival"
    elif row["clock"] == "-":
        row["flag"] = "unclocked"
    elif row["late"] is None or row["early"] is None:
        row["flag"] = "one_sided"
    else:
        row["flag"] = "ok"
    return row


# ============================================================================
# Names as the layout writes them
# ============================================================================
def def_components(path):
    """Component name and master of a DEF, names as the DEF spells them."""
    text = need_file(path, "DEF").read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    components = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M))
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path} announces {section.group(1)} components and holds {len(components)}")
    return components


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def layout_name(instance, copies):
    """The timer's flat name as the DEF writes it: a partition copy's cells
    keep the copy's name and a slash before their own escaped name."""
    head, slash, rest = instance.partition("/")
    if slash and head in copies:
        return f"{head}/{escaped(rest)}"
    if slash:
        raise CannotRun(f"'{instance}' lies in no partition copy")
    return escaped(instance)


def compare_layout(leaves, level, args, copies):
    """Every timed cell must be a component of its level's DEF with the same
    master. DEF components that the netlist lacks may only be of masters that
    the netlist never uses (decap, fill and the partition itself)."""
    part = def_components(args.part_def)
    layouts = {"": part} if level == args.part else {"": def_components(args.top_def)}
    if level != args.part:
        layouts.update({copy: part for copy in copies})
    timed_masters = set(leaves.values())
    seen = {key: set() for key in layouts}
    for instance, master in leaves.items():
        name = layout_name(instance, copies)
        copy, _, own = name.partition("/") if "/" in name else ("", "", name)
        found = layouts[copy].get(own)
        if found != master:
            raise CannotRun(f"{instance} ({master}) is {found or 'missing'} in the DEF of {copy or level}")
        seen[copy].add(own)
    untimed = {}
    for copy, components in layouts.items():
        for own, master in components.items():
            if own in seen[copy] or (copy == "" and own in copies):
                continue
            if master in timed_masters:
                raise CannotRun(f"DEF component {copy + '/' if copy else ''}{own} ({master}) is not in the netlist")
            untimed[master] = untimed.get(master, 0) + 1
    return untimed


# ============================================================================
# Timer runs
# ============================================================================
def level_environment(args, level):
    if level == args.top:
        return flat_environment(args, CORNER, args.sdc, MODE)
    command, env, work = flat_environment(args, CORNER, args.part_sdc, MODE)
    part_netlist, part_spef = run_folder_files(args.part_run, CORNER)
    env.update(CHECK_NETLISTS=str(part_netlist), CHECK_TOP=args.part, CHECK_SPEFS=f"- {part_spef}")
    return command, env, work


def time_level(args, level):
    command, env, work = level_environment(args, level)
    env["WINDOWS_ROWS"] = str(work / f"{level}.rows")
    env["WINDOWS_LEAVES"] = str(work / f"{level}.leaves")
    for name in ("WINDOWS_ROWS", "WINDOWS_LEAVES"):
        Path(env[name]).unlink(missing_ok=True)
    log = work / f"{level}.log"
    start = time.monotonic()
    output = run_tool(command + [str(SCRIPT)], log, env=env)
    seconds = time.monotonic() - start

    # Errors that the timer printed and carried on after
    errors = [line for line in output.splitlines() if line.startswith(("[ERROR", "Error:", "CHECK ERROR"))]
    if errors:
        raise CannotRun(f"the timer reported {len(errors)} errors, first '{errors[0]}'; see {log}")
    results = {words[0]: words[1:] for words in result_lines(output, "RESULT") if words[0] != "annotation"}
    if not {"rows", "leaves", "unmodelled_count"} <= results.keys():
        raise CannotRun(f"the timer printed no row counts; see {log}")
    if int(results["unmodelled_count"][0]):
        raise CannotRun(f"{results['unmodelled_count'][0]} cells have no timing model; see {log}")

    # Parasitics on every loaded net
    annotation = [words[1:] for words in result_lines(output, "RESULT") if words[0] == "annotation"]
    if not annotation:
        raise CannotRun(f"no annotation counts; see {log}")
    unannotated = sum(int(words[1]) + int(words[2]) for words in annotation)
    if unannotated:
        raise CannotRun(f"{unannotated} loaded drivers lack their parasitics in whole or part; see {log}")

    rows = [classify(row) for row in read_rows(env["WINDOWS_ROWS"])]
    if len(rows) != int(results["rows"][0]):
        raise CannotRun(f"the timer wrote {results['rows'][0]} rows and {len(rows)} were read; see {log}")
    leaves = {}
    for line_number, line in enumerate(need_file(env["WINDOWS_LEAVES"], "timer cells").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise CannotRun(f"{env['WINDOWS_LEAVES']}:{line_number}: unparsed line '{line[:120]}'")
        leaves[fields[0]] = fields[1]
    if len(leaves) != int(results["leaves"][0]):
        raise CannotRun(f"the timer counted {results['leaves'][0]} cells and listed {len(leaves)}; see {log}")
    slack = {kind: re.search(rf"^worst slack {kind} (\S+)", output, re.M) for kind in ("max", "min")}
    if not all(slack.values()):
        raise CannotRun(f"no worst slack in {log}")
    return {"rows": rows, "leaves": leaves, "env": env, "log": log, "seconds": seconds, "command": command,
            "setup": float(slack["max"].group(1)), "hold": float(slack["min"].group(1))}


# ============================================================================
# Outputs
# ============================================================================
def text(value):
    return "-" if value is None else f"{value:.4f}"


def write_table(path, level, run, copies):
    env = run["env"]
    with open(path, "w") as stream:
        stream.write(f"# Generated by scripts/grid_droop/timing_windows.py with scripts/grid_droop/timing_windows.tcl\n"
                     f"# Level {level}, mode {MODE}, corner {CORNERS[CORNER]}, constraints {Path(env['CHECK_SDC']).resolve()}\n"
                     f"# Netlists {env['CHECK_NETLISTS']}\n"
                     f"# Parasitics {env['CHECK_SPEFS']}\n"
                     f"# Times in ns from the clock edge at its source, propagated clock latency and the\n"
                     f"# constraints' derates included; early and late span rise and fall. access_ns is a\n"
                     f"# memory's largest clock-to-output arc delay before derating.\n")
        stream.write("\t".join(COLUMNS) + "\n")
        for row in run["rows"]:
            stream.write("\t".join([layout_name(row["instance"], copies), row["pin"], row["role"], row["cell"],
                                    row["clock"], text(row["early"]), text(row["late"]), text(row["early_rise"]),
                                    text(row["late_rise"]), text(row["early_fall"]), text(row["late_fall"]),
                                    text(row["transition"]), row["flag"], text(row["access"])]) + "\n")


def spread(values):
    values = np.asarray(values, dtype=float)
    if not len(values):
        return "none"
    low, median, high, top = np.percentile(values, [1, 50, 99, 100])
    return f"min {values.min():.3f}, p1 {low:.3f}, median {median:.3f}, p99 {high:.3f}, max {top:.3f}"


def summary(level, run, untimed):
    rows = run["rows"]
    lines = [f"# Generated by scripts/grid_droop/timing_windows.py",
             f"{level}: {len(rows)} pins of {len(run['leaves'])} timed cells, timer {run['seconds']:.1f} s "
             f"(log {run['log']})",
             f"timer: {' '.join(run['command'])} {SCRIPT}",
             f"worst slack at {CORNERS[CORNER]}, mode {MODE}: setup {run['setup']:.3f} ns, hold {run['hold']:.3f} ns",
             "DEF components without a netlist cell: " +
             (", ".join(f"{master} {count}" for master, count in sorted(untimed.items())) or "none"),
             "", f"{'role':<11}{'pins':>8}" + "".join(f"{flag:>12}" for flag in FLAGS)]
    for role in ROLES:
        chosen = [row for row in rows if row["role"] == role]
        lines.append(f"{role:<11}{len(chosen):>8}" +
                     "".join(f"{sum(row['flag'] == flag for row in chosen):>12}" for flag in FLAGS))

    # Arrival and window width of timed pins
    for role in ROLES:
        timed = [row for row in rows if row["role"] == role and row["late"] is not None and row["early"] is not None]
        if not timed:
            continue
        lines += ["", f"{role} pins with early and late arrivals ({len(timed)})",
                  f"  early arrival ns   {spread([row['early'] for row in timed])}",
                  f"  late arrival ns    {spread([row['late'] for row in timed])}",
                  f"  transition ns      {spread([row['transition'] for row in timed])}"]
        if role == "output":
            widths = [row["late"] - row["early"] for row in timed]
            label = "window width ns"
        else:
            # A clock pin's rise and fall windows lie half a period apart,
            # so the rising edge's window is the one that tells the skew.
            widths = [row["late_rise"] - row["early_rise"] for row in timed
                      if row["late_rise"] is not None and row["early_rise"] is not None]
            label = "rise window ns"
        lines.append(f"  {label:<18} {spread(widths)}")
        counts, _ = np.histogram(widths, bins=WIDTH_BINS_NS)
        lines.append("  " + ", ".join(f"{low:g}-{high:g}: {count}"
                                      for low, high, count in zip(WIDTH_BINS_NS, WIDTH_BINS_NS[1:], counts)))

    # Clocks and flagged pins
    clocks = {}
    for row in rows:
        clocks[row["clock"]] = clocks.get(row["clock"], 0) + 1
    lines += ["", "pins by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items()))]
    flagged = {}
    for row in rows:
        if row["flag"] != "ok":
            key = (row["flag"], row["role"], row["cell"])
            flagged[key] = flagged.get(key, 0) + 1
    lines += ["", "flagged pins by cell"]
    lines += [f"  {flag:<11}{role:<11}{cell:<34}{count:>7}" for (flag, role, cell), count in sorted(flagged.items())]

    # Memories
    lines += ["", "memory clock pins", f"  {'instance':<32}{'pin':<12}{'rise ns':>16}{'transition':>12}{'access ns':>11}"]
    for row in rows:
        if row["role"] == "sram_clock":
            rise = f"{text(row['early_rise'])}-{text(row['late_rise'])}"
            lines.append(f"  {row['instance']:<32}{row['pin']:<12}{rise:>16}{text(row['transition']):>12}"
                         f"{text(row['access']):>11}")
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_flat_arguments(parser)
    parser.add_argument("--part-sdc", required=True, help="constraints of the partition's functional mode")
    parser.add_argument("--part-def", required=True, help="the partition's final DEF, for its instance names")
    parser.add_argument("--top-def", required=True, help="the top's final DEF, for its instance names")
    parser.add_argument("--level", action="append", choices=LEVELS, help="level to time, every level if none")
    parser.add_argument("--out", required=True, help="folder of the tables")
    args = parser.parse_args()
    if not args.sdc:
        parser.error("--sdc, the top's functional constraints, is required")

    def body(check):
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for level in args.level or LEVELS:
            level = args.part if level == "corr_part" else args.top
            run = time_level(args, level)
            copies = set() if level == args.part else set(
                partition_instances(run_folder_files(args.top_run), args.part))
            untimed = compare_layout(run["leaves"], level, args, copies)
            table = out / f"{level}.tsv"
            write_table(table, level, run, copies)
            report = summary(level, run, untimed)
            (out / f"{level}.summary.txt").write_text(report)
            print(report)
            print(f"wrote {table}")
            check.figure(f"{level}_pins", len(run["rows"]))
            check.figure(f"{level}_flagged", sum(row["flag"] != "ok" for row in run["rows"]))
            check.figure(f"{level}_timer_s", run["seconds"], "s")

    return run_main("timing_windows", body)


if __name__ == "__main__":
    sys.exit(main())
