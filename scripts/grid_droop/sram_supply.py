#!/usr/bin/env python3
# ============================================================================
# sram_supply.py  -  SRAM supply capacitance and access energy
# ============================================================================

import argparse
import collections
import concurrent.futures
import csv
import io
import math
import os
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from supply_capacitance import (CORNERS, KIT_NAME, MAX_JOBS, MOS_MODELS, RAIL_TOLERANCE,  # noqa: E402
                                Failure, ngspice_version, run_ngspice, sha256_short, spice_number)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
LIBERTY_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C"}

POWER_PINS = ("VDD!", "VDDARRAY!")
GROUND_PIN = "VSS!"
SUPPLY_PINS = POWER_PINS + (GROUND_PIN,)

# Leaf-cell ports that a cell drives although its own gates also see them.
OUTPUT_NAMES = re.compile(r"(Z|ZN|Q|QN|QP|QI|QIN)")

# A quiet cell leaks nanoamperes at 125 C. A latch left at its metastable
# point draws microamperes through both halves, which this limit catches.
QUIET_CURRENT_A = 1e-6

# A cell whose every terminal sits on one rail (an edge cell's dummy
# transistors) has no capacitance, and the solver may give it -0.
NEGATIVE_LIMIT_F = 1e-21

# The kit's lvsres elements mark metal joins for LVS only.
JOIN_RESISTANCE = 0.01

DEFAULT_SLEW_NS = 0.1072
DEFAULT_LOAD_PF = 0.0100
DEFAULT_FREQUENCY = 1e6

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'[ \t\r]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\[ \t\r]*\n)|(\n)|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def liberty_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                raise Failure(f"{path}:{line}: Liberty text not understood near {text[position:position + 40]!r}")
            break
        comment, string, _, newline, mark, word = found.groups()
        if comment:
            line += comment.count("\n")
        elif string:
            tokens.append(("string", string[1:-1], line))
            line += string.count("\n")
        elif newline:
            tokens.append(("newline", "\n", line))
            line += 1
        elif mark:
            tokens.append(("mark", mark, line))
        elif word:
            tokens.append(("word", word, line))
        else:
            line += found.group(0).count("\n")
        position = found.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text(errors="replace"), path)
    index = 0

    def peek(skip_lines=True):
        nonlocal index
        while skip_lines and index < len(tokens) and tokens[index][0] == "newline":
            index += 1
        return tokens[index] if index < len(tokens) else ("end", "", tokens[-1][2] if tokens else 0)

    def take(value=None):
        nonlocal index
        token = peek()
        if value is not None and token[1] != value:
            raise Failure(f"{path}:{token[2]}: expected '{value}', found '{token[1]}'")
        index += 1
        return token

    def arguments():
        take("(")
        values = []
        while peek()[1] != ")":
            kind, value, line = take()
            if kind == "end":
                raise Failure(f"{path}: file ends inside an argument list")
            if value != ",":
                values.append(value)
        take(")")
        return values

    def body(group):
        nonlocal index
        while True:
            kind, value, line = peek()
            if value == "}":
                take("}")
                return group
            if kind == "end":
                raise Failure(f"{path}: file ends inside group {group.kind}({group.name()})")
            if value == ";":
                take(";")
                continue
            if kind not in ("word", "string"):
                raise Failure(f"{path}:{line}: statement starts with '{value}'")
            take()
            following = peek()[1]
            if following == ":":
                take(":")
                # A simple attribute ends at its semicolon or, where the
                # kit left that out, at the end of its line.
                parts = []
                while True:
                    token = peek(skip_lines=False)
                    if token[0] in ("newline", "end") or token[1] in (";", "}"):
                        break
                    parts.append(token[1])
                    index += 1
                if not parts:
                    raise Failure(f"{path}:{line}: attribute {value} has no value")
                group.attributes.setdefault(value, " ".join(parts))
            elif following == "(":
                values = arguments()
                if peek()[1] == "{":
                    take("{")
                    group.groups.append(body(Group(value, values)))
                else:
                    group.complex.setdefault(value, []).append(values)
            else:
                raise Failure(f"{path}:{line}: statement {value} followed by '{following}'")

    kind, value, line = take()
    if value != "library":
        raise Failure(f"{path}:{line}: file does not start with a library group")
    library = Group("library", arguments())
    take("{")
    return body(library)


def unit_value(text, units, path, what):
    found = re.fullmatch(r'"?\s*([0-9.eE+-]*)\s*([a-zA-Z]+)\s*"?', text.strip())
    if not found or found.group(2).lower() not in units:
        raise Failure(f"{path}: {what} '{text}' not understood")
    number = float(found.group(1)) if found.group(1) else 1.0
    return number * units[found.group(2).lower()]


