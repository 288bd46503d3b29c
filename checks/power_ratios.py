#!/usr/bin/env python3
# ============================================================================
# power_ratios.py  -  idle and gated-partition power ratios
# ============================================================================
"""Run the bench's idle, one_candidate and workload runs on the routed
netlists of both levels, record the switching activity over the window that
each run prints, and hold the idle power to 15% of full load and each gated
partition to 12% of the busy partition's accumulation power."""

import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_support import (CannotRun, add_flat_arguments, flat_environment, need_file, result_lines, run_folder_files,
                           run_main, run_tool, tool_command)

ROOT = Path(__file__).resolve().parents[1]
IDLE_LIMIT = 0.15
GATED_LIMIT = 0.12
MIN_ANNOTATED = 0.95
SCOPE = "power_window/bench/dut"
RUNS = {"idle": "+test=idle", "one": "+test=one_candidate", "full": "+test=workload"}
RATIO_WINDOWS = ("idle", "one", "full")

# The four-product window lies inside the workload run.
WINDOW_RUNS = {"idle": "idle", "one": "one", "full": "full", "peak": "full"}


# ============================================================================
# Simulation
# ============================================================================
def figures(text):
    return {words[0]: float(words[1]) for words in result_lines(text, "FIGURE") if len(words) == 2}


