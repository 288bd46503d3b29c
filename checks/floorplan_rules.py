#!/usr/bin/env python3
# ============================================================================
# floorplan_rules.py  -  floorplan, pin, grid and scan rules by level
# ============================================================================
"""Hold a placed block (DEF) and its flow settings to the floorplan and scan
targets of its level. Exit 0 when every rule passes, 1 on a miss and 2 when
an input is missing or holds a line that is not understood."""

import argparse
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path


class InputError(Exception):
    """An input that is missing or cannot be read completely."""


# ============================================================================
# LEF
# ============================================================================
@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    cell_class: str = ""
    pins: dict = field(default_factory=dict)


@dataclass
class Library:
    macros: dict = field(default_factory=dict)
    routing_layers: list = field(default_factory=list)


def read_lef(paths):
    library = Library()
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise InputError(f"LEF {path} is missing")
        macro = None
        pin = None
        layer = None
        properties = False
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "LAYER" and len(words) >= 2:
                    layer = words[1]
                elif key == "TYPE" and layer and words[1:2] == ["ROUTING"]:
                    library.routing_layers.append(layer)
                elif key == "END" and words[1:2] == [layer]:
                    layer = None
                elif key == "MACRO" and len(words) >= 2:
                    macro = Macro(words[1])
                continue
            if key == "END" and words[1:2] == [macro.name]:
                library.macros[macro.name] = macro
                macro = None
            elif key == "SIZE" and len(words) >= 4:
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "CLASS" and pin is None and len(words) >= 2:
                macro.cell_class = words[1]
            elif key == "PIN" and len(words) >= 2:
                pin = words[1]
                macro.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif key == "DIRECTION" and pin:
                macro.pins[pin]["direction"] = words[1]
            elif key == "USE" and pin:
                macro.pins[pin]["use"] = words[1]
            elif key == "END" and pin and words[1:2] == [pin]:
                pin = None
    return library


# ============================================================================
# DEF
# ============================================================================
@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layers: list = field(default_factory=list)
    rects: list = field(default_factory=list)
    x: int = 0
    y: int = 0
    status: str = "UNPLACED"


@dataclass
class Design:
    name: str = ""
    units: int = 0
    die: tuple = ()
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_layers: dict = field(default_factory=dict)
    special_wires: dict = field(default_factory=dict)


SKIPPED_SECTIONS = {"VIAS", "PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS",
                    "NONDEFAULTRULES", "STYLES", "FILLS", "SCANCHAINS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                     "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}


def statements(lines, start):
    """Yield (line number, words) for each ';'-ended statement from START on."""
    words = []
    first = start
    for number in range(start, len(lines)):
        text = "" if lines[number].lstrip().startswith("#") else lines[number]
        if not words:
            first = number
        words.extend(text.split())
        if words and words[0] == "END":
            yield first, words
            words = []
            continue
        if words and words[-1] == ";":
            yield first, words[:-1]
            words = []
    if words:
        raise InputError(f"line {first + 1}: statement without an end")


def parse_component(words, number):
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"line {number + 1}: component not understood")
    component = Component(words[1], words[2], "UNPLACED", 0, 0, "N")
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"line {number + 1}: component {words[1]} not understood at '{words[index]}'")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER", "FIRM"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise InputError(f"line {number + 1}: location of {words[1]} not understood")
            component.status = keyword
            component.x, component.y = int(words[index + 3]), int(words[index + 4])
            component.orient = words[index + 6]
            index += 7
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
            index += 3
        elif keyword == "UNPLACED":
            index += 2
        elif keyword == "HALO":
            index += 6 if words[index + 2] != "SOFT" else 7
        else:
            raise InputError(f"line {number + 1}: component keyword {keyword} not understood")
    return component