def table_values(group, path, where):
    rows = group.complex.get("values")
    if not rows or len(rows) != 1:
        raise Failure(f"{path}: {where} has no single values() table")
    return [[float(item) for item in row.replace("\\", " ").split(",") if item.strip()] for row in rows[0]]


def indices(group, number, template, path, where):
    own = group.complex.get(f"index_{number}")
    if own:
        return [float(item) for item in own[0][0].split(",")]
    if template and f"index_{number}" in template.complex:
        return [float(item) for item in template.complex[f"index_{number}"][0][0].split(",")]
    raise Failure(f"{path}: {where} has no index_{number}")


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = next((position for position, point in enumerate(axis) if point >= value), len(axis) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def table_lookup(group, templates, slew, load, path, where):
    template = templates.get(group.name())
    first = indices(group, 1, template, path, where)
    second = indices(group, 2, template, path, where)
    variables = [template.attributes.get(f"variable_{number}", "") if template else "" for number in (1, 2)]
    if variables[0] != "input_net_transition" or variables[1] != "total_output_net_capacitance":
        raise Failure(f"{path}: {where} template {group.name()} has variables {variables}, not slew and load")
    values = table_values(group, path, where)
    if len(values) != len(first) or any(len(row) != len(second) for row in values):
        raise Failure(f"{path}: {where} table is not {len(first)} x {len(second)}")
    if not (first[0] <= slew <= first[-1] and second[0] <= load <= second[-1]):
        raise Failure(f"{path}: {where} slew {slew} ns or load {load} pF outside the table")
    row_low, row_high, row_share = interpolate(first, slew)
    column_low, column_high, column_share = interpolate(second, load)

    def along(row):
        return values[row][column_low] + column_share * (values[row][column_high] - values[row][column_low])

    return along(row_low) + row_share * (along(row_high) - along(row_low))


def when_literals(text, path):
    literals = {}
    for term in text.replace("(", " ").replace(")", " ").split("&"):
        term = term.strip()
        found = re.fullmatch(r"(!?)\s*(\w+)", term)
        if not found:
            raise Failure(f"{path}: when condition '{text}' is not a product of pins")
        literals[found.group(2)] = 0 if found.group(1) else 1
    return literals


def scalar_energy(group, path, where):
    total = 0.0
    for kind in ("rise_power", "fall_power"):
        tables = group.children(kind)
        if len(tables) != 1:
            raise Failure(f"{path}: {where} has {len(tables)} {kind} tables")
        values = table_values(tables[0], path, f"{where} {kind}")
        if len(values) != 1 or len(values[0]) != 1:
            raise Failure(f"{path}: {where} {kind} is not a scalar")
        total += values[0][0]
    return total


def liberty_figures(path, macro, corner, slew, load):
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name() == macro]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells named {macro}")
    cell = cells[0]
    where = f"{path.name}"

    # Corner and units
    setting = CORNERS[corner]
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    temperature = float(library.attributes.get("nom_temperature", "nan"))
    if not (math.isclose(voltage, setting["voltage"]) and math.isclose(temperature, setting["temperature"])):
        raise Failure(f"{where}: library is at {voltage} V, {temperature} C, not the {corner} corner")
    time_unit = unit_value(library.attributes.get("time_unit", ""), {"ns": 1e-9, "ps": 1e-12}, where, "time_unit")
    leakage_unit = unit_value(library.attributes.get("leakage_power_unit", ""),
                              {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12}, where, "leakage_power_unit")
    voltage_unit = unit_value(library.attributes.get("voltage_unit", ""), {"v": 1.0, "mv": 1e-3}, where, "voltage_unit")
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or len(load_unit[0]) != 2:
        raise Failure(f"{where}: no capacitive_load_unit")
    capacitance_unit = float(load_unit[0][0]) * {"pf": 1e-12, "ff": 1e-15}[load_unit[0][1].lower()]
    energy_unit = capacitance_unit * voltage_unit ** 2
    templates = {template.name(): template for template in library.children("lu_table_template")}

    # Supply pins
    supplies = {pin.name(): pin.attributes.get("pg_type", "") for pin in cell.children("pg_pin")}
    if not any(kind == "primary_power" for kind in supplies.values()) or "primary_ground" not in supplies.values():
        raise Failure(f"{where}: {macro} has no primary power and ground pg_pin")

    leakage = cell.attributes.get("cell_leakage_power")
    if leakage is None:
        raise Failure(f"{where}: {macro} has no cell_leakage_power")

    # Every pin, bussed ones included
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name()] = pin
        pins.setdefault(bus.name(), bus)

    # Access energy of each functional port
    clocks = [name for name, pin in pins.items()
              if pin.attributes.get("clock") == "true" and "BIST" not in name]
    if not clocks:
        raise Failure(f"{where}: {macro} has no functional clock pin")
    ports = []
    for clock in sorted(clocks):
        prefix = clock[:-len("CLK")] if clock.endswith("CLK") else ""
        enable, write, read = f"{prefix}MEN", f"{prefix}WEN", f"{prefix}REN"
        energies = {}
        for power in pins[clock].children("internal_power"):
            condition = power.attributes.get("when")
            if condition is None:
                continue
            literals = when_literals(condition, where)
            energy = scalar_energy(power, where, f"{clock} internal_power when {condition}")
            if literals == {enable: 1, write: 0, read: 1}:
                energies["read"] = energy
            elif literals == {enable: 1, write: 1, read: 0}:
                energies["write"] = energy
        missing = [kind for kind in ("read", "write") if kind not in energies]
        if missing:
            raise Failure(f"{where}: clock pin {clock} has no internal_power for a {' or '.join(missing)}"
                          f" (when {enable} with {read} or {write} alone)")

        # Access time
        delays = []
        for name, pin in pins.items():
            if pin.kind != "bus" or pin.attributes.get("direction") != "output":
                continue
            for timing in pin.children("timing"):
                if timing.attributes.get("related_pin") != clock:
                    continue
                for kind in ("cell_rise", "cell_fall"):
                    for table in timing.children(kind):
                        delays.append(table_lookup(table, templates, slew, load, where, f"{name} {kind}"))
        if not delays:
            raise Failure(f"{where}: no output bus has a {clock} to output delay")
        ports.append({"clock": clock, "read": energies["read"] * energy_unit, "write": energies["write"] * energy_unit,
                      "access": max(delays) * time_unit})

    return {"supplies": supplies, "leakage": float(leakage) * leakage_unit, "ports": ports,
            "library": library.name(), "date": library.attributes.get("date", "no date")}


