#!/usr/bin/env python3
# ============================================================================
# glitch.py  -  glitch factor of chosen full-load cycles
# ============================================================================
"""Simulate the full-load bench on the routed netlists twice, with the
slow-corner delays of the extracted layout and without delays, count the
transitions of every standard cell output in chosen core cycles, and write
the capacitance-weighted glitch factor of each cycle for the flat top and for
one partition copy, with the per-pin counts."""

import argparse
import bisect
import json
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))
sys.path.insert(0, str(ROOT / "scripts"))
from check_support import (CannotRun, add_flat_arguments, flat_environment, need_file,  # noqa: E402
                           partition_instances, read_netlist, result_lines, run_folder_files, run_main, run_tool,
                           split_pairs, tool_command)
from power_ratios import RUNS  # noqa: E402
from supply_droop import liberty_pins  # noqa: E402

CORNER = "slow"
RUN = "full"
PART_COPY = "u_part0"
WRAPPER = "glitch_window"
SCOPE = f"{WRAPPER}.bench.dut"

# Insertion delay of the neighbours' trees at the slow corner, against which
# the constraints time the packet and synthesizer ports
NEIGHBOUR_LATENCY_NS = 5.1

# The timed run can do a core cycle's work a cycle away from the run without
# delays, because its clock port is delayed and crossings from the sample
# clock can land a cycle apart, so each chosen cycle is matched to the timed
# cycle whose settled state agrees best.
OFFSETS = (-1, 0, 1, 2)
MIN_AGREEMENT = 0.99
DUMP_MARGIN_NS = 1.0
UNKNOWN = 2
TIME_UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}