def parse_pin(words, number):
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"line {number + 1}: pin not understood")
    pin = Pin(words[1], "", "INPUT", "SIGNAL")
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"line {number + 1}: pin {words[1]} not understood at '{words[index]}'")
        keyword = words[index + 1]
        if keyword == "NET":
            pin.net = words[index + 2]
            index += 3
        elif keyword == "DIRECTION":
            pin.direction = words[index + 2]
            index += 3
        elif keyword == "USE":
            pin.use = words[index + 2]
            index += 3
        elif keyword in ("SPECIAL", "PORT"):
            index += 2
        elif keyword == "LAYER":
            layer = words[index + 2]
            numbers = [int(word) for word in words[index + 3:index + 11] if word not in "()"]
            if len(numbers) != 4:
                raise InputError(f"line {number + 1}: shape of pin {words[1]} not understood")
            pin.layers.append(layer)
            pin.rects.append(tuple(numbers))
            index += 11
        elif keyword in ("PLACED", "FIXED", "COVER", "FIRM"):
            pin.status = keyword
            pin.x, pin.y = int(words[index + 3]), int(words[index + 4])
            index += 7
        else:
            raise InputError(f"line {number + 1}: pin keyword {keyword} not understood")
    return pin


def parse_net(words, number):
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"line {number + 1}: net not understood")
    name = words[1]
    pins = []
    layers = set()
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise InputError(f"line {number + 1}: connection of net {name} not understood")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    routing = False
    for position in range(index, len(words)):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[position - 1] == "+":
            routing = True
            layers.add(words[position + 1])
        elif routing and word == "NEW":
            layers.add(words[position + 1])
    return name, pins, layers


def parse_special_net(words):
    wires = set()
    for position, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 2 < len(words):
            layer, width = words[position + 1], words[position + 2]
            if width.isdigit() and int(width) > 0:
                wires.add(layer)
    return words[1], wires


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"DEF {path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    design = Design()
    section = None
    for number, words in statements(lines, 0):
        key = words[0]
        if section:
            if key == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS":
                component = parse_component(words, number)
                design.components[component.name] = component
            elif section == "PINS":
                pin = parse_pin(words, number)
                if pin.name in design.pins:
                    design.pins[pin.name].layers += pin.layers
                    design.pins[pin.name].rects += pin.rects
                else:
                    design.pins[pin.name] = pin
            elif section == "NETS":
                name, pins, layers = parse_net(words, number)
                design.nets[name] = pins
                design.net_layers[name] = layers
            elif section == "SPECIALNETS":
                name, wires = parse_special_net(words)
                design.special_wires[name] = wires
            continue
        if key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = key
        elif key in SKIPPED_SECTIONS:
            section = key
        elif key == "UNITS":
            design.units = int(words[3])
        elif key == "DESIGN":
            design.name = words[1]
        elif key == "DIEAREA":
            numbers = [int(word) for word in words[1:] if word not in "()"]
            if len(numbers) != 4:
                raise InputError(f"line {number + 1}: only a rectangular die is understood")
            design.die = tuple(numbers)
        elif key == "END" and words[1:2] == ["DESIGN"]:
            return design
        elif key in HEADER_STATEMENTS:
            continue
        else:
            raise InputError(f"line {number + 1}: '{key}' not understood")
    raise InputError("DEF ends without END DESIGN")


# ============================================================================
# Flow settings
# ============================================================================
def read_config(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"settings {path} are missing")
    settings = {}
    assignment = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?::=|\?=|\+=|=)\s*(.*)$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = assignment.match(text)
        if not match:
            raise InputError(f"{path}:{number}: '{line.strip()}' not understood")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def numbers_of(settings, key, count):
    try:
        values = [float(word) for word in settings[key].split()]
    except (KeyError, ValueError):
        raise InputError(f"setting {key} is missing or not numeric")
    if len(values) != count:
        raise InputError(f"setting {key} needs {count} numbers")
    return values


# ============================================================================
# Results
# ============================================================================
class Results:
    def __init__(self):
        self.rows = []

    def add(self, rule, passed, detail):
        self.rows.append((rule, "pass" if passed else "FAIL", detail))

    def skip(self, rule, detail):
        self.rows.append((rule, "skip", detail))

    def failed(self):
        return any(state == "FAIL" for _, state, _ in self.rows)

    def print(self):
        width = max(len(rule) for rule, _, _ in self.rows)
        for rule, state, detail in self.rows:
            print(f"{rule:<{width}}  {state:<4}  {detail}")