# ----------------------------------------------------------------------------
# CDL reader
# ----------------------------------------------------------------------------

def read_cdl(path):
    joined = []
    for number, raw in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        line = raw.strip()
        if line.startswith("+"):
            if not joined:
                raise Failure(f"{path}:{number}: continuation without a line")
            joined[-1] = (joined[-1][0], joined[-1][1] + " " + line[1:].strip())
        else:
            joined.append((number, line))

    cells = {}
    cell = None
    for number, line in joined:
        where = f"{Path(path).name}:{number}"
        if not line or line.startswith("*"):
            continue
        tokens = line.split()
        upper = tokens[0].upper()
        if upper == ".SUBCKT":
            if cell is not None:
                raise Failure(f"{where}: .SUBCKT inside {cell['name']}")
            cell = {"name": tokens[1], "ports": tokens[2:], "devices": [], "instances": []}
        elif upper == ".ENDS":
            if cell is None:
                raise Failure(f"{where}: .ENDS outside a subcircuit")
            cells[cell["name"]] = cell
            cell = None
        elif cell is None:
            raise Failure(f"{where}: line outside a subcircuit: {line}")
        elif upper[0] == "M":
            cell["devices"].append(mos_device(tokens, where))
        elif upper[0] == "R":
            if len(tokens) < 4 or tokens[3] != "lvsres":
                raise Failure(f"{where}: resistor not understood: {line}")
            cell["devices"].append({"kind": "R", "name": tokens[0], "nets": tokens[1:3]})
        elif upper[0] == "X":
            names = [token for token in tokens[1:] if token != "/" and "=" not in token]
            if len(names) < 1:
                raise Failure(f"{where}: instance without a subcircuit: {line}")
            cell["instances"].append({"name": tokens[0], "nets": names[:-1], "master": names[-1], "where": where})
        else:
            raise Failure(f"{where}: element not handled: {line}")
    if cell is not None:
        raise Failure(f"{Path(path).name}: subcircuit {cell['name']} has no .ENDS")
    return cells


