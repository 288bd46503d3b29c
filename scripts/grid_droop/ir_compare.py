#!/usr/bin/env python3
# ============================================================================
# ir_compare.py  -  static IR drop of two sign-off runs
# ============================================================================
"""Compare the static IR check of two sign-off run folders of one level, net
by net, and write the comparison as a table."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))
from check_support import CannotRun, need_file  # noqa: E402
from power_table import list_table, paragraph  # noqa: E402

RADIUS_UM = 50.0
MAP_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
LOG_FIELDS = {
    "power": re.compile(r"^Total power\s*:\s*(\S+) W$"),
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+) V$"),
    "worst": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$"),
    "resistors": re.compile(r"^Number of resistors\s*:\s*(\d+)$"),
}
LOG_WORDS = {"power": "total power", "supply": "supply voltage", "worst": "worst drop", "resistors": "resistor count"}


# ============================================================================
# Sign-off files
# ============================================================================
def unquote(text):
    return re.sub(r"\\(.)", r"\1", text)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number") from None


def script_settings(path):
    """Supply, instance powers, layer resistances and source boxes that the
    sign-off handed to the solver."""
    settings = {}
    for line in need_file(path, "IR script").read_text().splitlines():
        match = re.match(r"set ::so::(volts|watts|ohms|sources) (.*)$", line)
        if not match:
            continue
        key, value = match.groups()
        if key == "volts":
            settings[key] = number(unquote(value.strip('"')), f"{path} volts")
        elif key == "sources":
            boxes = [(layer, tuple(int(word) for word in box)) for layer, *box in SOURCE.findall(value)]
            if not boxes or len(boxes) != value.count("[list ") // 2:
                raise CannotRun(f"{path}: the source boxes could not be read")
            settings[key] = sorted(boxes)
        else:
            words = [unquote(word) for word in QUOTED.findall(value)]
            if len(words) % 2:
                raise CannotRun(f"{path}: the {key} list has an odd number of words")
            settings[key] = {name: number(text, f"{path} {key} of {name}")
                             for name, text in zip(words[0::2], words[1::2])}
            if len(settings[key]) != len(words) // 2:
                raise CannotRun(f"{path}: the {key} list names an entry twice")
    missing = {"volts", "watts", "ohms", "sources"} - set(settings)
    if missing:
        raise CannotRun(f"{path} sets no {', '.join(sorted(missing))}")
    return settings


def log_figures(path):
    text = need_file(path, "IR log").read_text()
    if "SCRIPT FINISHED" not in text:
        raise CannotRun(f"{path} does not end with SCRIPT FINISHED")
    figures = {}
    for line in text.splitlines():
        for key, pattern in LOG_FIELDS.items():
            match = pattern.match(line.strip())
            if match:
                figures[key] = match.group(1)
    missing = set(LOG_FIELDS) - set(figures)
    if missing:
        raise CannotRun(f"{path} reports no {', '.join(LOG_WORDS[key] for key in sorted(missing))}")
    return figures


def agrees(printed, value):
    """Whether a value rounds to the solver's printed figure."""
    mantissa, _, exponent = printed.lower().partition("e")
    places = len(mantissa.partition(".")[2])
    tolerance = 0.5 * 10 ** (int(exponent or 0) - places)
    return abs(float(printed) - value) <= tolerance * 1.0001