# ============================================================================
# Shared geometry and netlist helpers
# ============================================================================
class Block:
    def __init__(self, design, library, settings):
        self.design = design
        self.library = library
        self.settings = settings
        self.scale = float(design.units)
        self.core = [value * self.scale for value in numbers_of(settings, "CORE_AREA", 4)]
        self.die = design.die
        missing = {c.master for c in design.components.values()} - set(library.macros)
        if missing:
            raise InputError(f"no LEF for {sorted(missing)[:5]}")
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for net, pins in design.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    port = design.pins.get(pin)
                    role = "driver" if port and port.direction == "INPUT" else "load"
                else:
                    master = library.macros[design.components[instance].master]
                    direction = master.pins.get(pin, {}).get("direction", "INPUT")
                    role = "driver" if direction == "OUTPUT" else "load"
                    self.pin_net[(instance, pin)] = net
                if role == "driver":
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def um(self, value):
        return value / self.scale

    def box(self, component):
        master = self.library.macros[component.master]
        width, height = master.width * self.scale, master.height * self.scale
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def cells_of_class(self, cell_class):
        return [c for c in self.design.components.values()
                if self.library.macros[c.master].cell_class == cell_class]

    def driver_of(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def clock_root(self, instance, pin="CLK"):
        """Follow a clock pin back through buffers, inverters and gates to a port."""
        for _ in range(64):
            net = self.pin_net.get((instance, pin))
            if net is None:
                return None
            driver = self.driver_of(net)
            if driver is None:
                return None
            instance, out_pin = driver
            if instance == "PIN":
                return out_pin
            master = self.library.macros[self.design.components[instance].master]
            pin = "CLK" if "CLK" in master.pins else "A" if "A" in master.pins else None
            if pin is None:
                return None
        return None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# ============================================================================
# corr_part
# ============================================================================
PART_REFERENCE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PART_BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PART_PIN_GROUPS = [
    ("broadcast", ["bc_valid", "bc_addr", "bc_first", "bc_ref_wr", "bc_data", "part_shift"]),
    ("readback", ["rb_req", "rb_addr", "rb_valid", "rb_data"]),
    ("BIST", ["bist_en", "bist_addr", "bist_op", "bist_pattern", "bist_compare", "bist_fail"]),
    ("control", ["core_rst_n", "part_clk_en", "scan_en", "test_mode", "scan_in", "scan_out", "core_clk"]),
]
PART_CORE_UM = (1573.44, 786.24)
PART_UTILIZATION = 52.0
PART_UTILIZATION_TOLERANCE = 1.0
PART_SCAN_CHAINS = 4
PART_MAX_FANOUT = 8
PART_SIGNAL_TOP = "Metal5"
PART_PIN_LAYER = "Metal4"
PART_GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
PART_SUPPLY_PIN_LAYER = "TopMetal1"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FIRST_STAGE_NAME = re.compile(r"first_stage|_meta\b|sync\w*\\?\[0\\?\]")
SPARE_PREFIX = re.compile(r"^spare_\d+_")
SPARE_GROUP = {"sg13g2_sdfrbpq_1": 1, "sg13g2_inv_1": 2, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1,
               "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1, "sg13g2_buf_1": 1,
               "sg13g2_tiehi": 1, "sg13g2_tielo": 2}
SPARE_FLOP_TIES = {"D": "sg13g2_tielo", "SCD": "sg13g2_tielo", "SCE": "sg13g2_tielo", "RESET_B": "sg13g2_tiehi"}
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|tie|antenna)")


def rule_core(block, results):
    width = block.um(block.core[2] - block.core[0])
    height = block.um(block.core[3] - block.core[1])
    within = abs(width - PART_CORE_UM[0]) <= 1.0 and abs(height - PART_CORE_UM[1]) <= 1.0
    results.add("core size", within, f"{width:.2f} x {height:.2f} um (plan {PART_CORE_UM[0]:.0f} x {PART_CORE_UM[1]:.0f})")