def mos_device(tokens, where):
    if len(tokens) < 6 or tokens[5] not in MOS_MODELS:
        raise Failure(f"{where}: transistor not understood: {' '.join(tokens)}")
    values = {}
    for token in tokens[6:]:
        name, equals, value = token.partition("=")
        if not equals:
            raise Failure(f"{where}: parameter without a value: {token}")
        values[name.lower()] = value
    # The kit's model subcircuits take no nrd or nrs, and the CDL gives 0.
    for name in ("nrd", "nrs"):
        if spice_number(values.pop(name, "0"), where) != 0:
            raise Failure(f"{where}: {name} other than 0 not handled: {' '.join(tokens)}")
    if set(values) - {"w", "l", "ng", "m"}:
        raise Failure(f"{where}: transistor parameter not handled: {' '.join(tokens)}")
    return {"kind": "M", "name": tokens[0], "nets": tokens[1:5], "model": tokens[5], "values": values}


# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

def leaf_census(cells, macro):
    """Counts every subcircuit that holds transistors, by the supply pins of
    the macro that its ports reach. Subcircuits below it belong to it."""
    if macro not in cells:
        raise Failure(f"no subcircuit {macro} in the CDL")
    top = cells[macro]
    missing = [pin for pin in SUPPLY_PINS if pin not in top["ports"]]
    if missing:
        raise Failure(f"{macro}: supply pin {' '.join(missing)} missing from the subcircuit's ports")

    def has_transistors(name):
        cell = cells[name]
        if any(device["kind"] == "M" for device in cell["devices"]):
            return True
        return any(has_transistors(instance["master"]) for instance in cell["instances"])

    memo = {}

    def walk(name, binding):
        key = (name, binding)
        if key in memo:
            return memo[key]
        cell = cells[name]
        bound = dict(zip(cell["ports"], binding))
        census = collections.Counter()
        if any(device["kind"] == "M" for device in cell["devices"]):
            census[key] += 1
            memo[key] = census
            return census
        for instance in cell["instances"]:
            master = cells.get(instance["master"])
            if master is None:
                raise Failure(f"{instance['where']}: subcircuit {instance['master']} is not defined")
            if len(instance["nets"]) != len(master["ports"]):
                raise Failure(f"{instance['where']}: {len(instance['nets'])} nets for"
                              f" {len(master['ports'])} ports of {master['name']}")
            if not has_transistors(master["name"]):
                continue
            child = tuple(bound.get(net) if net in bound else (net if net in SUPPLY_PINS else None)
                          for net in instance["nets"])
            for leaf, count in walk(master["name"], child).items():
                census[leaf] += count
        memo[key] = census
        return census

    return walk(macro, tuple(pin if pin in SUPPLY_PINS else None for pin in top["ports"]))


def flatten(cells, name):
    """Devices of a subcircuit and of everything below it, with the nets of
    the instances below prefixed by their path."""
    devices = []

    def descend(cell_name, mapping, path):
        cell = cells[cell_name]

        def net(local):
            return mapping.get(local, f"{path}{local}")

        for device in cell["devices"]:
            devices.append({**device, "name": f"{path}{device['name']}", "nets": [net(item) for item in device["nets"]]})
        for instance in cell["instances"]:
            master = cells[instance["master"]]
            descend(master["name"], dict(zip(master["ports"], [net(item) for item in instance["nets"]])),
                    f"{path}{instance['name']}.")

    top = cells[name]
    descend(name, {port: port for port in top["ports"]}, "")
    return devices


def spice_name(net, names):
    clean = re.sub(r"[^a-z0-9_]", "_", net.lower())
    if names.setdefault(clean, net) != net:
        clean = f"{clean}_{len(names)}"
        names[clean] = net
    return clean


# ----------------------------------------------------------------------------
# Leaf-cell decks
# ----------------------------------------------------------------------------