def bench_passed(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text


def epoch_window(text, log):
    """Start and result times of the last epoch of the workload that has both,
    which follows at least one other, so that it runs back to back."""
    starts, results = {}, {}
    for line in text.splitlines():
        found = re.match(r"([\d.]+) ns, cycle \d+: workload (\d+) (starts|result)", line)
        if found:
            (starts if found.group(3) == "starts" else results)[int(found.group(2))] = float(found.group(1))
    complete = sorted(number for number in starts if number in results and number > 0)
    if not complete:
        raise CannotRun(f"the workload printed no second epoch with its start and result; see {log}")
    return starts[complete[-1]], results[complete[-1]]


def printed_window(text, first, last):
    printed = figures(text)
    return printed.get(first), printed.get(last)


def run_window(name, text, log):
    if name == "idle":
        return printed_window(text, "idle_start_ns", "idle_end_ns")
    if name == "one":
        return printed_window(text, "one_start_ns", "one_end_ns")
    if name == "peak":
        return printed_window(text, "window_start_ns", "window_end_ns")
    return epoch_window(text, log)


def busy_partitions(text, log):
    found = re.search(r"one candidate starts: mask ([0-9a-fA-F]+)", text)
    if not found:
        raise CannotRun(f"the one_candidate run printed no candidate mask; see {log}")
    mask = int(found.group(1), 16)
    return [index for index in range(4) if mask >> index & 1]


def shift_saif(path, start_ns, end_ns):
    """The simulator counts the time before the window as low time and the
    duration from zero, so both are taken back to the window."""
    start, end = round(start_ns * 1000), round(end_ns * 1000)
    text = need_file(path, "activity file").read_text()
    header = re.search(r"\(TIMESCALE 1ps\)\s*\(DURATION (\d+)\)", text)
    if not header:
        raise CannotRun(f"{path} has no duration in picoseconds")
    if abs(int(header.group(1)) - end) > 1000:
        raise CannotRun(f"{path} lasts {header.group(1)} ps, not up to {end} ps")
    text = text[:header.start(1)] + str(end - start) + text[header.end(1):]

    def take_back(match):
        value = int(match.group(1)) - start
        if value < 0:
            raise CannotRun(f"{path} has less low time than the time before its window")
        return f"(T0 {value})"

    path.write_text(re.sub(r"\(T0 (\d+)\)", take_back, text))


def add_power_arguments(parser):
    add_flat_arguments(parser)
    parser.add_argument("--design", required=True, help="design JSON of the top, for the bench")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--gate-sim", help="command that builds a simulation (Verilator's options)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--activity", action="append", help="NAME=SAIF for each window, in place of the runs")
    parser.add_argument("--busy", type=int, action="append", default=[], help="busy partition with --activity")
    parser.add_argument("--scope", default=SCOPE, help="scope of the design in the SAIF files")


def simulated_activity(args, work, names=RATIO_WINDOWS):
    """SAIF files, windows and the busy partition from the bench's runs."""
    design = json.loads(need_file(args.design, "design file").read_text())
    period = design["clocks"][0]["period_ns"]
    netlists = [run_folder_files(args.top_run), run_folder_files(args.part_run)]
    bench = [ROOT / name for name in design["bench"]["files"]]
    files = [need_file(name, "source") for name in args.model + netlists + bench]
    files.append(ROOT / "checks" / "power_window.sv")
    (work / "files.f").write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")

    # Build
    run_tool(tool_command(args.gate_sim, "CHECK_GATE_SIM") + [
        "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "--trace-saif", "--trace-underscore", "--x-initial", "unique",
        "--top-module", "power_window", "--Mdir", str(work / "obj"), "-f", str(work / "files.f")],
        work / "build.log", timeout=3600, done_mark=None)
    binary = str(work / "obj" / "Vpower_window")
    common = [f"+period_ns={period}", "+verilator+rand+reset+2"]

    def simulate(name, run, extra, mark=None):
        log = work / f"{name}.log"
        return run_tool([binary, *RUNS[run].split(), *common, *extra], log, cwd=ROOT,
                        timeout=7200, done_mark=mark), log

    # Whole runs, for the windows and the bench's verdict on the netlists.
    # The one_candidate run always goes, because it names the busy partition.
    runs = [run for run in RUNS if run == "one" or run in {WINDOW_RUNS[name] for name in names}]
    with ThreadPoolExecutor(args.jobs) as pool:
        whole = dict(zip(runs, pool.map(lambda run: simulate(run, run, []), runs)))
    for run, (text, log) in whole.items():
        if not bench_passed(text):
            raise CannotRun(f"the {RUNS[run]} run fails on the netlists; see {log}")
    windows = {name: run_window(name, *whole[WINDOW_RUNS[name]]) for name in names}
    for name, (start, end) in windows.items():
        if start is None or end is None or end <= start:
            raise CannotRun(f"no {name} window in the {RUNS[WINDOW_RUNS[name]]} run; see {whole[WINDOW_RUNS[name]][1]}")
    busy = busy_partitions(*whole["one"])

    # Activity over each window
    def record(name):
        start, end = windows[name]
        saif = work / f"{name}.saif"
        simulate(f"{name}_window", WINDOW_RUNS[name],
                 [f"+power_from_ns={start}", f"+power_to_ns={end}", f"+power_file={saif}"], mark="POWER WINDOW DONE")
        shift_saif(saif, start, end)
        return saif

    with ThreadPoolExecutor(args.jobs) as pool:
        activity = dict(zip(windows, pool.map(record, windows)))
    source = (f"own gate-level simulation of the bench on {netlists[0]} and {netlists[1]}, "
              f"recorded as SAIF over each window")
    return activity, windows, busy, source


def given_activity(args, names=RATIO_WINDOWS):
    activity = {name: need_file(path, "activity file") for name, _, path in
                (entry.partition("=") for entry in args.activity)}
    if set(activity) != set(names):
        raise CannotRun(f"--activity must name {', '.join(names)}")
    return activity


# ============================================================================
# Power
# ============================================================================
def window_power(args, work, name, saif, corner="typ"):
    """Power by level and kind over one window, and the share of pins with
    simulated activity. The constraints stay out, because a clock they define
    would set the activity of every clock pin behind a closed gate to the full
    clock rate, over what the simulation saw."""
    command, env, _ = flat_environment(args, corner, None)
    env.update(CHECK_SAIF=str(saif), CHECK_SAIF_SCOPE=args.scope)
    log = work / (f"{name}_power.log" if corner == "typ" else f"{name}_{corner}_power.log")
    output = run_tool(command + [str(ROOT / "checks" / "power_ratios.tcl")], log, env=env)
    pins = result_lines(output, "RESULT")
    counts = [words[1:] for words in pins if words[0] == "pins"]
    if not counts or int(counts[0][0]) == 0:
        raise CannotRun(f"no pins counted; see {log}")
    share = int(counts[0][1]) / int(counts[0][0])
    if share < MIN_ANNOTATED:
        raise CannotRun(f"only {100 * share:.1f}% of pins have activity in the {name} window")
    table = {(words[1], words[2]): float(words[3]) for words in pins if words[0] == "power"}
    results = {words[0]: words[1:] for words in pins if words[0] not in ("power", "pins", "memory", "split", "spares")}
    results["spares"] = {words[1]: float(words[2]) for words in pins if words[0] == "spares"}
    results["split"] = {(words[1], words[2]): [float(value) for value in words[3:6]]
                        for words in pins if words[0] == "split"}
    if not {"unmodelled", "unannotated"} <= results.keys():
        raise CannotRun(f"no model or parasitics count in {log}")
    if int(results["unmodelled"][0]):
        raise CannotRun(f"{results['unmodelled'][0]} instances have no Liberty model; see {log}")
    return share, table, results, log


def physical_leakage(args, corner="typ"):
    """Leakage of the cells that the netlists leave out (decap), by level, in
    watts: counted in each level's final DEF and priced from the corner's
    Liberty. Each partition copy takes the partition's figure."""
    leakage = {}
    unit = None
    for entry in args.lib:
        name, _, path = entry.partition("=")
        if name != corner:
            continue
        text = Path(path).read_text(errors="replace")
        found = re.search(r'leakage_power_unit\s*:\s*"?1?\s*([munpf]?W)"?', text)
        for cell, body in re.findall(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{(.*?)\n\s*\}', text, re.S):
            if "is_decap_cell : true" in body:
                value = re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", body)
                if not value or not found:
                    raise CannotRun(f"decap cell {cell} of {path} has no leakage or unit")
                unit = {"W": 1, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}[found.group(1)]
                leakage[cell] = float(value.group(1)) * unit
    if not leakage:
        raise CannotRun(f"no decap cell in the {corner} Liberty files")
    levels = {}
    for level, run in (("top", args.top_run), ("part", args.part_run)):
        path = need_file(Path(run) / "layout" / "final.def", "final DEF")
        text = path.read_text(errors="replace")
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise CannotRun(f"{path} has no COMPONENTS section")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
        levels[level] = (sum(leakage.get(master, 0.0) for master in masters),
                         sum(1 for master in masters if master in leakage))
    return levels


def add_physical_leakage(table, physical):
    """Add the decap leakage to each level's cells in a power table."""
    for level, kind in list(table):
        if kind != "cells":
            continue
        if level == "top":
            table[(level, kind)] += physical["top"][0]
        elif level.startswith("u_part"):
            table[(level, kind)] += physical["part"][0]
    return table


def total(table, level=None, kind=None):
    return sum(value for (where, what), value in table.items() if level in (None, where) and kind in (None, what))


def ratios(power, busy):
    """Idle over full load, and each gated partition over the busy one."""
    if len(busy) != 1:
        raise CannotRun(f"the one_candidate run masks {len(busy)} candidates, not one")
    if total(power["full"]) <= 0:
        raise CannotRun("the full load draws no power")
    busy_level = f"u_part{busy[0]}"
    busy_power = total(power["one"], busy_level)
    if busy_power <= 0:
        raise CannotRun(f"{busy_level} draws no power in its accumulation")
    levels = sorted({level for level, _ in power["one"]})
    gated = [level for level in levels if level.startswith("u_part") and level != busy_level]
    if not gated:
        raise CannotRun("no gated partition copy was found in the flat design")
    return {
        "idle": total(power["idle"]) / total(power["full"]),
        "busy_level": busy_level,
        "busy_power": busy_power,
        "gated": {level: total(power["one"], level) / busy_power for level in gated},
    }


# ============================================================================
# Check
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_power_arguments(parser)
    args = parser.parse_args()

    def body(check):
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        if args.activity:
            activity = given_activity(args)
            windows = {name: (0.0, 0.0) for name in activity}
            busy, source = args.busy, "given SAIF files"
        else:
            activity, windows, busy, source = simulated_activity(args, work)
        if len(busy) != 1:
            raise CannotRun(f"the one_candidate run masks {len(busy)} candidates, not one")

        # Power at the typical corner, with the decap's leakage
        physical = physical_leakage(args)
        print(f"decap: top {physical['top'][1]} cells {1e6 * physical['top'][0]:.2f} uW, "
              f"partition {physical['part'][1]} cells {1e6 * physical['part'][0]:.2f} uW a copy")
        power = {}
        spares = {}
        for name, saif in activity.items():
            share, power[name], results, _ = window_power(args, work, name, saif)
            add_physical_leakage(power[name], physical)
            spares[name] = results["spares"]
            print(f"{name:<5} window {windows[name][0]:.1f} to {windows[name][1]:.1f} ns, "
                  f"{100 * share:.1f}% of pins annotated")

        print(f"activity: {source}; power at the typical corner with extracted parasitics")
        levels = sorted({level for table in power.values() for level, _ in table})
        print(f"{'window':<6} {'level':<8} {'cells mW':>10} {'SRAM mW':>10}")
        for name, table in power.items():
            for level in levels:
                print(f"{name:<6} {level:<8} {1e3 * table.get((level, 'cells'), 0):>10.3f} "
                      f"{1e3 * table.get((level, 'sram'), 0):>10.3f}")

        for name, levels_power in spares.items():
            print(f"spare cells in the {name} window: " + ", ".join(
                f"{level} {1e3 * value:.4f} mW" for level, value in sorted(levels_power.items())))
        check.figure("full_load_mw", 1e3 * total(power["full"]), "mW")
        check.figure("idle_mw", 1e3 * total(power["idle"]), "mW")
        found = ratios(power, busy)
        check.figure("idle_ratio_pct", 100 * found["idle"], "%")
        check.judge("idle ratio", found["idle"] <= IDLE_LIMIT,
                    f"{100 * found['idle']:.2f}% of full load (limit {100 * IDLE_LIMIT:g}%)")

        check.figure("busy_partition_mw", 1e3 * found["busy_power"], "mW")
        for level, ratio in found["gated"].items():
            check.figure(f"gated_{level}_ratio_pct", 100 * ratio, "%")
            check.judge(f"gated {level}", ratio <= GATED_LIMIT,
                        f"{100 * ratio:.2f}% of {found['busy_level']} (limit {100 * GATED_LIMIT:g}%)")

    return run_main("power_ratios", body)


if __name__ == "__main__":
    sys.exit(main())