def rule_utilization(block, results):
    if block.start is None:
        results.add("utilization", False, "no floorplan DEF given (--start-def), so the starting utilization is unknown")
        return
    start = block.start
    scale2 = start.scale ** 2
    core_area = (start.core[2] - start.core[0]) * (start.core[3] - start.core[1]) / scale2
    cell_area = macro_area = 0.0
    for component in start.design.components.values():
        master = start.library.macros[component.master]
        area = master.width * master.height
        if master.cell_class == "BLOCK":
            macro_area += area
        elif not re.search(r"fill|decap", component.master):
            cell_area += area
    percent = 100.0 * (cell_area + macro_area) / core_area
    results.add("utilization", abs(percent - PART_UTILIZATION) <= PART_UTILIZATION_TOLERANCE,
                f"{percent:.1f}% at the floorplan (cells {cell_area:,.0f} um2, macros {macro_area:,.0f} um2, "
                f"core {core_area:,.0f} um2; plan {PART_UTILIZATION:.0f}% within {PART_UTILIZATION_TOLERANCE:.0f})")


def rule_macros(block, results):
    halo_x, halo_y = numbers_of(block.settings, "MACRO_PLACE_HALO", 2)
    halo = min(halo_x, halo_y) * block.scale
    macros = block.cells_of_class("BLOCK")
    references = [m for m in macros if m.master == PART_REFERENCE]
    banks = sorted((m for m in macros if m.master == PART_BANK), key=lambda m: m.name)
    row = 3.78 * block.scale
    site = 0.48 * block.scale

    if len(references) != 1 or len(banks) != 2 or len(macros) != 3:
        results.add("macro set", False, f"{len(references)} reference SRAMs, {len(banks)} banks, "
                    f"{len(macros)} macros in all (expected 1, 2 and 3)")
        return
    results.add("macro set", True, "1 reference SRAM and 2 partial banks")

    reference = references[0]
    box = block.box(reference)
    west_south = abs(box[0] - block.core[0]) <= site and abs(box[1] - block.core[1]) <= row
    results.add("reference SRAM", west_south and reference.orient == "FS",
                f"{reference.name} at ({block.um(box[0]):.2f}, {block.um(box[1]):.2f}) {reference.orient}; "
                "expected the core's south-west corner, FS (pins facing north)")

    indexes = [re.findall(r"\d+", bank.name) for bank in banks]
    north = all(block.core[3] - block.box(bank)[3] <= row and block.box(bank)[3] <= block.core[3] for bank in banks)
    facing = all(bank.orient == "N" for bank in banks)
    west_first = block.box(banks[0])[0] < block.box(banks[1])[0] and indexes[0] < indexes[1]
    results.add("partial banks", north and facing and west_first,
                ", ".join(f"{b.name} at ({block.um(block.box(b)[0]):.2f}, {block.um(block.box(b)[1]):.2f}) {b.orient}"
                          for b in banks) + "; expected along the north edge, N (pins facing south), bank 0 west")

    placed = [c for c in block.cells_of_class("CORE") if c.status in ("PLACED", "FIXED", "FIRM")]
    intruders = []
    for macro in macros:
        keep_out = grow(block.box(macro), halo - 1)
        intruders += [c.name for c in placed if overlaps(block.box(c), keep_out)]
    results.add("macro halo", not intruders,
                f"no cell within {block.um(halo):.0f} um of a macro" if not intruders else
                f"{len(intruders)} cells inside a halo, such as {intruders[:3]}")

    spacing = []
    for first in macros:
        for second in macros:
            if first.name < second.name and overlaps(grow(block.box(first), halo - 1), block.box(second)):
                spacing.append(f"{first.name}/{second.name}")
    results.add("macro channels", not spacing,
                f"macros at least {block.um(halo):.0f} um apart" if not spacing else f"too close: {spacing}")

    lanes = {}
    for component in block.cells_of_class("CORE"):
        match = re.search(r"lane\\?\[(\d)\\?\]|lane(\d)", component.name)
        if match:
            lane = int(match.group(1) or match.group(2))
            lanes.setdefault(lane, []).append(block.box(component)[0])
    if sorted(lanes) != [0, 1]:
        results.add("lanes under banks", False, f"lane cells found for lanes {sorted(lanes)}, expected 0 and 1")
    else:
        centres = [sum(xs) / len(xs) for _, xs in sorted(lanes.items())]
        bank_centres = [(block.box(b)[0] + block.box(b)[2]) / 2 for b in banks]
        nearer = all(abs(centres[i] - bank_centres[i]) < abs(centres[i] - bank_centres[1 - i]) for i in (0, 1))
        results.add("lanes under banks", nearer,
                    f"lane 0 centre x {block.um(centres[0]):.0f} um, lane 1 {block.um(centres[1]):.0f} um; "
                    f"banks at {block.um(bank_centres[0]):.0f} and {block.um(bank_centres[1]):.0f} um")