def leaf_model(cells, key):
    name, binding = key
    cell = cells[name]
    devices = flatten(cells, name)
    names = {}
    supplies = {port: pin for port, pin in zip(cell["ports"], binding) if pin in SUPPLY_PINS}
    powers = {pin for pin in supplies.values() if pin in POWER_PINS}
    if len(powers) != 1 or GROUND_PIN not in supplies.values():
        raise Failure(f"{name}: ports reach supply pins {sorted(set(supplies.values()))},"
                      f" not one power pin and {GROUND_PIN}")
    # Nets joined by lvsres are one net
    joined = {}

    def root(net):
        while joined.get(net, net) != net:
            net = joined[net]
        return net

    for device in devices:
        if device["kind"] == "R":
            first, second = (root(net) for net in device["nets"])
            if first != second:
                joined[first] = second
    gates = {root(device["nets"][1]) for device in devices if device["kind"] == "M"}
    channels = {root(net) for device in devices if device["kind"] == "M" for net in (device["nets"][0], device["nets"][2])}
    bulks = {device["nets"][3] for device in devices if device["kind"] == "M"}
    stray = bulks - set(supplies)
    if stray:
        raise Failure(f"{name}: transistor bulk on {' '.join(sorted(stray))}, not on a supply port")

    roles = {}
    for port in cell["ports"]:
        if port in supplies:
            roles[port] = "vdd" if supplies[port] in POWER_PINS else "0"
        elif root(port) in channels and (OUTPUT_NAMES.fullmatch(port) or root(port) not in gates):
            roles[port] = "output"
        else:
            roles[port] = "input"

    lines = [f".subckt leaf {' '.join(spice_name(port, names) for port in cell['ports'])}"]
    for device in devices:
        nets = " ".join(spice_name(net, names) for net in device["nets"])
        label = re.sub(r"[^A-Za-z0-9_]", "_", device["name"])
        if device["kind"] == "M":
            values = " ".join(f"{key}={value}" for key, value in device["values"].items())
            lines.append(f"XM{label} {nets} {device['model']} {values}")
        else:
            lines.append(f"R{label} {nets} {JOIN_RESISTANCE}")
    lines.append(".ends")
    internal = sorted({spice_name(net, names) for device in devices for net in device["nets"]}
                      - {spice_name(port, names) for port in cell["ports"]})
    return {"name": name, "power": powers.pop(), "ports": cell["ports"], "roles": roles, "names": names,
            "subckt": lines, "internal": internal, "transistors": sum(d["kind"] == "M" for d in devices)}


def leaf_deck(model, corner, models, levels, nodeset, control, title, presets=None):
    setting = CORNERS[corner]
    presets = presets or {}
    nodes = []
    for port in model["ports"]:
        role = model["roles"][port]
        net = spice_name(port, model["names"])
        if role in ("vdd", "0"):
            nodes.append(role)
        elif port in levels:
            nodes.append("vdd" if levels[port] else "0")
        elif port in presets:
            nodes.append(f"in_{net}")
        else:
            nodes.append(f"out_{net}")
    return "\n".join([
        title,
        f".lib {models}/cornerMOSlv.lib {setting['mos']}",
        f".temp {setting['temperature']}",
        "",
        *model["subckt"],
        "",
        f"Vsupply vdd 0 DC {setting['voltage']} AC 1",
        *presets.values(),
        f"Xcell {' '.join(nodes)} leaf",
        *[f".nodeset v({node})={value:.6g}" for node, value in sorted(nodeset.items())],
        "",
        ".control",
        *control,
        ".endc",
        ".end",
        "",
    ])


def at_rail(level, voltage):
    return abs(level) <= RAIL_TOLERANCE * voltage or abs(level - voltage) <= RAIL_TOLERANCE * voltage


def outputs_of(model, levels):
    return [port for port in model["ports"] if model["roles"][port] == "output" and port not in levels]


def settle(model, corner, models, levels, nodes, work, stem, label):
    """Releases the nodes found between the rails from alternate rails in a
    short transient, so that a latch left at its metastable point falls
    into a stored state. Every node's last value seeds the next run."""
    voltage = CORNERS[corner]["voltage"]
    middle = [node for node, value in sorted(nodes.items())
              if RAIL_TOLERANCE * voltage < value < (1 - RAIL_TOLERANCE) * voltage]
    if not middle:
        return None
    starts = {node: voltage if position % 2 else 0.0 for position, node in enumerate(middle)}
    probes = sorted(nodes)
    control = ["tran 10p 5n", "let last = length(time) - 1", *[f"print v({node})[last]" for node in probes]]
    text = leaf_deck(model, corner, models, levels, {}, control, f"{model['name']} settling, {corner} corner")
    text = text.replace(".control", "\n".join(f".ic v({node})={value:.6g}" for node, value in starts.items())
                        + "\n.control", 1)
    _, value = run_ngspice(text, f"{stem}.settle", label, work)
    return {node: value(f"v({node})[last]") for node in probes}


