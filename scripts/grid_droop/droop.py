#!/usr/bin/env python3
# ============================================================================
# droop.py  -  supply droop of both levels on the extracted grid
# ============================================================================
"""Transient droop of VDD minus VSS at every standard cell of both levels,
on the supply grid extracted from the final layouts, in the busiest cycles
of the full-load epoch."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "checks"))
sys.path.insert(0, str(HERE))
from check_support import CannotRun, need_file  # noqa: E402
from model import RAILS, capacitance_table, load_level, run_transient  # noqa: E402
from network import check_resistances, read_deck, split_at  # noqa: E402

LEVELS = ("corr_part", "corr_top")
COPIES = ("u_part0", "u_part1", "u_part2", "u_part3")
WINDOW_BEFORE, WINDOW_AFTER = 2, 3
BUDGET_SHARE = 0.10
DC_TOLERANCE = 0.05
NEAR_SRAM_UM = 50.0


def log(message):
    print(message, flush=True)


def digest(*paths):
    hashing = hashlib.sha256()
    for path in paths:
        hashing.update(Path(path).read_bytes())
    return hashing.hexdigest()


# ============================================================================
# Extraction
# ============================================================================
def source_points(level):
    """Source points of each rail from the level's sign-off configuration."""
    path = need_file(ROOT / "signoff" / level / "layout.toml", "sign-off layout configuration")
    with open(path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    points = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not entries:
            raise CannotRun(f"{path} gives no power sources for {rail}")
        layers = {entry[0] for entry in entries}
        if len(layers) != 1:
            raise CannotRun(f"{path}: the {rail} sources lie on several layers")
        points[rail] = (layers.pop(), [(float(entry[1]), float(entry[2])) for entry in entries])
    return points


def extract(args, level, def_file, lefs, power, work, cut=None):
    """Decks of both rails, redone only when an input's content changes."""
    folder = work / "decks" / level
    folder.mkdir(parents=True, exist_ok=True)
    points = source_points(level)
    decks = {}
    for rail in RAILS:
        layer, chosen = points[rail]
        sources = folder / f"{rail}.sources"
        sources.write_text("".join(f"{layer} {x} {y}\n" for x, y in chosen))
        stamp = digest(def_file, *lefs, sources, HERE / "extract.tcl", *([power] if power else []))
        stamp = hashlib.sha256((stamp + (cut or "")).encode()).hexdigest()
        deck = folder / f"{rail}{'_cut' if cut else ''}.sp"
        mark = deck.with_suffix(".sha256")
        decks[rail] = deck
        if deck.is_file() and mark.is_file() and mark.read_text().strip() == stamp:
            continue
        # The extraction runs in the deck's folder, so every path is absolute
        env = dict(os.environ, GRID_LEFS=" ".join(str(Path(lef).resolve()) for lef in lefs),
                   GRID_DEF=str(Path(def_file).resolve()), GRID_NET=rail, GRID_VOLTAGE=str(args.dc_voltage),
                   GRID_SOURCES=str(sources.resolve()), GRID_DECK=str(deck.resolve()),
                   GRID_POWER=str(Path(power).resolve()) if power else "", GRID_CUT=cut or "")
        logfile = deck.with_suffix(".log")
        command = args.extractor.split() + [str(HERE / "extract.tcl")]
        with open(logfile, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=folder)
        text = logfile.read_text()
        opens = deck.with_suffix(".open.txt")
        if opens.is_file() and opens.stat().st_size:
            count = opens.read_text().count("violation type")
            raise CannotRun(f"the {level} {rail} grid is open: {count} unconnected shapes or pins, listed in {opens}; "
                            f"it is not solved")
        if result.returncode != 0 or "GRID DONE" not in text:
            errors = [line for line in text.splitlines() if "ERROR" in line or "Error" in line]
            raise CannotRun(f"extraction of {level} {rail} failed ({errors[-1] if errors else 'no done mark'}); "
                            f"see {logfile}")
        check_resistances(text, args.tech_lef)
        mark.write_text(stamp + "\n")
    return decks


# ============================================================================
# Static check against the sign-off's ir check
# ============================================================================
def signoff_drops(report):
    """Worst static drop of each rail, in V, from a sign-off report."""
    data = json.loads(need_file(report, "sign-off report").read_text())
    drops = {}
    for check in data.get("checks", []):
        if check.get("name") != "ir":
            continue
        for item in check.get("items", []):
            text = json.dumps(item)
            for rail in RAILS:
                found = re.search(rf'"{rail}[^"]*"', text)
                value = re.search(r'"(?:drop_v|worst_v|value)":\s*([\d.eE+-]+)', text)
                if found and value and rail not in drops:
                    drops[rail] = float(value.group(1))
    return drops


def ir_logs(run):
    """Worst drop of each rail in V from the sign-off's ir logs."""
    drops = {}
    for rail in RAILS:
        text = need_file(Path(run) / "ir" / f"{rail}.log", "sign-off ir log").read_text()
        found = re.search(r"Worstcase IR drop\s*:\s*([\d.eE+-]+)\s*V", text)
        if not found:
            raise CannotRun(f"{run}/ir/{rail}.log has no worst-case drop")
        drops[rail] = float(found.group(1))
    return drops


def dc_check(level_model, run):
    """Static drop of each rail with the deck's own sink currents, which are
    the sign-off's window power at its voltage."""
    currents = np.zeros(level_model.size)
    for rail in RAILS:
        for instance, pin, node, current in level_model.networks[rail].sinks:
            unknown = level_model.unknown(rail, node)
            if unknown >= 0:
                currents[unknown] += current
    solution = level_model.dc_drop(currents)
    expected = ir_logs(run)
    rows = []
    for rail in RAILS:
        pins = [level_model.unknown(rail, node) for _, _, node, _ in level_model.networks[rail].sinks]
        pins = [pin for pin in pins if pin >= 0]
        worst = float(solution[pins].max())
        rows.append((rail, worst, expected[rail], worst / expected[rail] - 1.0))
    return rows


# ============================================================================
# Activity, timing and SRAMs
# ============================================================================
def plain(name):
    return name.replace("\\", "")


def read_windows(path):
    """Timing window of each pin: early, late and transition in ns, split by
    rise and fall where the table gives them."""
    windows = {}
    with open(need_file(path, "timing window table")) as stream:
        rows = csv.reader((line for line in stream if not line.startswith("#")), delimiter="\t")
        header = next(rows)
        column = {name: index for index, name in enumerate(header)}
        for name in ("instance", "pin", "role", "early_ns", "late_ns", "transition_ns", "flag"):
            if name not in column:
                raise CannotRun(f"{path} has no column {name}")
        for row in rows:
            def number(key):
                value = row[column[key]] if key in column else "-"
                return float(value) if value not in ("-", "") else None
            windows[(plain(row[column["instance"]]), row[column["pin"]])] = {
                "role": row[column["role"]], "early": number("early_ns"), "late": number("late_ns"),
                "rise_early": number("early_rise_ns"), "rise_late": number("late_rise_ns"),
                "fall_early": number("early_fall_ns"), "fall_late": number("late_fall_ns"),
                "transition": number("transition_ns") or 0.0, "access": number("access_ns"),
                "flag": row[column["flag"]]}
    if not windows:
        raise CannotRun(f"{path} holds no pin")
    return windows


def read_srams(path):
    table = {}
    with open(need_file(path, "SRAM supply table")) as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            table[row["macro"]] = {"c": float(row["c_supply_pf"]) * 1e-12, "read": float(row["e_read_pj"]) * 1e-12,
                                   "write": float(row["e_write_pj"]) * 1e-12, "access": float(row["t_access_ns"])}
    if not table:
        raise CannotRun(f"{path} holds no SRAM")
    return table


def read_glitch(path, activity):
    """Timed and zero-delay transition counts of each output pin in each
    simulated cycle, and each group's factor: the load-weighted ratio."""
    data = np.load(need_file(path, "glitch counts"), allow_pickle=False)
    cycles = {}
    copies = data["copy"]
    instances = np.array([plain(name) for name in data["instance"]])
    pins = data["pin"]
    load = data["load_pf"]
    for row, bench in enumerate(data["cycles"]):
        zero, timed = data["zero"][row].astype(float), data["timed"][row].astype(float)
        groups = {}
        for group in ("top",) + COPIES:
            chosen = np.nonzero(copies == ("" if group == "top" else group))[0]
            if not len(chosen):
                raise CannotRun(f"{path} holds no pin of {group}")
            switched = float((zero[chosen] * load[chosen]).sum())
            factor = float((timed[chosen] * load[chosen]).sum()) / switched if switched > 0 else 1.0
            table = {(instances[k], pins[k]): (zero[k], timed[k]) for k in chosen if zero[k] or timed[k]}
            extra = {key for key, (z, t) in table.items() if z == 0 and t > 0}
            groups[group] = {"factor": factor, "pins": table, "extra_keys": extra}
        cycles[int(bench)] = groups
    edges = activity.window_edge
    bench_offset = int(np.round(activity.window_bench_cycle[0] - activity.window_index[0]))
    del edges
    return {"cycles": cycles, "bench_offset": bench_offset, "path": str(path)}


class Activity:
    """The events file of the activity script."""

    def __init__(self, path):
        data = np.load(need_file(path, "activity events"), allow_pickle=False)
        self.path = path
        self.period = float(data["period_ns"])
        self.voltage = float(data["voltage_v"])
        self.window_index = data["window_index"]
        self.window_edge = data["window_edge_ns"]
        self.window_bench_cycle = data["window_bench_cycle"]
        self.rise, self.fall = data["rise"], data["fall"]
        self.signal_instance = data["signal_instance"]
        self.signal_pin = data["signal_pin"]
        self.signal_role = data["signal_role"]
        self.q_rise = data["q_rise_C"]
        self.q_internal = data["q_internal_C"]
        self.names = np.array([plain(name) for name in data["instance_name"]])
        self.masters = data["instance_master"]
        self.groups = data["instance_level"]
        self.kinds = data["instance_kind"]
        self.boxes = data["instance_box_um"]
        self.leakage = data["leakage_A"]
        self.even = data["q_even_C"]
        self.mean = data["q_mean_C"]
        self.access_index = data["sram_access_index"]
        self.access_instance = data["sram_access_instance"]
        self.access_kind = data["sram_access_kind"]
        self.row_of = {int(cycle): row for row, cycle in enumerate(self.window_index)}

    def local(self, index, group):
        """Name of an instance inside its own level."""
        name = self.names[index]
        return name.split("/", 1)[1] if group != "top" else name


def scenario_pulses(activity, windows, srams, group, level_model, cycle, step_s, options, full=False):
    """Pulses (unknown, start s, end s, charge C) of one group's cells over
    the window of a cycle, with time 0 at the rising edge two cycles ahead."""
    period = activity.period
    rows = []
    for offset in range(-WINDOW_BEFORE, WINDOW_AFTER + 1):
        row = activity.row_of.get(cycle + offset)
        if row is None:
            raise CannotRun(f"the events file lacks cycle {cycle + offset} of the window of cycle {cycle}")
        rows.append((offset + WINDOW_BEFORE, row))
    signals = np.nonzero(activity.groups[activity.signal_instance] == group)[0]
    pulses, defaulted = [], 0
    scale = options.get("width_scale", 1.0)
    glitch = options.get("glitch", {})
    if glitch:
        keys = glitch["extra_keys"]
        glitch = dict(glitch, extra=np.array([
            (activity.local(activity.signal_instance[signal], group), activity.signal_pin[signal]) in keys
            for signal in signals], dtype=bool))

    def place(instance, pin, half, kind, role="output"):
        nonlocal defaulted
        window = windows.get((instance, pin))
        if window is None and role == "input":
            # An inverted input of a gate (nand2b's A_N) switches the gate's
            # own inverter just ahead of its output, so the output's window
            # stands in.
            window = windows.get((instance, "*output"))
        early = late = None
        if window:
            if kind == "rise" and window["rise_early"] is not None:
                early, late = window["rise_early"], window["rise_late"]
            elif kind == "fall" and window["fall_early"] is not None:
                early, late = window["fall_early"], window["fall_late"]
            else:
                early, late = window["early"], window["late"]
        if early is None or late is None:
            defaulted += 1
            early, late = half * period / 2, (half + 1) * period / 2
            transition = 0.0
        else:
            transition = window["transition"]
            if half == 1 and early < period / 2 and kind != "fall":
                early, late = early + period / 2, late + period / 2
        width = max(late + transition - early, 0.01) * scale
        return early * 1e-9, (early * 1e-9 + width * 1e-9)

    cache = {}
    for slot, row in rows:
        base = slot * period * 1e-9
        for half in (0, 1):
            rise = activity.rise[row, half, signals].astype(np.float64)
            fall = activity.fall[row, half, signals].astype(np.float64)
            busy = (rise > 0) | (fall > 0)
            if glitch and slot == WINDOW_BEFORE and half == 0:
                busy |= glitch["extra"]
            busy = np.nonzero(busy)[0]
            for local in busy:
                signal = signals[local]
                instance_index = activity.signal_instance[signal]
                name = activity.local(instance_index, group)
                node_name = activity.names[instance_index] if full else name
                pins = cache.get(node_name)
                if pins is None:
                    pins = cache[node_name] = (level_model.pin_unknowns("VDD", node_name),
                                               level_model.pin_unknowns("VSS", node_name))
                if pins[0] is None or pins[1] is None:
                    raise CannotRun(f"{group} cell {name} has no supply pin in the {level_model.name} network")
                pin = activity.signal_pin[signal]
                role = activity.signal_role[signal]
                r, f = rise[local], fall[local]
                factor = 1.0
                if glitch and role != "clock":
                    factor = glitch["factor"]
                    if slot == WINDOW_BEFORE and role == "output":
                        counted = glitch["pins"].get((name, pin))
                        if counted is not None:
                            zero, timed = counted
                            if zero > 0:
                                factor = timed / zero
                            elif timed > 0 and half == 0:
                                r, f, factor = r + timed / 2, f + timed / 2, 1.0
                if role.startswith("sram"):
                    continue
                if role == "input":
                    charge = (r + f) * activity.q_internal[signal] * factor
                    if charge:
                        start, end = place(name, pin, half, "output", role)
                        pulses += [(pins[0][0], base + start, base + end, charge),
                                   (pins[1][0], base + start, base + end, charge)]
                    continue
                if role == "clock":
                    for kind, count in (("rise", r), ("fall", f)):
                        if count:
                            start, end = place(name, pin, half, kind)
                            charge = count * activity.q_internal[signal]
                            pulses += [(pins[0][0], base + start, base + end, charge),
                                       (pins[1][0], base + start, base + end, charge)]
                    continue
                start, end = place(name, pin, half, "output")
                internal = (r + f) * activity.q_internal[signal] * factor
                drawn = r * activity.q_rise[signal] * factor + internal
                returned = f * activity.q_rise[signal] * factor + internal
                if drawn:
                    pulses.append((pins[0][0], base + start, base + end, drawn))
                if returned:
                    pulses.append((pins[1][0], base + start, base + end, returned))

        # SRAM accesses, each at the clock pin's arrival over the access time
        chosen = np.nonzero(activity.access_index == activity.window_index[row])[0]
        for access in chosen:
            instance_index = activity.access_instance[access]
            if activity.groups[instance_index] != group:
                continue
            name = activity.local(instance_index, group)
            node_name = activity.names[instance_index] if full else name
            sram = srams.get(activity.masters[instance_index])
            if sram is None:
                raise CannotRun(f"the SRAM table has no {activity.masters[instance_index]}")
            vdd, vss = level_model.pin_unknowns("VDD", node_name), level_model.pin_unknowns("VSS", node_name)
            if vdd is None or vss is None:
                raise CannotRun(f"SRAM {node_name} has no supply pin in the {level_model.name} network")
            clock = windows.get((name, "A_CLK")) or windows.get((name, "B_CLK"))
            arrival = clock["rise_early"] if clock and clock["rise_early"] is not None else 0.0
            start = base + arrival * 1e-9
            end = start + sram["access"] * 1e-9 * scale
            charge = sram[str(activity.access_kind[access])] / activity.voltage
            for node in vdd:
                pulses.append((node, start, end, charge / len(vdd)))
            for node in vss:
                pulses.append((node, start, end, charge / len(vss)))
    return np.array(pulses, dtype=np.float64).reshape(-1, 4), defaulted


def steady_currents(activity, group, level_model, srams, full=False):
    """Constant current (leakage and energy with no sampled change) and the
    epoch's mean current of a group's instances, on both rails."""
    steady = np.zeros(level_model.size)
    mean = np.zeros(level_model.size)
    period_s = activity.period * 1e-9
    chosen = np.nonzero(activity.groups == group)[0]
    for index in chosen:
        name = activity.names[index] if full else activity.local(index, group)
        vdd, vss = level_model.pin_unknowns("VDD", name), level_model.pin_unknowns("VSS", name)
        if vdd is None or vss is None:
            raise CannotRun(f"{group} instance {name} has no supply pin in the {level_model.name} network")
        constant = activity.leakage[index] + activity.even[index] / period_s
        average = activity.mean[index] / period_s
        for nodes in (vdd, vss):
            for node in nodes:
                if node >= 0:
                    steady[node] += constant / len(nodes)
                    mean[node] += average / len(nodes)
    return steady, mean


# ============================================================================
# Levels
# ============================================================================
def placement(def_file, names):
    """Origin and orientation of each named instance in a DEF."""
    text = need_file(def_file, "DEF").read_text(errors="replace")
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    found = {}
    for name in names:
        match = re.search(rf"^\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          text, re.M)
        if not match:
            raise CannotRun(f"{def_file} places no {name}")
        found[name] = (int(match.group(1)) / scale, int(match.group(2)) / scale, match.group(3))
    return found


def macro_size(lef, name):
    text = need_file(lef, "LEF").read_text()
    found = re.search(rf"^MACRO\s+{re.escape(name)}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not found:
        raise CannotRun(f"{lef} has no SIZE for {name}")
    return float(found.group(1)), float(found.group(2))


def to_top(point, origin, size):
    x, y = point
    left, bottom, orient = origin
    width, height = size
    if orient == "N":
        return left + x, bottom + y
    if orient == "FN":
        return left + width - x, bottom + y
    if orient == "FS":
        return left + x, bottom + height - y
    if orient == "S":
        return left + width - x, bottom + height - y
    raise CannotRun(f"orientation {orient} of a partition copy is not handled")


def build_levels(args, decks):
    """The partition, and the top with each copy's feed points split into
    its TopMetal1 pin straps and its own star of links dropped."""
    from model import Level  # noqa: E402

    part_points = source_points("corr_part")
    part_networks, part_sources = {}, {}
    for rail in RAILS:
        network = read_deck(decks["corr_part"][rail])
        layer, points = part_points[rail]
        part_sources[rail] = network.sources(layer, points)
        loose = network.unconnected(part_sources[rail])
        if len(loose):
            where = network.xy[loose[0]]
            raise CannotRun(f"corr_part {rail}: {len(loose)} nodes are joined to no source, the first at "
                            f"({where[0]:.2f}, {where[1]:.2f}) um on {network.layers[loose[0]]}; the grid is open")
        part_networks[rail] = network
    part = Level("corr_part", part_networks, part_sources)

    top_points = source_points("corr_top")
    origins = placement(args.top_def, COPIES)
    size = macro_size(args.part_lef, "corr_part")
    top_networks, top_sources, feeds = {}, {}, {}
    for rail in RAILS:
        network = read_deck(decks["corr_top"][rail])
        layer, points = top_points[rail]
        top_sources[rail] = network.sources(layer, points)
        loose = network.unconnected(top_sources[rail])
        if len(loose):
            where = network.xy[loose[0]]
            raise CannotRun(f"corr_top {rail}: {len(loose)} nodes are joined to no source, the first at "
                            f"({where[0]:.2f}, {where[1]:.2f}) um on {network.layers[loose[0]]}; the grid is open")
        feed_layer, feed_points = part_points[rail]
        for copy in COPIES:
            feeds[(copy, rail)] = [split_at(network, feed_layer, *to_top(point, origins[copy], size))
                                   for point in feed_points]
        top_networks[rail] = network
    top = Level("corr_top", top_networks, top_sources, dropped_pins=set(COPIES))
    feed_unknowns = {key: [top.unknown(key[1], node) for node in nodes] for key, nodes in feeds.items()}
    return part, top, feed_unknowns, origins, size


def source_taps(level_model):
    """For each source node, its links into the free network, so that the
    solver reports the current through it."""
    taps = []
    for rail in RAILS:
        network = level_model.networks[rail]
        for source in level_model.sources[rail]:
            links = []
            for mine, other in ((network.first, network.second), (network.second, network.first)):
                for k in np.nonzero(mine == source)[0]:
                    unknown = level_model.unknown(rail, other[k])
                    if unknown >= 0:
                        links.append((unknown, float(network.conductance[k])))
            if not links:
                raise CannotRun(f"source node {network.names[source]} of {level_model.name} joins no grid node")
            taps.append(links)
    return taps


def standard_cells(activity_kinds, level_model, def_cells):
    """Every standard cell of a level with its VDD and VSS unknowns. Fill
    cells hold no device and draw nothing, so the extraction hangs no pin
    of theirs on the network."""
    names, pairs = [], []
    for cell in def_cells:
        if cell["kind"] in ("macro", "fill"):
            continue
        vdd, vss = level_model.pin_unknowns("VDD", cell["name"]), level_model.pin_unknowns("VSS", cell["name"])
        if vdd is None or vss is None:
            raise CannotRun(f"standard cell {cell['name']} has no supply pin in the {level_model.name} network")
        names.append(cell)
        pairs.append((vdd[0], vss[0]))
    return names, pairs


# ============================================================================
# Runs
# ============================================================================
def solver(work):
    """The transient solver, built from its source when that changes."""
    source = HERE / "transient.cpp"
    binary = work / "bin" / "transient"
    stamp = binary.with_suffix(".sha256")
    expected = digest(source)
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == expected:
        return binary
    binary.parent.mkdir(parents=True, exist_ok=True)
    compiler = os.environ.get("CXX", "g++")
    result = subprocess.run([compiler, "-O3", "-DNDEBUG", "-fopenmp", "-std=c++17", "-I/usr/include/eigen3",
                             "-o", str(binary), str(source)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"the transient solver does not build: {result.stderr.strip()[-300:]}")
    stamp.write_text(expected + "\n")
    return binary


class Study:
    """Everything that one set of runs shares."""

    def __init__(self, args, activity, windows, srams, part, top, feeds, part_cells, top_cells, capacitance):
        self.args, self.activity, self.windows, self.srams = args, activity, windows, srams
        self.part, self.top, self.feeds = part, top, feeds
        self.part_cells, self.top_cells = part_cells, top_cells
        self.capacitance = capacitance
        self.period = activity.period
        self.binary = solver(Path(args.work))
        self.glitch = read_glitch(args.glitch, activity) if args.glitch else None

    def options(self, cycle, group, options):
        """Scenario options with the glitch counts of the cycle, if it was
        simulated with delays."""
        options = dict(options or {})
        if self.glitch is None or options.get("no_glitch"):
            return options
        bench = int(cycle) + self.glitch["bench_offset"]
        found = self.glitch["cycles"].get(bench)
        if found is None:
            raise CannotRun(f"the glitch table has no bench cycle {bench} (epoch cycle {cycle})")
        options["glitch"] = found[group]
        return options

    def steps(self, step_s):
        return int(round((WINDOW_BEFORE + WINDOW_AFTER + 1) * self.period * 1e-9 / step_s))

    def partition_runs(self, tag, pairs, step_s, farads, options=None):
        """One scenario a (cycle, copy) pair on the partition, fed at its
        sign-off source points."""
        options = options or {}
        scenarios, defaulted = [], 0
        steady_mean = {}
        for cycle, copy in pairs:
            pulses, missing = scenario_pulses(self.activity, self.windows[copy], self.srams, copy, self.part,
                                              cycle, step_s, self.options(cycle, copy, options))
            defaulted += missing
            scenarios.append({"pulses": pulses})
        for copy in sorted({copy for _, copy in pairs}):
            steady_mean[copy] = steady_currents(self.activity, copy, self.part, self.srams)
        steps = self.steps(step_s)
        outputs = {}
        copies = sorted({copy for _, copy in pairs})
        threads = max(1, self.args.threads // len(copies))

        def run(copy):
            chosen = [index for index, pair in enumerate(pairs) if pair[1] == copy]
            results, start = run_transient(
                self.binary, Path(self.args.work) / "runs" / f"{tag}_{copy}", self.part,
                self.part.capacitance(farads), steady_mean[copy][1], steady_mean[copy][0], self.part_cells,
                [scenarios[index] for index in chosen], step_s, steps, taps=source_taps(self.part),
                threads=threads, log=Path(self.args.work) / "runs" / f"{tag}_{copy}.log",
                block=max(1, min(8, -(-len(chosen) // threads))))
            return chosen, results, start

        from concurrent.futures import ThreadPoolExecutor
        with ThreadPoolExecutor(len(copies)) as pool:
            for chosen, results, start in pool.map(run, copies):
                for index, result in zip(chosen, results):
                    result["start"] = start
                    outputs[pairs[index]] = result
        return outputs, defaulted

    def top_runs(self, tag, cycles, step_s, farads, partition_results, options=None):
        """One scenario a cycle on the top, each copy drawing at its feed
        points the currents of its own partition run of that cycle."""
        options = options or {}
        steps = self.steps(step_s)
        steady, mean = steady_currents(self.activity, "top", self.top, self.srams)
        taps_per_rail = {rail: len(self.part.sources[rail]) for rail in RAILS}
        scenarios, defaulted = [], 0
        monitor = []
        for copy in COPIES:
            for rail in RAILS:
                monitor += self.feeds[(copy, rail)]
        mean = mean.copy()
        for cycle in cycles:
            pulses, missing = scenario_pulses(self.activity, self.windows["top"], self.srams, "top", self.top,
                                              cycle, step_s, self.options(cycle, "top", options))
            defaulted += missing
            nodes, waves = [], []
            for copy in COPIES:
                result = partition_results[(cycle, copy)]
                column = 0
                for rail in RAILS:
                    for unknown in self.feeds[(copy, rail)]:
                        nodes.append(unknown)
                        waves.append(result["tap"][:, column])
                        column += 1
                if column != result["tap"].shape[1] or column != sum(taps_per_rail.values()):
                    raise CannotRun(f"the partition run of {copy} has {result['tap'].shape[1]} taps, not {column}")
            scenarios.append({"pulses": pulses, "wave_nodes": nodes, "waves": np.array(waves)})

        # The copies' mean draw at their feed points joins the top's mean
        first = partition_results[(cycles[0], COPIES[0])]
        for copy in COPIES:
            result = partition_results[(cycles[0], copy)]
            column = 0
            for rail in RAILS:
                for unknown in self.feeds[(copy, rail)]:
                    mean[unknown] += float(result["tap"][0, column])
                    column += 1
        del first
        results, start = run_transient(
            self.binary, Path(self.args.work) / "runs" / f"{tag}_top", self.top, self.top.capacitance(farads),
            mean, steady, self.top_cells, scenarios, step_s, steps, monitor=monitor, threads=self.args.threads,
            log=Path(self.args.work) / "runs" / f"{tag}_top.log",
            block=max(1, min(8, -(-len(cycles) // self.args.threads))))
        return dict(zip(cycles, results)), defaulted

    def partition_figure(self, part_result, top_result, copy):
        """Worst droop of a copy's cells over time, with the top's drop at
        the copy's feed points added: the worst VDD point and the worst VSS
        point at each step, which bounds the response of the copy's grid."""
        offset = COPIES.index(copy) * sum(len(self.feeds[(copy, rail)]) for rail in RAILS)
        count_vdd = len(self.feeds[(copy, "VDD")])
        count_vss = len(self.feeds[(copy, "VSS")])
        monitor = top_result["monitor"]
        vdd = monitor[:, offset:offset + count_vdd].max(axis=1)
        vss = monitor[:, offset + count_vdd:offset + count_vdd + count_vss].max(axis=1)
        total = part_result["worst"] + vdd + vss
        step = int(np.argmax(total))
        return {"droop": float(total[step]), "step": step, "own": float(part_result["worst"][step]),
                "top_vdd": float(vdd[step]), "top_vss": float(vss[step]),
                "cell": int(part_result["worst_cell"][step])}


def from_top(point, origin, size):
    """Partition coordinates of a top point inside a copy."""
    x, y = point
    left, bottom, orient = origin
    width, height = size
    if orient == "N":
        return x - left, y - bottom
    if orient == "FN":
        return left + width - x, y - bottom
    if orient == "FS":
        return x - left, bottom + height - y
    if orient == "S":
        return left + width - x, bottom + height - y
    raise CannotRun(f"orientation {orient} of a partition copy is not handled")


def joined_level(decks, origins, size):
    """The top's grid and the four copies' grids as one network a rail. The
    copies' TopMetal1 straps replace the top's model of their pin shapes,
    and each of the top's TopVia2 landings on them joins the copy's strap
    at the same place."""
    from model import Level  # noqa: E402
    from network import combine, link, remove_links  # noqa: E402

    top_points = source_points("corr_top")
    networks, sources, excluded = {}, {}, {}
    for rail in RAILS:
        top = read_deck(decks["corr_top"][rail])
        layer, points = top_points[rail]
        top_sources = top.sources(layer, points)
        parts = [(top, "", None)]
        landings = []
        drop = np.zeros(len(top.conductance), dtype=bool)
        isolated = []
        copies = []
        for copy in COPIES:
            left, bottom, _ = origins[copy]
            inside = ((top.layers == "TopMetal1") & ~top.is_pin & ~top.is_source
                      & (top.xy[:, 0] > left) & (top.xy[:, 0] < left + size[0])
                      & (top.xy[:, 1] > bottom) & (top.xy[:, 1] < bottom + size[1]))
            strap = inside[top.first] & inside[top.second]
            drop |= strap
            upper = top.layers == "TopMetal2"
            via = (inside[top.first] & upper[top.second]) | (inside[top.second] & upper[top.first])
            landed = np.zeros(top.size, dtype=bool)
            landed[top.first[via & inside[top.first]]] = True
            landed[top.second[via & inside[top.second]]] = True
            isolated += list(np.nonzero(inside & ~landed)[0])
            part = read_deck(decks["corr_part"][rail])
            part.is_source[:] = False
            joins = []
            for node in np.nonzero(landed)[0]:
                local = from_top(top.xy[node], origins[copy], size)
                joins.append((int(node), split_at(part, "TopMetal1", *local)))
            copies.append((copy, part, joins))
        remove_links(top, drop)
        offset = top.size
        for copy, part, joins in copies:
            origin = origins[copy]
            parts.append((part, copy + ":", lambda xy, origin=origin: np.array(
                [to_top(point, origin, size) for point in xy]) if len(xy) else xy))
            landings.append([(a, b + offset) for a, b in joins])
            offset += part.size
        joined = combine(parts)
        for pairs in landings:
            for a, b in pairs:
                link(joined, a, b)
        networks[rail], sources[rail], excluded[rail] = joined, top_sources, isolated
    return Level("joined", networks, sources, dropped_pins=set(COPIES), excluded=excluded)


# ============================================================================
# Inputs
# ============================================================================
def power_file(run, path, extra=None):
    """Instance power of a sign-off run's window, as the extraction reads it."""
    table = need_file(Path(run) / "power" / "instances.tsv", "sign-off instance power")
    total = 0.0
    with open(table) as stream, open(path, "w") as out:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            watts = float(row["total_w"])
            total += watts
            out.write(f"{row['instance']} {watts:.9e}\n")
        for name, watts in (extra or {}).items():
            out.write(f"{name} {watts:.9e}\n")
    return total


def read_selection(path):
    rows = []
    with open(need_file(path, "cycle selection")) as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            rows.append(row)
    if not rows:
        raise CannotRun(f"{path} selects no cycle")
    return rows


def group_windows(windows):
    """Windows of each group by its own instance names. Each instance's first
    timed output is also kept under the pin name '*output'."""
    grouped = {group: {} for group in ("top",) + COPIES}
    for (instance, pin), window in windows.items():
        head, _, rest = instance.partition("/")
        group, name = (head, rest) if rest and head in COPIES else ("top", instance)
        grouped[group][(name, pin)] = window
        if window["role"] == "output" and window["early"] is not None and window["late"] is not None:
            grouped[group].setdefault((name, "*output"), window)
    return grouped


def farads_of(def_cells, table, srams, leave_out=()):
    values, missing = {}, set()
    for cell in def_cells:
        if cell["name"] in leave_out:
            continue
        if cell["kind"] == "macro":
            if cell["master"] in srams:
                values[cell["name"]] = srams[cell["master"]]["c"]
            continue
        if cell["kind"] == "fill":
            continue
        if cell["master"] not in table:
            missing.add(cell["master"])
            continue
        values[cell["name"]] = table[cell["master"]]
    if missing:
        raise CannotRun(f"the capacitance table lacks {', '.join(sorted(missing))}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--part-lef", required=True, help="the partition's abstract, for the top")
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-run", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--events", required=True, help="events file of the activity script")
    parser.add_argument("--selection", required=True, help="cycle selection of the activity script")
    parser.add_argument("--timing", required=True, help="timing windows of the flat top")
    parser.add_argument("--srams", required=True, help="SRAM supply table")
    parser.add_argument("--capacitance", required=True, help="cells' supply capacitance table")
    parser.add_argument("--glitch", help="glitch factors of the simulated cycles")
    parser.add_argument("--extractor", required=True, help="command that runs extract.tcl")
    parser.add_argument("--dc-voltage", type=float, default=1.2, help="supply of the sign-off's ir check")
    parser.add_argument("--step-ps", type=float, default=10.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", default="", help="comma list of parts to run (dc, base, checks, cases)")
    parser.add_argument("--cycles", help="comma list of epoch cycles to run instead of the selection")
    parser.add_argument("--tap-cut", default="TopMetal2 19.0 5.0 41.0 28.5",
                        help="layer and box in um that cut one supply tap of the top")
    parser.add_argument("--open-cut", default="Metal5 897.60 574.56 1583.09 794.33",
                        help="layer and box in um that open the straps over one of the partition's SRAMs")
    parser.add_argument("--short-strips", action="store_true",
                        help="sensitivity: the extractor's narrow Metal1 pin strips at the pin links' resistance")
    parser.add_argument("--resume", action="store_true", help="take the baseline from an earlier run's work folder")
    parser.add_argument("--resume-any", action="store_true", help="with --resume, even if droop.py has changed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    started = time.monotonic()
    if args.short_strips:
        import network  # noqa: E402
        network.SHORT_STRIPS = True
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    parts = set(filter(None, args.only.split(","))) or {"dc", "spice", "base", "checks", "cases", "joined"}
    results = {"generated_by": "scripts/grid_droop/droop.py"}

    # Extraction
    sys.path.insert(0, str(ROOT / "scripts"))
    from supply_droop import read_def, read_lefs  # noqa: E402
    part_power = work / "corr_part.power"
    part_total = power_file(args.part_run, part_power)
    top_power = work / "corr_top.power"
    power_file(args.top_run, top_power, {copy: part_total for copy in COPIES})
    decks = {"corr_part": extract(args, "corr_part", args.part_def, args.lef, part_power, work),
             "corr_top": extract(args, "corr_top", args.top_def, args.lef + [args.part_lef], top_power, work)}
    log(f"{time.monotonic() - started:.0f} s: decks extracted")

    # Static drop against the sign-off's ir check
    if "dc" in parts:
        rows = []
        for level, run in (("corr_part", args.part_run), ("corr_top", args.top_run)):
            level_model = load_level(level, decks[level], source_points(level))
            for rail, model_drop, signoff_drop, error in dc_check(level_model, run):
                rows.append({"level": level, "rail": rail, "model_mv": 1e3 * model_drop,
                             "signoff_mv": 1e3 * signoff_drop, "error": error})
                log(f"DC {level} {rail}: {1e3 * model_drop:.3f} mV against the sign-off's {1e3 * signoff_drop:.3f} mV "
                    f"({100 * error:+.1f}%)")
            del level_model
        results["dc"] = rows
        (work / "results_dc.json").write_text(json.dumps(rows, indent=1))
        bad = [row for row in rows if abs(row["error"]) > DC_TOLERANCE]
        if bad:
            raise CannotRun(f"the model misses the sign-off's static drop by more than {100 * DC_TOLERANCE:.0f}% "
                            f"({bad[0]['level']} {bad[0]['rail']}: {100 * bad[0]['error']:+.1f}%)")

    if not parts & {"base", "checks", "cases", "joined", "spice"}:
        return 0

    # Models
    activity = Activity(args.events)
    selection = read_selection(args.selection)
    windows = group_windows(read_windows(args.timing))
    srams = read_srams(args.srams)
    table = capacitance_table(args.capacitance)
    macros, sites = read_lefs(args.lef + [args.part_lef])
    _, part_core, part_def = read_def(args.part_def, macros, sites)
    _, top_core, top_def = read_def(args.top_def, macros, sites)
    part, top, feeds, origins, size = build_levels(args, decks)
    part_named, part_cells = standard_cells(None, part, part_def)
    top_named, top_cells = standard_cells(None, top, top_def)
    part_farads = farads_of(part_def, table, srams)
    top_farads = farads_of(top_def, table, srams)
    study = Study(args, activity, windows, srams, part, top, feeds, part_cells, top_cells, None)
    log(f"{time.monotonic() - started:.0f} s: models of {part.size:,} and {top.size:,} unknowns, "
        f"{len(part_cells):,} and {len(top_cells):,} standard cells")
    step_s = args.step_ps * 1e-12
    cycles = sorted({int(row["index"]) for row in selection})
    if args.cycles:
        cycles = [int(value) for value in args.cycles.split(",")]
    pairs = [(cycle, copy) for cycle in cycles for copy in COPIES]
    state = {"study": study, "selection": selection, "cycles": cycles, "pairs": pairs, "part_named": part_named,
             "top_named": top_named, "part_farads": part_farads, "top_farads": top_farads, "activity": activity,
             "step_s": step_s, "origins": origins, "size": size, "part_core": part_core, "top_core": top_core,
             "part_def": part_def, "top_def": top_def,
             "sram_names": {level: {cell["name"] for cell in cells if cell["master"] in srams}
                            for level, cells in (("corr_part", part_def), ("corr_top", top_def))},
             "sram_boxes": {level: {cell["name"]: (cell["x"], cell["y"], cell["x"] + cell["width"],
                                                   cell["y"] + cell["height"])
                                    for cell in cells if cell["master"] in srams}
                            for level, cells in (("corr_part", part_def), ("corr_top", top_def))}}

    if "spice" in parts:
        spice = spice_check(state, args, log)
        (work / "results_spice.json").write_text(json.dumps(spice, indent=1))
        if parts == {"spice"}:
            return 0

    # Baseline, kept so that a later part can be run again from it
    import pickle
    kept = work / "base_results.pickle"
    stamp = hashlib.sha256(json.dumps([cycles, args.step_ps, str(args.events), str(args.glitch),
                                       digest(HERE / "droop.py"), digest(HERE / "transient.cpp")]).encode()).hexdigest()
    if args.resume and kept.is_file():
        with open(kept, "rb") as stream:
            saved = pickle.load(stream)
        if saved["stamp"] != stamp and not args.resume_any:
            raise CannotRun(f"{kept} was made from other inputs; run without --resume")
        part_results, top_results = saved["part"], saved["top"]
        missing_part, missing_top = saved["missing"]
        log(f"{time.monotonic() - started:.0f} s: baseline taken from {kept}")
    else:
        part_results, missing_part = study.partition_runs("base", pairs, step_s, part_farads)
        log(f"{time.monotonic() - started:.0f} s: {len(pairs)} partition runs")
        top_results, missing_top = study.top_runs("base", cycles, step_s, top_farads, part_results)
        log(f"{time.monotonic() - started:.0f} s: {len(cycles)} top runs")
        with open(kept, "wb") as stream:
            pickle.dump({"stamp": stamp, "part": part_results, "top": top_results,
                         "missing": (missing_part, missing_top)}, stream)
    summary = summarise(state, part_results, top_results)
    summary["defaulted_windows"] = {"partition": missing_part, "top": missing_top}
    summary["selection"] = selection
    (work / "results_base.json").write_text(json.dumps(summary, indent=1))
    log(json.dumps(summary["worst"], indent=1))
    np.savez_compressed(work / "maps.npz", **{
        f"top_{cycle}": top_results[cycle]["cell_max"] for cycle in cycles}, **{
        f"part_{cycle}_{copy}": part_results[(cycle, copy)]["cell_max"] for cycle, copy in pairs})

    if "checks" in parts:
        checks = run_checks(state, part_results, top_results, summary, log)
        (work / "results_checks.json").write_text(json.dumps(checks, indent=1))
        log(f"{time.monotonic() - started:.0f} s: checks")
    if "cases" in parts:
        cases = failing_cases(args, state, decks, part_results, top_results, log)
        (work / "results_cases.json").write_text(json.dumps(cases, indent=1))
        log(f"{time.monotonic() - started:.0f} s: failing cases")
    if "joined" in parts:
        joined = joined_check(state, decks, part_results, top_results, summary, log)
        (work / "results_joined.json").write_text(json.dumps(joined, indent=1))
        log(f"{time.monotonic() - started:.0f} s: joined run")
    log(f"{time.monotonic() - started:.0f} s in all")
    return 0


def near(cells, box, reach):
    left, bottom, right, top = box
    return [index for index, cell in enumerate(cells)
            if cell["x"] + cell["width"] > left - reach and cell["x"] < right + reach
            and cell["y"] + cell["height"] > bottom - reach and cell["y"] < top + reach]


def run_checks(state, part_results, top_results, summary, log_to):
    """Step halving, half-width pulses, SRAM capacitance and the joined run,
    on the worst cycles of the baseline."""
    study, step_s = state["study"], state["step_s"]
    checks = {}
    worst_top = summary["worst"]["corr_top"]
    worst_part = summary["worst"]["corr_part"]
    cycles = sorted({worst_top["cycle"], worst_part["cycle"]})
    pairs = [(cycle, copy) for cycle in cycles for copy in COPIES]

    def figures(part_runs, top_runs):
        top_figure = max(1e3 * float(top_runs[cycle]["worst"].max()) for cycle in cycles)
        part_figure = max(1e3 * study.partition_figure(part_runs[pair], top_runs[pair[0]], pair[1])["droop"]
                          for pair in pairs)
        return {"corr_top": top_figure, "corr_part": part_figure}

    base = figures(part_results, top_results)
    checks["base"] = base

    # Half the step
    part_half, _ = study.partition_runs("half_step", pairs, step_s / 2, state["part_farads"])
    top_half, _ = study.top_runs("half_step", cycles, step_s / 2, state["top_farads"], part_half)
    checks["half_step"] = figures(part_half, top_half)
    log_to(f"half step: {checks['half_step']} against {base}")

    # Pulses at half their width
    options = {"width_scale": 0.5}
    part_narrow, _ = study.partition_runs("half_width", pairs, step_s, state["part_farads"], options)
    top_narrow, _ = study.top_runs("half_width", cycles, step_s, state["top_farads"], part_narrow, options)
    checks["half_width"] = figures(part_narrow, top_narrow)
    log_to(f"half width: {checks['half_width']}")

    # SRAM capacitance left out
    srams = state["study"].srams
    bare = {name: 0.0 if name in state["sram_names"]["corr_part"] else value
            for name, value in state["part_farads"].items()}
    top_bare = {name: 0.0 if name in state["sram_names"]["corr_top"] else value
                for name, value in state["top_farads"].items()}
    part_cycles = sorted({int(row["index"]) for row in state["selection"] if row["level"] == "corr_part"})
    bare_pairs = [(cycle, copy) for cycle in part_cycles for copy in COPIES]
    part_bare, _ = study.partition_runs("no_sram_c", bare_pairs, step_s, bare)
    top_bare_runs, _ = study.top_runs("no_sram_c", [worst_top["cycle"]], step_s, top_bare, part_results)
    rows = []
    for level, named, boxes in (("corr_part", state["part_named"], state["sram_boxes"]["corr_part"]),
                                ("corr_top", state["top_named"], state["sram_boxes"]["corr_top"])):
        for name, box in boxes.items():
            members = near(named, box, NEAR_SRAM_UM)
            if not members:
                raise CannotRun(f"no standard cell within {NEAR_SRAM_UM} um of {name}")
            if level == "corr_part":
                with_c = max(float(part_results[pair]["cell_max"][members].max()) for pair in bare_pairs)
                without = max(float(part_bare[pair]["cell_max"][members].max()) for pair in bare_pairs)
                feed = max(float(top_results[cycle]["monitor"].max()) for cycle in part_cycles)
            else:
                with_c = float(top_results[worst_top["cycle"]]["cell_max"][members].max())
                without = float(top_bare_runs[worst_top["cycle"]]["cell_max"][members].max())
                feed = 0.0
            rows.append({"level": level, "sram": name, "cells": len(members), "with_mv": 1e3 * with_c,
                         "without_mv": 1e3 * without, "top_feed_mv": 1e3 * feed})
            log_to(f"near {level} {name}: {1e3 * with_c:.2f} mV with its capacitance, {1e3 * without:.2f} without")
    checks["sram"] = rows
    return checks


def joined_check(state, decks, part_results, top_results, summary, log_to):
    """The worst top cycle with every grid in one network."""
    study, step_s = state["study"], state["step_s"]
    cycle = summary["worst"]["corr_top"]["cycle"]
    joined = joined_level(decks, state["origins"], state["size"])
    log_to(f"joined network of {joined.size:,} unknowns")
    activity = state["activity"]
    named, cells = [], []
    for level, group_cells in (("top", state["top_named"]), ) + tuple(
            (copy, [dict(cell, name=f"{copy}/{cell['name']}") for cell in state["part_named"]]) for copy in COPIES):
        for cell in group_cells:
            vdd, vss = joined.pin_unknowns("VDD", cell["name"]), joined.pin_unknowns("VSS", cell["name"])
            if vdd is None or vss is None:
                raise CannotRun(f"{cell['name']} has no supply pin in the joined network")
            named.append((level, cell))
            cells.append((vdd[0], vss[0]))
    pulses, steady, mean = [], np.zeros(joined.size), np.zeros(joined.size)
    for group in ("top",) + COPIES:
        found, _ = scenario_pulses(activity, study.windows[group], study.srams, group, joined, cycle, step_s,
                                   study.options(cycle, group, {}), full=True)
        pulses.append(found)
        constant, average = steady_currents(activity, group, joined, study.srams, full=True)
        steady += constant
        mean += average
    farads = dict(state["top_farads"])
    for copy in COPIES:
        farads.update({f"{copy}/{name}": value for name, value in state["part_farads"].items()})
    steps = study.steps(step_s)
    results, _ = run_transient(study.binary, Path(study.args.work) / "runs" / "joined", joined,
                               joined.capacitance(farads), mean, steady, cells,
                               [{"pulses": np.vstack(pulses)}], step_s, steps, threads=study.args.threads,
                               log=Path(study.args.work) / "runs" / "joined.log", block=1)
    result = results[0]
    groups = np.array([level for level, _ in named])
    top_joined = 1e3 * float(result["cell_max"][groups == "top"].max())
    part_joined = 1e3 * float(result["cell_max"][groups != "top"].max())
    top_split = 1e3 * float(top_results[cycle]["worst"].max())
    part_split = max(1e3 * study.partition_figure(part_results[(cycle, copy)], top_results[cycle], copy)["droop"]
                     for copy in COPIES)
    log_to(f"joined run of cycle {cycle}: top {top_joined:.2f} mV (split {top_split:.2f}), "
           f"partitions {part_joined:.2f} mV (split {part_split:.2f})")
    return {"cycle": cycle, "unknowns": joined.size, "top_joined_mv": top_joined, "top_split_mv": top_split,
            "part_joined_mv": part_joined, "part_split_mv": part_split}


def failing_cases(args, state, decks, part_results, top_results, log_to):
    """Bad inputs: the D1 square's decap taken out, one TopMetal2 tap cut,
    and an open rail. The first must raise the figure, the others must stop
    the analysis."""
    study, step_s = state["study"], state["step_s"]
    cases = {}

    # Decap out of the D1 partition square
    row = next(row for row in state["selection"] if row["reason"] == "d1_part_densest")
    cycle, left, bottom = int(row["index"]), float(row["square_x_um"]), float(row["square_y_um"])
    square = {cell["name"] for cell in state["part_def"] if cell["kind"] == "decap"
              and cell["x"] < left + 100 and cell["x"] + cell["width"] > left
              and cell["y"] < bottom + 100 and cell["y"] + cell["height"] > bottom}
    farads = {name: value for name, value in state["part_farads"].items() if name not in square}
    bare, _ = study.partition_runs("no_decap", [(cycle, "u_part0")], step_s, farads)
    before = study.partition_figure(part_results[(cycle, "u_part0")], top_results[cycle], "u_part0")["droop"]
    after = study.partition_figure(bare[(cycle, "u_part0")], top_results[cycle], "u_part0")["droop"]
    members = near(state["part_named"], (left, bottom, left + 100.0, bottom + 100.0), 0.0)
    square_before = float(part_results[(cycle, "u_part0")]["cell_max"][members].max())
    square_after = float(bare[(cycle, "u_part0")]["cell_max"][members].max())

    # The grid feeds a square's pulse through its resistance faster than the
    # square's own decap can, so the decap moves the figure little. Every
    # decap of the level taken out must raise it further.
    every = {cell["name"] for cell in state["part_def"] if cell["kind"] == "decap"}
    farads = {name: value for name, value in state["part_farads"].items() if name not in every}
    stripped, _ = study.partition_runs("no_decap_all", [(cycle, "u_part0")], step_s, farads)
    square_stripped = float(stripped[(cycle, "u_part0")]["cell_max"][members].max())
    cases["decap_removed"] = {"cycle": cycle, "decap_cells": len(square), "cells": len(members),
                              "before_mv": 1e3 * before, "after_mv": 1e3 * after,
                              "square_before_mv": 1e3 * square_before, "square_after_mv": 1e3 * square_after,
                              "all_decap_cells": len(every), "square_all_removed_mv": 1e3 * square_stripped,
                              "passed": square_after > square_before and square_stripped > square_after}
    log_to(f"decap removed from the D1 square ({len(square)} cells): the square's own droop {1e3 * square_before:.3f} "
           f"to {1e3 * square_after:.3f} mV, the level's figure {1e3 * before:.2f} to {1e3 * after:.2f} mV; every "
           f"decap removed ({len(every)} cells): the square's {1e3 * square_stripped:.2f} mV")

    # One TopMetal2 tap cut, and an open Metal1 rail
    for name, level, cut in (("tap_cut", "corr_top", args.tap_cut), ("open_rail", "corr_part", args.open_cut)):
        def_file = args.top_def if level == "corr_top" else args.part_def
        lefs = args.lef + ([args.part_lef] if level == "corr_top" else [])
        try:
            cut_decks = extract(args, level, def_file, lefs, None, Path(args.work) / "cases", cut=cut)
            load_level(level, cut_decks, source_points(level))
            cases[name] = {"cut": cut, "passed": False, "message": "the analysis ran on the bad grid"}
        except CannotRun as error:
            cases[name] = {"cut": cut, "passed": True, "message": str(error)}
        log_to(f"{name} ({cut}): {'stopped' if cases[name]['passed'] else 'NOT STOPPED'}: {cases[name]['message']}")
    return cases


def spice_check(state, args, log_to, half_um=30.0, step_ps=1.0):
    """A cut of the partition's grid, both rails, around the D1 square's
    centre, solved by the project's solver and by ngspice with the same
    pulses. Nodes outside the cut are held at their sources' voltage."""
    from types import SimpleNamespace
    import scipy.sparse as sparse

    study = state["study"]
    part = study.part
    row = next(row for row in state["selection"] if row["reason"] == "d1_part_densest")
    cycle = int(row["index"])
    centre = (float(row["square_x_um"]) + 50.0, float(row["square_y_um"]) + 50.0)
    local, elements, fixed_links = {}, [], []
    for rail in RAILS:
        network = part.networks[rail]
        inside = (np.abs(network.xy[:, 0] - centre[0]) <= half_um) & (np.abs(network.xy[:, 1] - centre[1]) <= half_um)
        for node in np.nonzero(inside)[0]:
            unknown = part.unknown(rail, node)
            if unknown >= 0:
                local[unknown] = len(local)
        for a, b, g in zip(network.first, network.second, network.conductance):
            ua, ub = part.unknown(rail, a), part.unknown(rail, b)
            la, lb = local.get(ua) if ua >= 0 else None, local.get(ub) if ub >= 0 else None
            if la is not None and lb is not None:
                elements.append((rail, la, lb, g))
            elif la is not None or lb is not None:
                fixed_links.append((rail, la if la is not None else lb, g))
    size = len(local)
    if size < 1000:
        raise CannotRun(f"the cut holds {size} nodes, fewer than 1,000")
    rows, cols, values = [], [], []
    for _, a, b, g in elements:
        rows += [a, b, a, b]
        cols += [a, b, b, a]
        values += [g, g, -g, -g]
    for _, a, g in fixed_links:
        rows.append(a)
        cols.append(a)
        values.append(g)
    conductance = sparse.csc_matrix((values, (rows, cols)), shape=(size, size))

    # Cells whose pins all lie in the cut
    cells, caps = [], []
    for cell in state["part_named"]:
        vdd, vss = part.pin_unknowns("VDD", cell["name"]), part.pin_unknowns("VSS", cell["name"])
        if all(node in local for node in vdd + vss):
            cells.append((cell["name"], local[vdd[0]], local[vss[0]]))
            farads = state["part_farads"].get(cell["name"], 0.0)
            if farads > 0:
                caps.append((local[vdd[0]], local[vss[0]], farads))
    rows, cols, values = [], [], []
    for a, b, farads in caps:
        rows += [a, b, a, b]
        cols += [a, b, b, a]
        values += [farads] * 4
    capacitance = sparse.csc_matrix((values, (rows, cols)), shape=(size, size))
    pulses, _ = scenario_pulses(state["activity"], study.windows["u_part0"], study.srams, "u_part0", part, cycle,
                                step_ps * 1e-12, study.options(cycle, "u_part0", {}))
    kept = [(local[int(node)], start, end, charge) for node, start, end, charge in pulses if int(node) in local]
    if not kept:
        raise CannotRun("no pulse falls in the cut")
    steps = study.steps(step_ps * 1e-12)
    folder = Path(args.work).resolve() / "spice_cut"
    results, _ = run_transient(study.binary, folder / "own", SimpleNamespace(size=size, conductance=conductance),
                               capacitance, np.zeros(size), np.zeros(size), [(a, b) for _, a, b in cells],
                               [{"pulses": np.array(kept)}], step_ps * 1e-12, steps, threads=1,
                               log=folder / "own.log", block=1)
    own = results[0]["cell_max"]

    # The same cut as a SPICE deck in node voltages
    voltage = state["activity"].voltage
    vdd_nodes = {a for rail, a, b, g in elements if rail == "VDD"} | {b for rail, a, b, g in elements if rail == "VDD"}
    vdd_nodes |= {a for rail, a, g in fixed_links if rail == "VDD"}
    lines = [f"* cut of corr_part around ({centre[0]:.2f}, {centre[1]:.2f}) um, generated by scripts/grid_droop/droop.py",
             f"VDDS vdds 0 DC {voltage}"]
    for k, (rail, a, b, g) in enumerate(elements):
        lines.append(f"R{k} n{a} n{b} {1.0 / g:.9e}")
    for k, (rail, a, g) in enumerate(fixed_links):
        lines.append(f"RB{k} n{a} {'vdds' if rail == 'VDD' else '0'} {1.0 / g:.9e}")
    for k, (a, b, farads) in enumerate(caps):
        lines.append(f"C{k} n{a} n{b} {farads:.6e}")
    for k, (node, start, end, charge) in enumerate(kept):
        current = charge / (end - start)
        edge = 1e-13
        towards = "0" if node in vdd_nodes else None
        if towards is not None:
            lines.append(f"I{k} n{node} 0 PWL(0 0 {start:.6e} 0 {start + edge:.6e} {current:.6e} "
                         f"{end - edge:.6e} {current:.6e} {end:.6e} 0)")
        else:
            lines.append(f"I{k} 0 n{node} PWL(0 0 {start:.6e} 0 {start + edge:.6e} {current:.6e} "
                         f"{end - edge:.6e} {current:.6e} {end:.6e} 0)")
    probes = " ".join(f"v(n{a}) v(n{b})" for _, a, b in cells)
    duration = steps * step_ps * 1e-12
    lines += [".options method=gear", ".control", f"tran 10p {duration:.6e} 0 {step_ps}p",
              f"wrdata {folder / 'spice.txt'} {probes}", "quit", ".endc", ".end"]
    deck = folder / "cut.sp"
    deck.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["ngspice", "-b", str(deck)], capture_output=True, text=True, cwd=folder)
    (folder / "spice.log").write_text(result.stdout + result.stderr)
    data_path = folder / "spice.txt"
    if result.returncode != 0 or not data_path.is_file():
        raise CannotRun(f"ngspice failed on {deck}; see {folder / 'spice.log'}")
    data = np.loadtxt(data_path)
    if data.ndim != 2 or data.shape[1] != 4 * len(cells):
        raise CannotRun(f"{data_path} holds {data.shape} values, not 4 a cell")
    vdd = data[:, 1::4]
    vss = data[:, 3::4]
    spice = (voltage - (vdd - vss)).max(axis=0)
    worst_own, worst_spice = float(own.max()), float(spice.max())
    difference = float(np.abs(own - spice).max())
    log_to(f"cut of {size:,} nodes, {len(cells)} cells, {len(kept)} pulses: worst {1e3 * worst_own:.3f} mV own, "
           f"{1e3 * worst_spice:.3f} mV ngspice, largest cell difference {1e3 * difference:.3f} mV")
    return {"nodes": size, "cells": len(cells), "pulses": len(kept), "cycle": cycle, "centre_um": centre,
            "step_ps": step_ps, "worst_own_mv": 1e3 * worst_own, "worst_spice_mv": 1e3 * worst_spice,
            "largest_difference_mv": 1e3 * difference,
            "relative": abs(worst_own - worst_spice) / worst_spice if worst_spice else float("inf")}


def summarise(state, part_results, top_results):
    """Figures of every simulated cycle, and the worst of each level."""
    study, step_s = state["study"], state["step_s"]
    period_s = study.period * 1e-9
    rows = []
    for cycle in state["cycles"]:
        top = top_results[cycle]
        step = int(np.argmax(top["worst"]))
        cell = state["top_named"][int(top["worst_cell"][step])]
        rows.append({"level": "corr_top", "cycle": cycle, "copy": "", "droop_mv": 1e3 * float(top["worst"][step]),
                     "vdd_mv": 1e3 * float(top["worst_vdd"][step]),
                     "vss_mv": 1e3 * float(top["worst"][step] - top["worst_vdd"][step]),
                     "time_ns": (step + 1) * step_s * 1e9 - 2 * study.period, "cell": cell["name"],
                     "x_um": cell["x"], "y_um": cell["y"]})
        for copy in COPIES:
            figure = study.partition_figure(part_results[(cycle, copy)], top, copy)
            cell = state["part_named"][figure["cell"]]
            part = part_results[(cycle, copy)]
            vdd_own = float(part["worst_vdd"][figure["step"]])
            rows.append({"level": "corr_part", "cycle": cycle, "copy": copy, "droop_mv": 1e3 * figure["droop"],
                         "own_mv": 1e3 * figure["own"], "top_vdd_mv": 1e3 * figure["top_vdd"],
                         "top_vss_mv": 1e3 * figure["top_vss"],
                         "vdd_mv": 1e3 * (vdd_own + figure["top_vdd"]),
                         "vss_mv": 1e3 * (figure["own"] - vdd_own + figure["top_vss"]),
                         "time_ns": (figure["step"] + 1) * step_s * 1e9 - 2 * study.period, "cell": cell["name"],
                         "x_um": cell["x"], "y_um": cell["y"]})
    for row in rows:
        shift = int(np.floor(row["time_ns"] / study.period))
        row["at_cycle"] = row["cycle"] + shift
        row["at_ns"] = row["time_ns"] - shift * study.period
    worst = {}
    for level in LEVELS:
        chosen = [row for row in rows if row["level"] == level]
        worst[level] = max(chosen, key=lambda row: row["droop_mv"])
    return {"rows": rows, "worst": worst}


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"GRID DROOP ERROR {error}", file=sys.stderr)
        sys.exit(2)