def rule_pins(block, results):
    middle = (block.die[0] + block.die[2]) / 2
    signal = [p for p in block.design.pins.values() if p.use not in ("POWER", "GROUND")]
    supply = [p for p in block.design.pins.values() if p.use in ("POWER", "GROUND")]
    misplaced = []
    for pin in signal:
        if pin.status == "UNPLACED" or not pin.rects:
            misplaced.append(f"{pin.name} unplaced")
            continue
        bottom = pin.y + min(rect[1] for rect in pin.rects)
        if pin.layers != [PART_PIN_LAYER]:
            misplaced.append(f"{pin.name} on {pin.layers}")
        elif bottom != block.die[1]:
            misplaced.append(f"{pin.name} off the south edge")
        elif pin.x < middle:
            misplaced.append(f"{pin.name} in the western half")
    results.add("signal pins", not misplaced and bool(signal),
                f"{len(signal)} pins on the south edge, eastern half, {PART_PIN_LAYER}" if not misplaced
                else f"{len(misplaced)} misplaced, such as {misplaced[:3]}")

    spans = []
    unknown = set(p.name for p in signal)
    for group, bases in PART_PIN_GROUPS:
        xs = [p.x for p in signal if re.sub(r"\[\d+\]$", "", p.name) in bases]
        unknown -= {p.name for p in signal if re.sub(r"\[\d+\]$", "", p.name) in bases}
        spans.append((group, min(xs) if xs else None, max(xs) if xs else None))
    ordered = all(spans[i][2] is not None and spans[i + 1][1] is not None and spans[i][2] < spans[i + 1][1]
                  for i in range(len(spans) - 1))
    results.add("pin order", ordered and not unknown,
                "west to east: " + ", ".join(group for group, _, _ in spans) if ordered and not unknown
                else f"groups out of order or ports outside the plan: {sorted(unknown)[:5]}")

    wrong = [p.name for p in supply if set(p.layers) != {PART_SUPPLY_PIN_LAYER}]
    results.add("supply pins", bool(supply) and not wrong,
                f"{len(supply)} supply pins on {PART_SUPPLY_PIN_LAYER}" if supply and not wrong
                else f"supply pins missing or off {PART_SUPPLY_PIN_LAYER}: {wrong}")


def rule_layers(block, results):
    layers = block.library.routing_layers
    top = block.settings.get("MAX_ROUTING_LAYER")
    results.add("signal top layer", top == PART_SIGNAL_TOP, f"MAX_ROUTING_LAYER {top} (plan {PART_SIGNAL_TOP})")
    if PART_SIGNAL_TOP not in layers:
        raise InputError(f"technology LEF has no routing layer {PART_SIGNAL_TOP}")
    allowed = set(layers[:layers.index(PART_SIGNAL_TOP) + 1])
    above = sorted({layer for net_layers in block.design.net_layers.values() for layer in net_layers} - allowed)
    results.add("signal wiring", not above,
                "signal wiring within Metal1 to Metal5" if not above else f"signal wiring on {above}")
    grid = set().union(*block.design.special_wires.values()) if block.design.special_wires else set()
    results.add("grid layers", grid == PART_GRID_LAYERS,
                f"supply wires on {sorted(grid)} (plan {sorted(PART_GRID_LAYERS)})")


def scan_successors(block, net, depth=8):
    """Scan inputs and the scan-out port reached from NET through buffers."""
    flops, reaches_end = [], False
    for instance, pin in block.loads.get(net, []):
        if instance == "PIN":
            reaches_end = reaches_end or pin.startswith(block.settings.get("SCAN_OUT_PORT", "?"))
        elif pin == "SCD":
            flops.append(instance)
        elif pin == "A" and depth > 0 and block.design.components[instance].master.startswith("sg13g2_buf"):
            out = block.pin_net.get((instance, "X"))
            if out:
                more, end = scan_successors(block, out, depth - 1)
                flops += more
                reaches_end = reaches_end or end
    return flops, reaches_end