def simulate_leaf(job):
    model, corner, state, frequency, models, work = job
    voltage = CORNERS[corner]["voltage"]
    array = model["power"] == "VDDARRAY!"

    # Cells on the array supply are taken at rest, word lines low and bit
    # lines held at VDD by the precharge, as every row but the one accessed
    # is. Periphery
    # cells take both input levels, as the standard cells do.
    levels = {port: state for port in model["ports"] if model["roles"][port] == "input"}
    if array:
        levels.update({port: 1 for port in model["ports"] if model["roles"][port] == "output"})
    state_name = "rest" if array else ("high" if state else "low")
    stem = f"{model['name']}.{corner}.{state_name}"
    label = f"{model['name']} ({corner}, inputs {state_name})"
    nodeset = {}
    tied = []
    settled = False

    for attempt in range(6):
        outputs = outputs_of(model, levels)
        internal = [f"xcell.{node}" for node in model["internal"]]
        control = ["op",
                   "print i(vsupply)",
                   *[f"print v(out_{spice_name(port, model['names'])})" for port in outputs],
                   *[f"print v({node})" for node in internal],
                   f"ac lin 1 {frequency:g} {frequency:g}",
                   f"let supply_cap = -imag(i(vsupply))/(2*pi*{frequency:g})",
                   "print supply_cap",
                   *[f"print mag(v(out_{spice_name(port, model['names'])}))" for port in outputs]]
        title = f"{model['name']} supply capacitance, {corner} corner, inputs {state_name}"
        text = leaf_deck(model, corner, models, levels, nodeset, control, title)
        _, value = run_ngspice(text, stem, label, work)

        current = abs(value("i(vsupply)"))
        nodes = {node: value(f"v({node})") for node in internal}
        nodes.update({f"out_{spice_name(port, model['names'])}": value(f"v(out_{spice_name(port, model['names'])})")
                      for port in outputs})
        if current > QUIET_CURRENT_A and not settled:
            settled = True
            found = settle(model, corner, models, levels, nodes, work, stem, label)
            if found is not None:
                nodeset = found
                continue

        # An output with no driver in this state (a bit line, a tristate
        # node) is held at VDD, as the bit lines' precharge holds them.
        floating = [port for port in outputs if not at_rail(nodes[f"out_{spice_name(port, model['names'])}"], voltage)]
        if floating:
            for port in floating:
                levels[port] = 1
                nodeset.pop(f"out_{spice_name(port, model['names'])}", None)
            tied += floating
            continue

        # Drivers that fight with every node at a rail mean that the held
        # inputs form a state the macro never sets (write one and write
        # zero together, for one), so that state is left out.
        if current > QUIET_CURRENT_A:
            if all(at_rail(level, voltage) for level in nodes.values()):
                return {"state": state_name, "capacitance": None, "current": current, "tied": tied,
                        "settled": settled}
            raise Failure(f"{label}: supply current {current:.3g} A with nodes between the rails, not a quiet state")

        for port in outputs:
            level = value(f"v(out_{spice_name(port, model['names'])})")
            follows = value(f"mag(v(out_{spice_name(port, model['names'])}))")
            if abs(follows - (1 if level > voltage / 2 else 0)) > RAIL_TOLERANCE:
                raise Failure(f"{label}: output {port} moves {follows:.3f} of the supply in the AC run")
        capacitance = value("supply_cap")
        if capacitance < -NEGATIVE_LIMIT_F:
            raise Failure(f"{label}: supply capacitance {capacitance:g} F is not positive")
        return {"state": state_name, "capacitance": capacitance, "current": current,
                "tied": tied, "settled": settled}
    raise Failure(f"{label}: no quiet operating point after {attempt + 1} runs")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def def_supplies(path, macros):
    """Nets that the DEF's special nets join each macro supply pin to, and
    how many of each macro it places."""
    joins = {}
    placed = collections.Counter()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "SPECIALNETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith(f"END {section}"):
                section = None
                statement = ""
                continue
            statement += " " + stripped
            while ";" in statement:
                item, statement = statement.split(";", 1)
                tokens = item.split()
                if not tokens or tokens[0] != "-":
                    continue
                if section == "COMPONENTS" and len(tokens) > 2 and tokens[2] in macros:
                    placed[tokens[2]] += 1
                elif section == "SPECIALNETS":
                    for found in re.finditer(r"\(\s*\*\s+(\S+)\s*\)", item):
                        joins.setdefault(found.group(1), set()).add(tokens[1])
    for pin in SUPPLY_PINS:
        if len(joins.get(pin, ())) != 1:
            raise Failure(f"{path}: macro pin {pin} joined to nets {sorted(joins.get(pin, ()))}, not one")
    return {pin: joins[pin].pop() for pin in SUPPLY_PINS}, placed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def kit_description(kit):
    changelog = kit / "CHANGELOG.md"
    versions = kit / "versions.txt"
    for path in (changelog, versions):
        if not path.exists():
            raise Failure(f"kit file missing: {path}")
    heading = re.search(r"^## \[(.+?)\]\s*-?\s*(\S*)", changelog.read_text(), re.M)
    listed = re.search(r"^ngspice\s+(\S+)", versions.read_text(), re.M)
    if not (heading and listed):
        raise Failure("kit version not found in CHANGELOG.md or versions.txt")
    entry = f"{heading.group(1)} {heading.group(2)}".strip()
    return f"{KIT_NAME} (CHANGELOG top entry '{entry}', versions.txt lists ngspice {listed.group(1)})"