# ============================================================================
# Chosen cycles
# ============================================================================
def read_cycles(path):
    """Bench cycle numbers from a file: one a line, as the cycle number or as
    the time of its rising edge in ns (with a decimal point or 'ns')."""
    entries = []
    for number, line in enumerate(need_file(path, "cycle list").read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip().replace(",", "")
        if not text:
            continue
        found = re.fullmatch(r"(\d+)|(\d+\.\d*)\s*(?:ns)?|(\d+)\s*ns", text)
        if not found:
            raise CannotRun(f"{path}:{number}: '{line.strip()}' is neither a cycle number nor an edge time in ns")
        if found.group(1):
            entries.append(("cycle", int(found.group(1))))
        else:
            entries.append(("edge", float(found.group(2) or found.group(3))))
    if not entries:
        raise CannotRun(f"{path} names no cycle")
    return entries


def bench_cycles(entries, period_ns):
    """Cycle numbers of the entries. The bench's clock rises first at half a
    period, and its cycle count is raised at each rising edge."""
    period_ps = round(period_ns * 1000)
    cycles = []
    for kind, value in entries:
        if kind == "cycle":
            cycles.append(value)
            continue
        steps = (value * 1000 - period_ps // 2) / period_ps
        if abs(steps - round(steps)) * period_ps > 100:
            raise CannotRun(f"{value} ns is not a rising edge of the {period_ns} ns core clock")
        cycles.append(round(steps) + 1)
    if min(cycles) < 2:
        raise CannotRun("a chosen cycle lies before the bench's second clock edge")
    if len(set(cycles)) != len(cycles):
        raise CannotRun("the cycle list names a cycle twice")
    return sorted(cycles)


def edge_ns(cycle, period_ns):
    period_ps = round(period_ns * 1000)
    return (period_ps // 2 + (cycle - 1) * period_ps) / 1000


def merged(windows):
    """Dump windows in rising order, overlapping ones joined."""
    joined = []
    for start, end in sorted(windows):
        if joined and start <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], end)
        else:
            joined.append([start, end])
    return joined


# ============================================================================
# Cell output pins
# ============================================================================
def output_pins(args, libraries):
    """Every connected output pin of a standard cell in the flat design, as
    (copy, instance, pin, net bit): copy is '' for the top's own cells."""
    top = read_netlist(run_folder_files(args.top_run))
    part = read_netlist(run_folder_files(args.part_run))
    if args.top not in top or args.part not in part:
        raise CannotRun(f"the netlists define no {args.top} or no {args.part}")
    copies = partition_instances(run_folder_files(args.top_run), args.part)
    if PART_COPY not in copies:
        raise CannotRun(f"the top places no {PART_COPY}")
    cells = [(cell, instance, pins) for cell, instance, pins in top[args.top].instances if cell != args.part]
    part_cells = part[args.part].instances
    masters = {cell for cell, _, _ in cells + part_cells if cell.startswith(args.cell_prefix)}
    outputs = liberty_pins(libraries, masters)

    pins = []
    for copy, members in [("", cells)] + [(name, part_cells) for name in copies]:
        for cell, instance, connections in members:
            if cell not in masters:
                continue
            for pin in outputs[cell][0]:
                bits = connections.get(pin, [])
                if len(bits) > 1:
                    raise CannotRun(f"{instance}.{pin} of {cell} connects {len(bits)} bits")
                if bits and not bits[0].startswith("1'b"):
                    pins.append((copy, instance, pin, bits[0]))
    if not pins:
        raise CannotRun("the netlists hold no connected standard cell output")
    return pins, copies


# ============================================================================
# Timer: delays, loads and clock arrival
# ============================================================================
TIMER_SCRIPT = """\
# Generated by scripts/grid_droop/glitch.py. Do not edit.
source {flat}

write_sdf -divider / {sdf}

foreach cell [get_cells -hierarchical *] {{
    if {{[get_property $cell is_hierarchical]}} continue
    set name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {{
        set net [get_nets -quiet -of_objects $pin]
        if {{$net ne ""}} {{
            puts "RESULT load $name [get_property $pin lib_pin_name] [get_property $net capacitance]"
        }}
    }}
}}

foreach pin [all_registers -clock {clock} -edge_triggered -clock_pins] {{
    puts "RESULT clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}}
puts "CHECK SCRIPT DONE"
"""


def timer_views(args, work, copies, clock):
    """SDF of the flat design at the slow corner, the load of each driving
    pin in pF, and the earliest and latest clock arrival at the registers."""
    command, env, _ = flat_environment(args, CORNER, args.sdc)
    raw = work / "slow_timer.sdf"
    script = work / "glitch_timer.tcl"
    script.write_text(TIMER_SCRIPT.format(flat=ROOT / "checks" / "flat_design.tcl", sdf=raw, clock=clock))
    log = work / "timer.log"
    output = run_tool(command + [str(script)], log, env=env)
    lines = result_lines(output, "RESULT")
    loads = {(words[1], words[2]): float(words[3]) for words in lines if words[0] == "load" and len(words) == 4}
    arrivals = [(float(words[1]), float(words[2])) for words in lines if words[0] == "clock"]
    if not loads or not arrivals:
        raise CannotRun(f"no loads or no clock arrivals in {log}")

    # The timer writes a partition copy's cells as one escaped name with the
    # divider in it, which the simulator cannot find, so the divider is freed.
    text = need_file(raw, "SDF").read_text()
    for copy in copies:
        escaped = f"{copy}\\/"
        if escaped not in text:
            raise CannotRun(f"{raw} holds no cell of {copy}")
        text = text.replace(escaped, f"{copy}/")
    sdf = work / "slow.sdf"
    sdf.write_text(text)
    return sdf, loads, (min(low for low, _ in arrivals), max(high for _, high in arrivals)), log


# ============================================================================
# Simulation
# ============================================================================
def simulation_files(args, work, design):
    netlists = [run_folder_files(args.top_run), run_folder_files(args.part_run)]
    bench = [ROOT / name for name in design["bench"]["files"]]
    files = [need_file(name, "source") for name in args.model + netlists + bench]
    files.append(need_file(Path(__file__).resolve().parent / "glitch_window.sv", "testbench wrapper"))
    listing = work / "files.f"
    listing.write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
    return listing


def simulate(args, work, listing, name, flags, windows, extra):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    window_file = folder / "windows.txt"
    window_file.write_text("".join(f"{start:.3f} {end:.3f}\n" for start, end in windows))
    dump = folder / "glitch.vcd"
    command = tool_command(args.sim, "GLITCH_SIM") + [args.sim_files_flag, str(listing), args.sim_top_flag, WRAPPER]
    command += flags + RUNS[RUN].split() + [f"+period_ns={args.period}", f"+glitch_windows={window_file}",
                                            f"+glitch_file={dump}"] + extra
    log = folder / "run.log"
    started = time.monotonic()
    text = run_tool(command, log, cwd=ROOT, timeout=4 * 3600, done_mark="GLITCH WINDOWS DONE")
    # The simulator may print its own summary after the bench's verdict.
    verdicts = [line.strip() for line in text.splitlines() if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        raise CannotRun(f"the {name} run fails the bench; see {log}")
    return dump, text, time.monotonic() - started


def epoch_lines(text):
    return [line for line in text.splitlines() if re.match(r"[\d.]+ ns, cycle \d+: workload \d+ (starts|result)", line)]


# ============================================================================
# Dump
# ============================================================================
def vcd_lookup(path, scopes):
    """Identifier and bit of every dumped net of the given scopes, keyed by
    (scope, net bit), with the time unit in ps."""
    keys = {}
    unit = None
    stack = []
    with open(need_file(path, "dump")) as stream:
        header = []
        for line in stream:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise CannotRun(f"{path} ends in its header")
    words = " ".join(header).split()
    position = 0
    while position < len(words):
        word = words[position]
        if word == "$timescale":
            end = words.index("$end", position)
            found = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(words[position + 1:end]))
            if not found:
                raise CannotRun(f"{path}: unreadable time scale")
            unit = int(found.group(1)) * TIME_UNITS_PS[found.group(2)]
            position = end
        elif word == "$scope":
            stack.append(words[position + 2].lstrip("\\"))
            position += 3
        elif word == "$upscope":
            stack.pop()
            position += 1
        elif word == "$var":
            end = words.index("$end", position)
            width, code, name = int(words[position + 2]), words[position + 3], words[position + 4].lstrip("\\")
            scope = ".".join(stack)
            if scope in scopes:
                span = words[position + 5:end]
                if not span:
                    if width != 1:
                        raise CannotRun(f"{path}: {scope}.{name} has {width} bits and no range")
                    keys[(scope, name)] = (code, None)
                else:
                    found = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", "".join(span))
                    if not found:
                        raise CannotRun(f"{path}: unreadable range of {scope}.{name}")
                    high = int(found.group(1))
                    low = int(found.group(2)) if found.group(2) is not None else high
                    step = -1 if high >= low else 1
                    indices = list(range(high, low + step, step))
                    for offset, index in enumerate(indices):
                        keys[(scope, f"{name}[{index}]")] = (code, len(indices) - 1 - offset)
            position = end
        position += 1
    if unit is None:
        raise CannotRun(f"{path} has no time scale")
    return keys, unit


def count_transitions(path, codes, count_windows, snapshot_times):
    """Transitions between 0 and 1 of each signal in each counting window
    ([start, end) in ps, rising and apart), and each signal's value at the
    snapshot times. Changes within one time step count once, as their net
    change. The values of $dumpvars, $dumpon and $dumpoff set the state
    without counting. codes maps an identifier to [(bit from the right,
    signal index)]."""
    signals = sum(len(members) for members in codes.values())
    counts = np.zeros((len(count_windows), signals), dtype=np.int32)
    unknown = np.zeros(len(count_windows), dtype=np.int64)
    value = np.full(signals, UNKNOWN, dtype=np.int8)
    snapshots = np.full((len(snapshot_times), signals), UNKNOWN, dtype=np.int8)
    starts = [start for start, _ in count_windows]
    pending = {}
    now = -1
    next_snapshot = 0
    silent = False

    def level(character):
        return 0 if character == "0" else 1 if character == "1" else UNKNOWN

    def commit():
        if not pending:
            return
        slot = bisect.bisect_right(starts, now) - 1
        inside = slot >= 0 and now < count_windows[slot][1]
        for index, new in pending.items():
            old = value[index]
            if old == new:
                continue
            if inside and not silent:
                if old != UNKNOWN and new != UNKNOWN:
                    counts[slot, index] += 1
                else:
                    unknown[slot] += 1
            value[index] = new
        pending.clear()

    def change(code, text):
        for bit, index in codes.get(code, ()):
            if bit is None:
                pending[index] = level(text[-1])
            else:
                position = len(text) - 1 - bit
                pending[index] = level(text[position] if position >= 0 else ("0" if text[0] in "01" else text[0]))

    with open(path) as stream:
        for line in stream:
            if "$enddefinitions" in line:
                break
        for line in stream:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                commit()
                silent = False
                now_next = int(line[1:])
                if now_next < now:
                    raise CannotRun(f"{path}: time runs back at #{now_next}")
                now = now_next
                while next_snapshot < len(snapshot_times) and snapshot_times[next_snapshot] <= now:
                    snapshots[next_snapshot] = value
                    next_snapshot += 1
            elif head == "$":
                keyword = line.split()[0]
                if keyword in ("$dumpvars", "$dumpon", "$dumpoff", "$dumpall"):
                    commit()
                    silent = True
                elif keyword == "$end":
                    commit()
                    silent = False
                elif keyword != "$comment":
                    raise CannotRun(f"{path}: unexpected '{line.strip()}' at #{now}")
            elif head in "01xXzZ":
                change(line[1:].strip(), head)
            elif head in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    raise CannotRun(f"{path}: unreadable vector change '{line.strip()}' at #{now}")
                change(parts[1], parts[0])
            elif head in "rR":
                continue
            else:
                raise CannotRun(f"{path}: unreadable line '{line.strip()}' at #{now}")
    commit()
    while next_snapshot < len(snapshot_times):
        if snapshot_times[next_snapshot] > now:
            raise CannotRun(f"{path} ends at #{now}, before the snapshot at #{snapshot_times[next_snapshot]}")
        snapshots[next_snapshot] = value
        next_snapshot += 1
    if now < count_windows[-1][1] - 1:
        raise CannotRun(f"{path} ends at #{now}, before its last window ends at #{count_windows[-1][1]}")
    return counts, unknown, snapshots


def signal_codes(keys, pins, scope_of):
    codes = {}
    missing = []
    for index, (copy, _, _, net) in enumerate(pins):
        found = keys.get((scope_of[copy], net))
        if found is None:
            missing.append(f"{scope_of[copy]}.{net}")
            continue
        codes.setdefault(found[0], []).append((found[1], index))
    if missing:
        raise CannotRun(f"{len(missing)} driven nets are not in the dump ({', '.join(missing[:3])})")
    return codes


# ============================================================================
# Glitch factor
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_flat_arguments(parser)
    parser.add_argument("--design", required=True, help="design JSON of the top, for the bench")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models with timing")
    parser.add_argument("--cycles", required=True, help="bench cycle numbers or rising-edge times in ns")
    parser.add_argument("--sim", help="simulator command")
    parser.add_argument("--sim-files-flag", required=True, help="the simulator's option for a file list")
    parser.add_argument("--sim-top-flag", required=True, help="the simulator's option for the top module")
    parser.add_argument("--zero-flags", default="", help="simulator options of the run without delays")
    parser.add_argument("--timed-flags", required=True,
                        help="simulator options of the timed run; {sdf} and {scope} stand for the SDF and its scope")
    parser.add_argument("--cell-prefix", default="sg13g2_", help="name prefix of the standard cells")
    parser.add_argument("--out", required=True, help="per-pin counts (.npz)")
    parser.add_argument("--table", help="factor of each cycle and level (.csv)")
    args = parser.parse_args()

    def body(check):
        started = time.monotonic()
        entries = read_cycles(args.cycles)
        design = json.loads(need_file(args.design, "design file").read_text())
        clock = design["clocks"][0]
        args.period = float(clock["period_ns"])
        cycles = bench_cycles(entries, args.period)
        if "{sdf}" not in args.timed_flags:
            raise CannotRun("--timed-flags must place the SDF as {sdf}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        libraries = split_pairs(args.lib, "library")
        if CORNER not in libraries:
            raise CannotRun(f"no {CORNER} library given")
        print(f"cycles {', '.join(str(cycle) for cycle in cycles)}")

        # Pins and the timer's views
        pins, copies = output_pins(args, libraries[CORNER])
        sdf, loads, (early, late), timer_log = timer_views(args, work, copies, clock["port"])
        capacitance = np.zeros(len(pins))
        unloaded = []
        for index, (copy, instance, pin, _) in enumerate(pins):
            key = (f"{copy}/{instance}" if copy else instance, pin)
            if key not in loads:
                unloaded.append("/".join(key))
            else:
                capacitance[index] = loads[key]
        if unloaded:
            raise CannotRun(f"the timer gives no load for {len(unloaded)} pins ({', '.join(unloaded[:3])}); "
                            f"see {timer_log}")
        delay = args.period - NEIGHBOUR_LATENCY_NS
        shift = early - NEIGHBOUR_LATENCY_NS
        print(f"{len(pins):,} output pins; register clock arrival {early:.3f} to {late:.3f} ns; "
              f"clock port delayed {delay:.3f} ns, timed cycles start {shift:+.3f} ns from the bench's edges")
        print(f"  {time.monotonic() - started:.0f} s: timer ({timer_log})")

        # Both runs, side by side
        zero_count = [(edge_ns(cycle, args.period), edge_ns(cycle, args.period) + args.period) for cycle in cycles]
        candidates = sorted({cycle + offset for cycle in cycles for offset in OFFSETS})
        timed_count = [(edge_ns(cycle, args.period) + shift, edge_ns(cycle, args.period) + shift + args.period)
                       for cycle in candidates]
        listing = simulation_files(args, work, design)
        timed_flags = args.timed_flags.replace("{sdf}", str(sdf)).replace("{scope}", SCOPE).split()
        with ThreadPoolExecutor(2) as pool:
            zero = pool.submit(simulate, args, work, listing, "zero", args.zero_flags.split(),
                               merged((start - DUMP_MARGIN_NS, end + DUMP_MARGIN_NS) for start, end in zero_count),
                               [])
            timed = pool.submit(simulate, args, work, listing, "timed", timed_flags,
                                merged((start - DUMP_MARGIN_NS, end + DUMP_MARGIN_NS) for start, end in timed_count),
                                [f"+glitch_clock_delay_ns={delay:.3f}"])
            zero_dump, zero_text, zero_seconds = zero.result()
            timed_dump, timed_text, timed_seconds = timed.result()
        print(f"  {time.monotonic() - started:.0f} s: runs without delays {zero_seconds:.0f} s, "
              f"timed {timed_seconds:.0f} s")
        for label, text in (("without delays", zero_text), ("timed", timed_text)):
            print(f"epochs {label}: " + "; ".join(line.split(": ", 1)[0] + ": " + line.split(": ", 1)[1][:30]
                                                  for line in epoch_lines(text)[-2:]))

        # Counts
        scope_of = {"": SCOPE, **{copy: f"{SCOPE}.{copy}" for copy in copies}}
        results = {}
        for label, dump, windows in (("zero", zero_dump, zero_count), ("timed", timed_dump, timed_count)):
            keys, unit = vcd_lookup(dump, set(scope_of.values()))
            codes = signal_codes(keys, pins, scope_of)
            ticks = [(round(start * 1000 / unit), round(end * 1000 / unit)) for start, end in windows]
            results[label] = count_transitions(dump, codes, ticks, [end - 1 for _, end in ticks])
        print(f"  {time.monotonic() - started:.0f} s: dumps counted")

        # Timed cycle of each chosen cycle, by the settled state
        zero_counts, zero_unknown, zero_state = results["zero"]
        slots = np.array([[candidates.index(cycle + offset) for offset in OFFSETS] for cycle in cycles])
        timed_all, timed_unknown_all, timed_state = (array[slots] for array in results["timed"])
        known = zero_state != UNKNOWN
        agreement = ((timed_state == zero_state[:, None, :]) & known[:, None, :]).sum(2) / known.sum(1)[:, None]
        best = agreement.argmax(1)
        timed_counts = timed_all[np.arange(len(cycles)), best]
        timed_unknown = timed_unknown_all[np.arange(len(cycles)), best]

        part = np.array([copy == PART_COPY for copy, _, _, _ in pins])
        rows = []
        for index, cycle in enumerate(cycles):
            ranked = sorted(agreement[index], reverse=True)
            row = {"cycle": cycle, "edge_ns": edge_ns(cycle, args.period), "offset": OFFSETS[best[index]],
                   "agreement": ranked[0], "next_agreement": ranked[1],
                   "unknown_zero": int(zero_unknown[index]), "unknown_timed": int(timed_unknown[index])}
            for level, chosen in (("corr_top", np.ones(len(pins), dtype=bool)), ("corr_part", part)):
                weighted_zero = float(zero_counts[index, chosen] @ capacitance[chosen])
                weighted_timed = float(timed_counts[index, chosen] @ capacitance[chosen])
                if weighted_zero <= 0:
                    raise CannotRun(f"no {level} pin switches in cycle {cycle} without delays")
                row[f"{level}_factor"] = weighted_timed / weighted_zero
                row[f"{level}_count_factor"] = timed_counts[index, chosen].sum() / zero_counts[index, chosen].sum()
                row[f"{level}_zero_pf"] = weighted_zero
                row[f"{level}_timed_pf"] = weighted_timed
            rows.append(row)

        # Records
        output = Path(args.out)
        output.parent.mkdir(parents=True, exist_ok=True)
        np.savez_compressed(
            output, generator=np.array("scripts/grid_droop/glitch.py"), cycles=np.array(cycles),
            edges_ns=np.array([row["edge_ns"] for row in rows]), offsets=np.array([row["offset"] for row in rows]),
            copy=np.array([copy for copy, _, _, _ in pins]),
            instance=np.array([instance for _, instance, _, _ in pins]),
            pin=np.array([pin for _, _, pin, _ in pins]), load_pf=capacitance,
            zero=zero_counts.astype(np.int16), timed=timed_counts.astype(np.int16), agreement=agreement,
            timed_start_ns=np.array(shift), clock_delay_ns=np.array(delay))
        columns = ["cycle", "edge_ns", "offset", "agreement", "corr_top_factor", "corr_part_factor",
                   "corr_top_count_factor", "corr_part_count_factor", "corr_top_zero_pf", "corr_top_timed_pf",
                   "corr_part_zero_pf", "corr_part_timed_pf", "unknown_zero", "unknown_timed"]
        if args.table:
            table = Path(args.table)
            table.parent.mkdir(parents=True, exist_ok=True)
            with open(table, "w") as stream:
                stream.write(f"# Generated by scripts/grid_droop/glitch.py from {args.cycles}; switched load "
                             f"in pF (transitions times the timer's load)\n")
                stream.write(",".join(columns) + "\n")
                for row in rows:
                    stream.write(",".join(f"{row[name]:.4f}" if isinstance(row[name], float) else str(row[name])
                                          for name in columns) + "\n")

        print(f"{'cycle':>8} {'edge ns':>13} {'offset':>6} {'agree':>7} {'top':>6} {'part':>6} "
              f"{'top pF':>9} {'part pF':>9}")
        for row in rows:
            print(f"{row['cycle']:>8} {row['edge_ns']:>13,.3f} {row['offset']:>+6} {row['agreement']:>7.4f} "
                  f"{row['corr_top_factor']:>6.3f} {row['corr_part_factor']:>6.3f} "
                  f"{row['corr_top_zero_pf']:>9.2f} {row['corr_part_zero_pf']:>9.2f}")
        for row in rows:
            check.figure(f"glitch_top_{row['cycle']}", row["corr_top_factor"])
            check.figure(f"glitch_part_{row['cycle']}", row["corr_part_factor"])
        print(f"counts written to {output}; {time.monotonic() - started:.0f} s in all")
        weakest = min(row["agreement"] for row in rows)
        check.judge("cycle match", weakest >= MIN_AGREEMENT,
                    f"settled state of the timed cycle agrees on {100 * weakest:.2f}% of the pins at worst "
                    f"(at least {100 * MIN_AGREEMENT:g}%)")

    return run_main("glitch", body)


if __name__ == "__main__":
    sys.exit(main())