def voltage_map(path):
    nodes = []
    with open(need_file(path, "voltage map"), newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != MAP_HEADER:
            raise CannotRun(f"{path}: header {header} is not {MAP_HEADER}")
        for line, row in enumerate(rows, 2):
            if len(row) != len(MAP_HEADER):
                raise CannotRun(f"{path}:{line}: {len(row)} fields")
            where = f"{path}:{line}"
            nodes.append({"instance": unquote(row[0]), "layer": row[2], "x": number(row[3], where),
                          "y": number(row[4], where), "volts": number(row[5], where)})
    if not nodes:
        raise CannotRun(f"{path} holds no node")
    return nodes


def instance_powers(path):
    powers = {}
    with open(need_file(path, "instance power table"), newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header != POWER_HEADER:
            raise CannotRun(f"{path}: header {header} is not {POWER_HEADER}")
        for line, row in enumerate(rows, 2):
            if len(row) != len(POWER_HEADER):
                raise CannotRun(f"{path}:{line}: {len(row)} fields")
            if row[0] in powers:
                raise CannotRun(f"{path}:{line}: {row[0]} is listed twice")
            powers[row[0]] = number(row[5], f"{path}:{line}")
    if not powers:
        raise CannotRun(f"{path} lists no instance")
    return powers


# ============================================================================
# Comparison
# ============================================================================
def net_figures(run, net, powers, radius):
    ir = Path(run) / "ir"
    settings = script_settings(ir / f"{net}.tcl")
    log = log_figures(ir / f"{net}.log")
    nodes = voltage_map(ir / f"{net}.voltage.csv")
    supply = float(log["supply"])
    for node in nodes:
        node["drop"] = supply - node["volts"] if supply > 0 else node["volts"]

    solver_power = sum(settings["watts"].values())
    if not agrees(log["power"], solver_power):
        raise CannotRun(f"{ir / net}.log gives {log['power']} W, and the script's powers add up to "
                        f"{solver_power:.6g} W")
    worst = max(nodes, key=lambda node: node["drop"])
    if not agrees(log["worst"], worst["drop"]):
        raise CannotRun(f"{ir / net}.log gives a worst drop of {log['worst']} V, and its voltage map "
                        f"{worst['drop']:.6g} V")

    # Instances sit at the mean of their nodes on this net
    places = {}
    for node in nodes:
        places.setdefault(node["instance"], []).append((node["x"], node["y"]))
    unknown = sorted(set(places) - set(powers))
    if unknown:
        raise CannotRun(f"{ir / net}.voltage.csv has {len(unknown)} instances that the power table lacks "
                        f"({', '.join(unknown[:3])})")
    watts = settings["watts"]
    near = {"solved": 0.0, "table": 0.0, "count": 0}
    for instance, points in places.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        if math.hypot(x - worst["x"], y - worst["y"]) > radius:
            continue
        near["solved"] += watts.get(instance, 0.0)
        near["table"] += powers[instance]
        near["count"] += 1
    unplaced = sum(power for instance, power in watts.items() if instance not in places)

    return {"settings": settings, "nodes": nodes, "worst": worst, "solver_power": solver_power,
            "resistors": int(log["resistors"]), "near": near, "unplaced": unplaced}


def nearest(nodes, x, y, layer):
    same = [node for node in nodes if node["layer"] == layer] or nodes
    return min(same, key=lambda node: math.hypot(node["x"] - x, node["y"] - y))


def compare(runs, nets, radius):
    powers = [instance_powers(Path(run) / "power" / "instances.tsv") for run in runs]
    window = [sum(table.values()) for table in powers]
    tables = []
    for net in nets:
        figures = [net_figures(run, net, table, radius) for run, table in zip(runs, powers)]
        volts = figures[0]["settings"]["volts"]
        worst = [item["worst"] for item in figures]
        other = []
        for item, theirs in zip(figures, reversed(worst)):
            node = nearest(item["nodes"], theirs["x"], theirs["y"], theirs["layer"])
            distance = math.hypot(node["x"] - theirs["x"], node["y"] - theirs["y"])
            other.append(f"{1e3 * node['drop']:.3f} mV, node {distance:.3f} um away")
        settings = [item["settings"] for item in figures]
        same_sources = "the same" if settings[0]["sources"] == settings[1]["sources"] else "different"
        same_ohms = settings[0]["ohms"] == settings[1]["ohms"] and settings[0]["volts"] == settings[1]["volts"]

        rows = [
            ["Power table, all instances"] + [f"{1e3 * power:.3f} mW" for power in window],
            ["Power handed to the solver"] + [f"{1e3 * item['solver_power']:.3f} mW" for item in figures],
            ["Resistors in the network"] + [f"{item['resistors']:,}" for item in figures],
            ["Worst drop"] + [f"{1e3 * node['drop']:.3f} mV ({100 * node['drop'] / volts:.3f}%)" for node in worst],
            ["Worst place"] + [f"({node['x']:.3f}, {node['y']:.3f}) um on {node['layer']}, {node['instance']}"
                               for node in worst],
            [f"Instances within {radius:g} um of it"] + [f"{item['near']['count']}" for item in figures],
            ["Their power, solved"] + [f"{1e3 * item['near']['solved']:.4f} mW" for item in figures],
            ["Their power, power table"] + [f"{1e3 * item['near']['table']:.4f} mW" for item in figures],
            ["Drop at the other run's worst place"] + other,
            ["Solved power on no node of the net"] + [f"{1e3 * item['unplaced']:.4f} mW" for item in figures],
            ["Source boxes"] + [f"{len(item['sources'])}, {same_sources}" for item in settings],
            ["Layer resistances and supply"] + ["the same" if same_ohms else "different"] * 2,
        ]
        tables.append((net, rows))
    return tables


# ============================================================================
# Output
# ============================================================================
def text_table(net, names, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(["Net " + net] + names, *rows)]
    lines = []
    for cells in [["Net " + net] + names] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())
    return lines


def rst_document(runs, names, tables, radius):
    lines = [".. Generated by scripts/grid_droop/ir_compare.py. Do not edit."]
    lines += [f".. {name}: {Path(run).resolve()}" for name, run in zip(names, runs)]
    lines.append("")
    lines += paragraph(f"The static IR check of runs {names[0]} and {names[1]} is compared net by net below. An "
                       f"instance is placed at the mean of its nodes on the net. The power around the worst place "
                       f"counts every instance within {radius:g} um of it, once with the power the solver was given "
                       f"and once with the power table's.")
    for net, rows in tables:
        lines += list_table(f"Static IR drop of {net}", ["Figure"] + list(names), rows, widths=[28, 36, 36])
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs=2, help="two sign-off run folders of one level (signoff/LEVEL)")
    parser.add_argument("--names", nargs=2, default=["first", "second"], help="names of the two runs")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--radius", type=float, default=RADIUS_UM, help="um around the worst place")
    parser.add_argument("--out", help="write the tables as reStructuredText")
    args = parser.parse_args()

    try:
        for run in args.runs:
            if not Path(run, "ir").is_dir():
                raise CannotRun(f"{run} has no ir folder")
        tables = compare(args.runs, args.nets, args.radius)
    except CannotRun as error:
        print(f"ir_compare: cannot run: {error}")
        return 2
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"ir_compare: cannot run: {type(error).__name__}: {error}")
        return 2

    for name, run in zip(args.names, args.runs):
        print(f"{name}: {run}")
    for net, rows in tables:
        print()
        print("\n".join(text_table(net, args.names, rows)))
    if args.out:
        Path(args.out).write_text(rst_document(args.runs, args.names, tables, args.radius))
        print(f"\nwritten {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