def main():
    parser = argparse.ArgumentParser(description="SRAM supply capacitance and access energy")
    parser.add_argument("--macros", nargs="+", default=MACROS)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT_NAME),
                        help="kit folder, default $PDK_ROOT/ihp-sg13g2")
    parser.add_argument("--sram-dir", help="folder with cdl/ and lib/, default KIT/libs.ref/sg13g2_sram")
    parser.add_argument("--corner", choices=sorted(LIBERTY_CORNERS), default="slow")
    parser.add_argument("--def", dest="defs", nargs="*", default=[], help="layouts whose supply joins are checked")
    parser.add_argument("--slew", type=float, default=DEFAULT_SLEW_NS, help="clock slew for the access time, ns")
    parser.add_argument("--load", type=float, default=DEFAULT_LOAD_PF, help="output load for the access time, pF")
    parser.add_argument("--frequency", type=float, default=DEFAULT_FREQUENCY, help="AC frequency in Hz")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--work", required=True, help="folder for decks, logs and the per-cell table")
    parser.add_argument("--out", required=True, help="CSV to write")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        if not 1 <= args.jobs <= MAX_JOBS:
            raise Failure(f"--jobs must be 1 to {MAX_JOBS}")
        kit = Path(args.kit)
        sram = Path(args.sram_dir) if args.sram_dir else kit / "libs.ref/sg13g2_sram"
        sources = {}
        for macro in args.macros:
            sources[macro] = (sram / "cdl" / f"{macro}.cdl", sram / "lib" / f"{macro}_{LIBERTY_CORNERS[args.corner]}.lib")
            for path in sources[macro]:
                if not path.exists():
                    raise Failure(f"{macro}: file missing: {path}")

        # Liberty figures
        figures = {macro: liberty_figures(sources[macro][1], macro, args.corner, args.slew, args.load)
                   for macro in args.macros}
        for macro, found in figures.items():
            names = {name.rstrip("!") for name in SUPPLY_PINS}
            if set(found["supplies"]) != names:
                raise Failure(f"{sources[macro][1]}: pg_pins {sorted(found['supplies'])}, not {sorted(names)}")

        # Netlists and census
        netlists = {}
        census = {}
        for macro in args.macros:
            netlists[macro] = read_cdl(sources[macro][0])
            census[macro] = leaf_census(netlists[macro], macro)

        # Layout joins
        layout_notes = []
        for path in args.defs:
            joins, placed = def_supplies(path, set(args.macros))
            layout_notes.append(f"{path}: " + ", ".join(f"{pin} on {net}" for pin, net in joins.items())
                                + "; places " + (", ".join(f"{count} {macro}" for macro, count in sorted(placed.items()))
                                                 or "none of these macros"))
            if joins["VDD!"] != joins["VDDARRAY!"]:
                raise Failure(f"{path}: VDDARRAY! is on {joins['VDDARRAY!']} and VDD! on {joins['VDD!']};"
                              " the capacitance sum assumes one net")

        # Kit and simulator
        models = kit / "libs.tech/ngspice/models"
        spiceinit = kit / "libs.tech/ngspice/.spiceinit"
        for path in (models / "cornerMOSlv.lib", spiceinit):
            if not path.exists():
                raise Failure(f"kit file missing: {path}")
        section = CORNERS[args.corner]["mos"]
        if not re.search(rf"^\s*\.lib\s+{section}\s*$", (models / "cornerMOSlv.lib").read_text(errors="replace"), re.M | re.I):
            raise Failure(f"section {section} not found in cornerMOSlv.lib")
        version = kit_description(kit)
        simulator = ngspice_version()

        # Simulations
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        shutil.copy(spiceinit, work / ".spiceinit")
        leaves = {}
        for macro in args.macros:
            for key in census[macro]:
                leaves[(macro, key)] = leaf_model(netlists[macro], key)
        jobs = []
        for (macro, key), model in leaves.items():
            states = (0,) if model["power"] == "VDDARRAY!" else (0, 1)
            for state in states:
                jobs.append(((macro, key), (model, args.corner, state, args.frequency, models, work)))
        results = collections.defaultdict(list)
        failures = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(simulate_leaf, job): leaf for leaf, job in jobs}
            for future in concurrent.futures.as_completed(futures):
                leaf = futures[future]
                try:
                    results[leaf].append(future.result())
                except Failure as problem:
                    failures.append(str(problem))
                except Exception as problem:
                    failures.append(f"{leaf[1][0]} in {leaf[0]}: {problem!r}")
        if failures:
            for problem in sorted(failures):
                print(f"sram_supply: FAILED {problem}", file=sys.stderr)
            raise Failure(f"{len(failures)} of {len(jobs)} AC runs failed, decks and logs in {work}")

        # Sums
        detail = io.StringIO()
        writer = csv.writer(detail, lineterminator="\n")
        writer.writerow(["macro", "cell", "supply", "instances", "transistors", "states", "left_out", "c_each_ff",
                         "c_total_pf", "supply_current_a", "held_at_vdd", "settled"])
        totals = {}
        for macro in args.macros:
            parts = {"VDD!": 0.0, "VDDARRAY!": 0.0}
            counts = {"VDD!": 0, "VDDARRAY!": 0}
            for key, count in sorted(census[macro].items(), key=lambda item: -item[1]):
                model = leaves[(macro, key)]
                runs = sorted(results[(macro, key)], key=lambda run: run["state"])
                quiet = [run for run in runs if run["capacitance"] is not None]
                if not quiet:
                    raise Failure(f"{model['name']} in {macro}: drivers fight in every input state")
                each = max(0.0, sum(run["capacitance"] for run in quiet) / len(quiet))
                parts[model["power"]] += each * count
                counts[model["power"]] += count
                writer.writerow([macro, model["name"], model["power"], count, model["transistors"],
                                 " ".join(run["state"] for run in quiet),
                                 " ".join(run["state"] for run in runs if run not in quiet) or "-", f"{each * 1e15:.4f}",
                                 f"{each * count * 1e12:.4f}", f"{max(run['current'] for run in quiet):.3g}",
                                 " ".join(sorted({port for run in runs for port in run["tied"]})) or "-",
                                 "yes" if any(run["settled"] for run in runs) else "no"])
            totals[macro] = (parts, counts)
        (work / "leaf_cells.csv").write_text(f"# Generated by scripts/grid_droop/sram_supply.py\n{detail.getvalue()}")

        # CSV
        setting = CORNERS[args.corner]
        table = io.StringIO()
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["macro", "corner", "voltage_v", "temperature_c", "c_supply_pf", "c_array_pf",
                         "c_periphery_pf", "array_cells", "periphery_cells", "e_read_pj", "e_write_pj",
                         "t_access_ns", "leakage_w", "ports", "method"])
        for macro in args.macros:
            parts, counts = totals[macro]
            ports = figures[macro]["ports"]
            read = max(port["read"] for port in ports)
            write = max(port["write"] for port in ports)
            access = max(port["access"] for port in ports)
            writer.writerow([macro, args.corner, f"{setting['voltage']:.2f}", setting["temperature"],
                             f"{(parts['VDD!'] + parts['VDDARRAY!']) * 1e12:.3f}", f"{parts['VDDARRAY!'] * 1e12:.3f}",
                             f"{parts['VDD!'] * 1e12:.3f}", counts["VDDARRAY!"], counts["VDD!"],
                             f"{read * 1e12:.4f}", f"{write * 1e12:.4f}", f"{access * 1e9:.4f}",
                             f"{figures[macro]['leakage']:.4e}", " ".join(port["clock"] for port in ports),
                             "lower bound: sum of leaf cells by instance count, no wiring or well capacitance"])
        header = [
            f"# Generated by scripts/grid_droop/sram_supply.py from {version}; simulated in ngspice-{simulator},"
            f" {section}, AC at {args.frequency / 1e6:g} MHz",
            *[f"# {macro}: {cdl} (sha256 {sha256_short(cdl)}), {lib} (sha256 {sha256_short(lib)},"
              f" dated {figures[macro]['date']})" for macro, (cdl, lib) in sources.items()],
            f"# Liberty: energy per access from the clock pin's internal_power (rise plus fall) when enabled with"
            f" a read or a write alone; access time the larger of cell_rise and cell_fall to the data outputs"
            f" at {args.slew:g} ns slew and {args.load:g} pF load; leakage from cell_leakage_power",
            "# Capacitance: VDD! and VDDARRAY! together to VSS!; array cells at rest, periphery cells the mean"
            " of inputs low and high",
            *[f"# Layout: {note}" for note in layout_notes],
        ]
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(header) + "\n" + table.getvalue())
    except Failure as problem:
        sys.exit(f"sram_supply: {problem}")

    print(f"{len(args.macros)} macros, {len(leaves)} leaf cells, {len(jobs)} AC runs,"
          f" {time.monotonic() - started:.1f} s; wrote {args.out} and {work / 'leaf_cells.csv'}")


if __name__ == "__main__":
    main()