def may_be_first_stage(block, flop):
    if FIRST_STAGE_NAME.search(flop):
        return True
    net = block.pin_net.get((flop, "D"))
    driver = block.driver_of(net) if net else None
    if driver is None:
        return False
    instance, _ = driver
    if instance == "PIN":
        return True
    return block.design.components[instance].master.startswith("sg13g2_tie")


def driver_master(block, instance, pin):
    net = block.pin_net.get((instance, pin))
    driver = block.driver_of(net) if net else None
    if driver is None or driver[0] == "PIN":
        return None
    return block.design.components[driver[0]].master


def spare_flops(block):
    """Scan flops whose scan enable comes from a tie cell, which only the
    spare groups have."""
    return {c.name for c in block.design.components.values()
            if SCAN_FLOP.match(c.master) and (driver_master(block, c.name, "SCE") or "").startswith("sg13g2_tie")}


def rule_scan(block, results):
    settings = block.settings
    clocks = settings.get("SCAN_CHAIN_CLOCKS", "").split()
    scan_in, scan_out = settings.get("SCAN_IN_PORT"), settings.get("SCAN_OUT_PORT")
    spares = spare_flops(block)
    flops = [c.name for c in block.design.components.values() if SCAN_FLOP.match(c.master) and c.name not in spares]
    plain = [c.name for c in block.design.components.values()
             if re.match(r"^sg13g2_dfr|^sg13g2_dll|^sg13g2_dlh", c.master)]
    if len(clocks) != PART_SCAN_CHAINS or not scan_in or not scan_out:
        results.add("scan settings", False, f"SCAN_CHAIN_CLOCKS names {len(clocks)} chains, plan {PART_SCAN_CHAINS}")
        return
    results.add("scan flops", bool(flops) and not plain,
                f"{len(flops)} scan flops, {len(plain)} flops or latches without scan")
    open_pins = [f for f in flops if (f, "SCD") not in block.pin_net]
    if open_pins:
        results.add("scan chains", False, f"not stitched: {len(open_pins)} of {len(flops)} SCD pins open")
        return

    seen = set()
    faults = []
    lengths = []
    for index in range(PART_SCAN_CHAINS):
        net = f"{scan_in}[{index}]"
        end_port = f"{scan_out}[{index}]"
        chain = []
        while True:
            flops_next, reaches_end = scan_successors(block, net)
            if len(flops_next) == 1 and not reaches_end:
                flop = flops_next[0]
                if flop in chain:
                    faults.append(f"chain {index} loops at {flop}")
                    chain = None
                    break
                chain.append(flop)
                net = block.pin_net.get((flop, "Q"))
                if net is None:
                    faults.append(f"chain {index} ends at the open Q of {flop}")
                    chain = None
                    break
            elif reaches_end and not flops_next:
                break
            else:
                faults.append(f"chain {index} forks or breaks at net {net} "
                              f"({len(flops_next)} scan inputs, port {'reached' if reaches_end else 'not reached'})")
                chain = None
                break
        if not chain:
            continue
        lengths.append(len(chain))
        seen.update(chain)
        roots = {block.clock_root(flop) for flop in chain}
        if roots != {clocks[index]}:
            faults.append(f"chain {index} is clocked by {sorted(map(str, roots))}, plan {clocks[index]}")
        if may_be_first_stage(block, chain[-1]):
            faults.append(f"chain {index} ends on {chain[-1]}, which may be a synchronizer's first stage")
    missing = set(flops) - seen
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain")
    results.add("scan chains", not faults,
                f"{PART_SCAN_CHAINS} chains of {lengths} flops, one clock each, no synchronizer at an end"
                if not faults else "; ".join(faults[:4]))


def rule_scan_enable(block, results):
    """scan_en reaches every scan flop through a tree whose nets respect the fanout limit."""
    port = block.settings.get("SCAN_ENABLE_PORT", "")
    flops = {c.name for c in block.design.components.values() if SCAN_FLOP.match(c.master)} - spare_flops(block)
    frontier, reached, buffers, widest, depth = [port], set(), 0, 0, 0
    while frontier and depth < 64:
        following = []
        for net in frontier:
            loads = block.loads.get(net, [])
            widest = max(widest, len(loads))
            for instance, pin in loads:
                if pin == "SCE":
                    reached.add(instance)
                elif instance != "PIN" and pin == "A" and re.match(r"sg13g2_(buf|inv)", block.design.components[instance].master):
                    buffers += 1
                    following.append(block.pin_net.get((instance, "X")) or block.pin_net.get((instance, "Y")))
        frontier = [net for net in following if net]
        depth += 1
    complete = reached >= flops and bool(flops)
    results.add("scan enable tree", complete and widest <= PART_MAX_FANOUT,
                f"{len(reached)} of {len(flops)} scan flops through {buffers} buffers in {depth} levels, "
                f"widest net {widest} (limit {PART_MAX_FANOUT})")


def rule_spares(block, results):
    """Spare groups of the planned make-up, tied and open, and one within
    SPARE_REACH of every logic cell."""
    reach = numbers_of(block.settings, "SPARE_REACH", 1)[0] * block.scale
    flops = sorted(spare_flops(block))
    if not flops:
        results.add("spare groups", False, "no spare flop")
        return
    faults = []
    centres = []
    members = {}
    for component in block.design.components.values():
        match = SPARE_PREFIX.match(component.name)
        if match:
            members.setdefault(match.group(0), []).append(component.master)
    for flop in flops:
        match = SPARE_PREFIX.match(flop)
        if not match:
            faults.append(f"{flop} is tied as a spare but not named as one")
            continue
        found = {master: members[match.group(0)].count(master) for master in set(members[match.group(0)])}
        if found != SPARE_GROUP:
            faults.append(f"group {match.group(0)} holds {sorted(found.items())}")
        wrong = [pin for pin, tie in SPARE_FLOP_TIES.items() if driver_master(block, flop, pin) != tie]
        if wrong:
            faults.append(f"{flop} has {', '.join(wrong)} not tied as planned")
        if block.loads.get(block.pin_net.get((flop, "Q")), []):
            faults.append(f"{flop} drives a load")
        if block.clock_root(flop) is None:
            faults.append(f"{flop} has no clock")
        box = block.box(block.design.components[flop])
        centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    farthest, where = 0.0, None
    for component in block.design.components.values():
        if SPARE_PREFIX.match(component.name) or NOT_LOGIC.match(component.master):
            continue
        if block.library.macros[component.master].cell_class != "CORE":
            continue
        box = block.box(component)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres) if centres else float("inf")
        if distance > farthest:
            farthest, where = distance, component.name
    if farthest > reach:
        faults.append(f"{where} lies {block.um(farthest):.1f} um from the nearest group (reach {block.um(reach):g} um)")
    results.add("spare groups", not faults,
                f"{len(flops)} groups, every logic cell within {block.um(farthest):.1f} um of one"
                if not faults else "; ".join(faults[:3]))


LEVELS = {
    "corr_part": [rule_core, rule_utilization, rule_macros, rule_pins, rule_layers, rule_scan,
                  rule_scan_enable, rule_spares],
}


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start-def", help="floorplan DEF, for the starting utilization")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        design = read_def(args.def_path)
        settings = read_config(args.config)
        block = Block(design, library, settings)
        block.start = Block(read_def(args.start_def), library, settings) if args.start_def else None
        results = Results()
        for rule in LEVELS[args.level]:
            rule(block, results)
    except InputError as error:
        print(f"floorplan_rules: {error}", file=sys.stderr)
        return 2
    except (IndexError, ValueError, KeyError) as error:
        print(f"floorplan_rules: input not understood ({type(error).__name__}: {error})", file=sys.stderr)
        return 2

    print(f"floorplan rules of {args.level} on {args.def_path}")
    results.print()
    if results.failed():
        print("floorplan_rules: FAIL")
        return 1
    print("floorplan_rules: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
