#!/usr/bin/env python3
# ============================================================================
# floorplan_rules_top.py  -  floorplan and scan rules of corr_top
# ============================================================================
"""Hold a corr_top layout (DEF) and the flow's settings to the top floorplan:
partitions, spine SRAMs, ports, power grid, supply taps and scan chains.
Exit 0 when every rule passes, 1 on a miss and 2 when an input is missing or
holds a line that is not understood."""

import argparse
import re
import sys
from pathlib import Path

PART = "corr_part"
FFT_BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CAPTURE_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
PART_PLACES = {
    "u_part0": ("west", "north", "N"),
    "u_part1": ("east", "north", "FN"),
    "u_part2": ("west", "south", "FS"),
    "u_part3": ("east", "south", "S"),
}
WEST_PORTS = re.compile(r"^(sample_clk|sample_rst_n|smp_.*|tap_.*|scan_.*|test_mode)$")
SOUTH_PORTS = re.compile(r"^(pkt_.*|core_clk|core_rst_n)$")
EAST_PORTS = re.compile(r"^synth_.*$")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PASS_THROUGH = {"A": ("X", "Y"), "CLK": ("GCLK",)}
TAP_EDGE_UM = 200.0
PART_CHAINS = 4
WIDE_STRAP_UM = 10.0
SPINE_TOLERANCE_UM = 5.0
BANK_GAP_TOLERANCE_UM = 5.0
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                     "ROW", "TRACKS", "GCELLGRID"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "GROUPS",
                    "STYLES", "FILLS", "SLOTS", "SCANCHAINS"}
COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "FIRM", "COVER", "UNPLACED", "WEIGHT", "HALO",
                      "ROUTEHALO", "EEQMASTER", "REGION", "PROPERTY", "MASKSHIFT", "GENERATE"}


class RuleError(Exception):
    """An input that cannot be read or parsed."""


class RuleStop(Exception):
    """A failed rule that leaves the later rules nothing to judge."""


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise RuleError(f"LEF {path} is missing")
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
            if not size:
                raise RuleError(f"LEF {path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rects = []
                for port in re.finditer(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", pin_body):
                    for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port.group(2)):
                        rects.append((port.group(1), *map(float, rect.groups())))
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer and any(buffer):
        raise RuleError(f"unterminated DEF statement: {' '.join(buffer)[:80]}")


def read_def(path):
    if not Path(path).is_file():
        raise RuleError(f"DEF {path} is missing")
    lines = Path(path).read_text(errors="replace").splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}}
    section = None
    body = []
    ended = False
    for number, line in enumerate(lines, 1):
        head = line.split()
        if not head or head[0].startswith("#"):
            continue
        if section is None:
            if head[0] == "UNITS":
                design["dbu"] = float(head[3])
            elif head[0] == "DIEAREA":
                if "dbu" not in design:
                    raise RuleError(f"DEF {path}: DIEAREA before UNITS")
                design["die"] = [float(v) / design["dbu"] for v in re.findall(r"-?\d+", line)]
                if len(design["die"]) != 4:
                    raise RuleError(f"DEF {path} line {number}: only a rectangular die is understood")
            elif head[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") or head[0] in SKIPPED_SECTIONS:
                section, body = head[0], []
            elif head[:2] == ["END", "DESIGN"]:
                ended = True
                break
            elif head[0] not in HEADER_STATEMENTS:
                raise RuleError(f"DEF {path} line {number}: '{head[0]}' not understood")
            continue
        if head[0] == "END" and len(head) > 1 and head[1] == section:
            if section not in SKIPPED_SECTIONS:
                parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    if not ended:
        raise RuleError(f"DEF {path} ends without END DESIGN")
    for key in ("dbu", "die"):
        if key not in design:
            raise RuleError(f"DEF {path} has no {key}")
    if not design["components"] or not design["pins"] or not design["nets"]:
        raise RuleError(f"DEF {path} lacks components, pins or nets")
    return design


def parse_section(design, section, body):
    dbu = design["dbu"]
    for text in statements(body):
        if not text.startswith("- "):
            raise RuleError(f"unparsed {section} line: {text[:80]}")
        if section == "COMPONENTS":
            unknown = sorted(set(re.findall(r"\+ (\w+)", text)) - COMPONENT_KEYWORDS)
            if unknown:
                raise RuleError(f"component keyword {unknown[0]} not understood: {text[:80]}")
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not match:
                if not re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\b", text):
                    name, master = text.split()[1:3]
                    design["components"][name] = {"master": master, "placed": False}
                    continue
                raise RuleError(f"unparsed component: {text[:80]}")
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "placed": True, "status": status,
                                          "x": int(x) / dbu, "y": int(y) / dbu, "orient": orient}
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            if not match:
                raise RuleError(f"unparsed pin: {text[:80]}")
            use = re.search(r"\+ USE (\w+)", text)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            shapes = []
            for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                                    r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text):
                layer, x0, y0, x1, y1, px, py, _ = port.groups()
                shapes.append((layer, (int(px) + int(x0)) / dbu, (int(py) + int(y0)) / dbu,
                               (int(px) + int(x1)) / dbu, (int(py) + int(y1)) / dbu))
            design["pins"].setdefault(match.group(1), {"net": match.group(2),
                                                       "use": use.group(1) if use else "SIGNAL",
                                                       "direction": direction.group(1) if direction else "",
                                                       "shapes": []})["shapes"].extend(shapes)
        elif section == "NETS":
            # A routed net lists its wiring after its connections, with
            # coordinates in the same brackets, so only the part ahead of
            # the first '+' is read.
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
        elif section == "SPECIALNETS":
            name = text.split()[1]
            stripes = []
            for wire in re.finditer(r"(\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", text):
                layer, width, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                stripes.append((layer, int(width) / dbu, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
            design["special"][name] = stripes


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_config(path):
    if not Path(path).is_file():
        raise RuleError(f"config {path} is missing")
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    for key in ("TOP_MARGIN", "TOP_CHANNEL", "TOP_SPINE", "MAX_ROUTING_LAYER", "SCAN_CHAIN_CLOCKS"):
        if key not in values:
            raise RuleError(f"config {path} has no {key}")
    return values


# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------
def transform(component, size, x, y):
    width, height = size
    orient = component["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    if orient not in ("N", "FN", "FS", "S"):
        raise RuleError(f"orientation {orient} is not handled")
    return component["x"] + x, component["y"] + y


SPARE_PREFIX = re.compile(r"^spare_\d+_")
SPARE_GROUP = {"sg13g2_sdfrbpq_1": 1, "sg13g2_inv_1": 2, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1,
               "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1, "sg13g2_buf_1": 1,
               "sg13g2_tiehi": 1, "sg13g2_tielo": 2}
SPARE_FLOP_TIES = {"D": "sg13g2_tielo", "SCD": "sg13g2_tielo", "SCE": "sg13g2_tielo", "RESET_B": "sg13g2_tiehi"}
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|tie|antenna)")


def box_of(component, size):
    return (component["x"], component["y"], component["x"] + size[0], component["y"] + size[1])


def bank_index(name):
    match = re.search(r"bank(\d+)", name)
    if not match:
        raise RuleError(f"FFT bank {name} has no bank number")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
class Rules:
    def __init__(self, design, macros, config):
        self.used_groups = set()
        self.design = design
        self.macros = macros
        self.config = config
        self.failures = 0
        self.die = design["die"]
        self.centre_x = (self.die[0] + self.die[2]) / 2.0
        self.centre_y = (self.die[1] + self.die[3]) / 2.0

    def result(self, rule, ok, text):
        print(f"check {rule} {'pass' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures += 1

    def size(self, master):
        if master not in self.macros:
            raise RuleError(f"no LEF for {master}")
        return self.macros[master]["size"]

    def instances(self, master):
        return sorted((name, comp) for name, comp in self.design["components"].items()
                      if comp["master"] == master)

    def partitions(self):
        found = dict(self.instances(PART))
        self.result("partitions", sorted(found) == sorted(PART_PLACES),
                    f"instances {', '.join(sorted(found)) or 'none'}")
        if sorted(found) != sorted(PART_PLACES):
            raise RuleStop("the partitions are not u_part0 to u_part3")
        size = self.size(PART)
        boxes = {}
        for name, (side, row, orient) in PART_PLACES.items():
            comp = found[name]
            box = box_of(comp, size)
            boxes[name] = box
            at_side = (box[2] <= self.centre_x) if side == "west" else (box[0] >= self.centre_x)
            at_row = (box[3] <= self.centre_y) if row == "south" else (box[1] >= self.centre_y)
            self.result("partition_place", at_side and at_row and comp["orient"] == orient,
                        f"{name} {side} {row} {comp['orient']} at {comp['x']:.2f} {comp['y']:.2f}")
        margin = float(self.config["TOP_MARGIN"])
        channel = float(self.config["TOP_CHANNEL"])
        west_margin = min(boxes["u_part0"][0], boxes["u_part2"][0]) - self.die[0]
        east_margin = self.die[2] - max(boxes["u_part1"][2], boxes["u_part3"][2])
        gap = min(boxes["u_part1"][0], boxes["u_part3"][0]) - max(boxes["u_part0"][2], boxes["u_part2"][2])
        self.result("margins", west_margin >= margin and east_margin >= margin,
                    f"west {west_margin:.2f} um, east {east_margin:.2f} um, at least {margin:g}")
        self.result("channel", 0 < gap <= channel, f"central channel {gap:.2f} um, at most {channel:g}")
        outside = [name for name, box in boxes.items()
                   if box[0] < self.die[0] or box[1] < self.die[1] or box[2] > self.die[2] or box[3] > self.die[3]]
        self.result("partitions_inside", not outside,
                    "every partition inside the die" if not outside else f"outside the die: {', '.join(outside)}")
        self.spine = (max(boxes["u_part2"][3], boxes["u_part3"][3]), min(boxes["u_part0"][1], boxes["u_part1"][1]))
        self.channel = (max(boxes["u_part0"][2], boxes["u_part2"][2]), min(boxes["u_part1"][0], boxes["u_part3"][0]))
        spine_height = self.spine[1] - self.spine[0]
        planned = float(self.config["TOP_SPINE"])
        self.result("spine", abs(spine_height - planned) <= SPINE_TOLERANCE_UM,
                    f"spine {self.spine[0]:.2f} to {self.spine[1]:.2f} um ({spine_height:.2f} um, "
                    f"planned {planned:g} within {SPINE_TOLERANCE_UM:g})")

        # Ports of every partition on its spine-facing edge, in the die's middle half
        for name, comp in found.items():
            facing = self.spine[0] if comp["y"] < self.centre_y else self.spine[1]
            reach = size[0] / 2.0 + channel
            stray = []
            for pin_name, pin in self.macros[PART]["pins"].items():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                for _, x0, y0, x1, y1 in pin["rects"]:
                    ax, ay = transform(comp, size, (x0 + x1) / 2.0, (y0 + y1) / 2.0)
                    if abs(ay - facing) > 1.0 or abs(ax - self.centre_x) > reach:
                        stray.append(pin_name)
            self.result("partition_ports", not stray,
                        f"{name}: every port on the spine edge within {reach:.0f} um of the centre line"
                        if not stray else f"{name}: {len(stray)} ports off, such as {stray[:3]}")

    def srams(self):
        banks = self.instances(FFT_BANK)
        captures = self.instances(CAPTURE_SRAM)
        self.result("srams", len(banks) == 2 and len(captures) == 2,
                    f"{len(banks)} FFT banks and {len(captures)} capture SRAMs")
        if len(banks) != 2 or len(captures) != 2:
            return
        spine_middle = (self.spine[0] + self.spine[1]) / 2.0
        for master, group in ((FFT_BANK, banks), (CAPTURE_SRAM, captures)):
            size = self.size(master)
            for name, comp in group:
                box = box_of(comp, size)
                inside = box[1] >= self.spine[0] and box[3] <= self.spine[1]
                pin_y = [transform(comp, size, 0, (r[2] + r[4]) / 2.0)[1]
                         for pin in self.macros[master]["pins"].values() if pin["use"] == "SIGNAL"
                         for r in pin["rects"]]
                faces = all(abs(y - spine_middle) < abs((box[1] + box[3]) / 2.0 - spine_middle) + 1.0
                            for y in pin_y) and pin_y
                self.result("sram_place", inside and bool(faces),
                            f"{name} in the spine with its pins facing the spine's middle"
                            if inside and faces else f"{name} outside the spine or pins facing away")

        # Banks astride the centre line
        bank_size = self.size(FFT_BANK)
        (west_name, west), (east_name, east) = sorted(banks, key=lambda bank: bank_index(bank[0]))
        west_box, east_box = box_of(west, bank_size), box_of(east, bank_size)
        gap_middle = (west_box[2] + east_box[0]) / 2.0
        sides = west_box[2] <= self.centre_x <= east_box[0]
        centred = abs(gap_middle - self.centre_x) <= BANK_GAP_TOLERANCE_UM
        faults = ([] if sides else ["not on their own sides"]) + \
                 ([] if centred else [f"gap off centre by more than {BANK_GAP_TOLERANCE_UM:g}"])
        self.result("fft_banks", sides and centred,
                    f"{west_name} {west_box[0]:.2f} to {west_box[2]:.2f} um, {east_name} {east_box[0]:.2f} to "
                    f"{east_box[2]:.2f} um, gap middle {gap_middle:.2f} um, die centre {self.centre_x:.2f} um"
                    + "".join(f", {fault}" for fault in faults))

        capture_east = max(c["x"] + self.size(CAPTURE_SRAM)[0] for _, c in captures)
        bank_west = min(c["x"] for _, c in banks)
        self.result("capture_west", capture_east < bank_west,
                    f"capture SRAMs end at {capture_east:.1f} um, west of the FFT banks at {bank_west:.1f} um")

    def ports(self):
        west, south, east = self.die[0], self.die[1], self.die[2]
        misplaced = []
        count = 0
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            base = name.split("[")[0]
            if not pin["shapes"]:
                misplaced.append(f"{name} unplaced")
                continue
            count += 1
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(self.config["MAX_ROUTING_LAYER"]):
                misplaced.append(f"{name} on {layer}")
            if WEST_PORTS.match(base):
                ok = abs(x0 - west) < 1.0 and self.spine[0] <= y0 and y1 <= self.spine[1]
            elif SOUTH_PORTS.match(base):
                ok = abs(y0 - south) < 1.0 and self.channel[0] <= x0 and x1 <= self.channel[1]
            elif EAST_PORTS.match(base):
                ok = abs(x1 - east) < 1.0 and self.spine[0] <= y0 and y1 <= self.spine[1]
            else:
                ok = False
            if not ok:
                misplaced.append(name)
        self.result("ports", count > 0 and not misplaced,
                    f"{count} ports on their edges" if not misplaced
                    else f"{len(misplaced)} ports off their edge, such as {misplaced[:4]}")

    def grid(self):
        height = self.die[3] - self.die[1]
        width = self.die[2] - self.die[0]
        for net in ("VDD", "VSS"):
            stripes = self.design["special"].get(net, [])
            across = [s for s in stripes if s[0] == "TopMetal2" and s[3] == s[5]
                      and s[4] - s[2] >= 0.99 * width]
            self.result("grid_tm2", len(across) >= 2, f"{net}: {len(across)} TopMetal2 straps across the die")
            upright = [s for s in stripes if s[0] == "TopMetal1" and s[2] == s[4]]
            full = [s for s in upright if abs(s[5] - s[3]) >= 0.9 * height and s[1] >= WIDE_STRAP_UM - 1.0]
            regions = {"west margin": (self.die[0], self.die[0] + float(self.config["TOP_MARGIN"])),
                       "central channel": self.channel,
                       "east margin": (self.die[2] - float(self.config["TOP_MARGIN"]), self.die[2])}
            for region, (low, high) in regions.items():
                inside = [s for s in full if low <= s[2] - s[1] / 2.0 and s[2] + s[1] / 2.0 <= high]
                self.result("grid_tm1", bool(inside),
                            f"{net}: {len(inside)} TopMetal1 straps over the full height in the {region}")
            spine = [s for s in upright if s[1] < WIDE_STRAP_UM + 1.0 and min(s[3], s[5]) >= self.spine[0] - 25
                     and max(s[3], s[5]) <= self.spine[1] + 25]
            self.result("grid_spine", len(spine) >= 10, f"{net}: {len(spine)} TopMetal1 straps in the spine")
            on_tm2 = [s for s in stripes if s[0] == "TopMetal2"]
            self.result("grid_layers", all(s[0] in LAYER_ORDER for s in stripes) and bool(on_tm2),
                        f"{net}: supply on {', '.join(sorted({s[0] for s in stripes}))}")

    def taps(self):
        for net in ("VDD", "VSS"):
            pin = self.design["pins"].get(net)
            shapes = pin["shapes"] if pin else []
            on_edge = [s for s in shapes if s[0] == "TopMetal2"
                       and (s[2] - self.die[1] <= TAP_EDGE_UM or self.die[3] - s[4] <= TAP_EDGE_UM)]
            self.result("taps", len(shapes) == 5 and len(on_edge) == 5,
                        f"{net}: {len(shapes)} pins, {len(on_edge)} TopMetal2 taps within {TAP_EDGE_UM:g} um "
                        f"of the north or south edge")

    def scan(self):
        clocks = self.config["SCAN_CHAIN_CLOCKS"].split()
        pins_of = {}
        for net, members in self.design["nets"].items():
            for inst, pin in members:
                pins_of[(inst, pin)] = net
        loads = self.design["nets"]

        def driver(net):
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    port = self.design["pins"].get(pin)
                    if port and port["direction"] == "INPUT":
                        return ("PIN", pin)
                    continue
                master = self.design["components"][inst]["master"]
                lef_pin = self.macros.get(master, {}).get("pins", {}).get(pin)
                if lef_pin and lef_pin["direction"] == "OUTPUT":
                    return (inst, pin)
            return None

        def clock_root(inst):
            net = pins_of.get((inst, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                source = driver(net)
                if source is None:
                    return None
                if source[0] == "PIN":
                    return source[1]
                entry = next((pin for pin, outs in PASS_THROUGH.items() if source[1] in outs), None)
                if entry is None:
                    return None
                net = pins_of.get((source[0], entry))
            return None

        flops = {name for name, comp in self.design["components"].items()
                 if comp["master"].startswith("sg13g2_sdf")} - self.spare_flops(pins_of, driver)
        if not flops:
            self.result("scan", False, "no scan flop: not swapped")
            return
        open_pins = [f for f in flops if (f, "SCD") not in pins_of]
        if open_pins:
            self.result("scan", False, f"not stitched: {len(open_pins)} SCD pins open")
            return
        def reach(net):
            """Loads of a net, looking through buffers, inverters and delay cells."""
            found, queue, visited = set(), [net], set()
            while queue:
                current = queue.pop()
                if current is None or current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        found.add((inst, pin))
                        continue
                    master = self.design["components"][inst]["master"]
                    if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                        queue.append(pins_of.get((inst, "X")))
                    elif re.match(r"sg13g2_inv", master) and pin == "A":
                        queue.append(pins_of.get((inst, "Y")))
                    elif (inst, pin) != driver(current):
                        found.add((inst, pin))
            return found

        seen = set()
        for index in range(PART_CHAINS):
            entered = ("u_part0", f"scan_in[{index}]") in reach(f"scan_in[{index}]")
            self.result("scan_ports", entered, f"scan_in[{index}] drives u_part0/scan_in[{index}]"
                        if entered else f"scan_in[{index}] does not drive u_part0/scan_in[{index}]")
            broken = []
            for part in range(3):
                out_net = pins_of.get((f"u_part{part}", f"scan_out[{index}]"))
                if out_net is None or (f"u_part{part + 1}", f"scan_in[{index}]") not in reach(out_net):
                    broken.append(f"u_part{part} to u_part{part + 1}")
            self.result("scan_links", not broken, f"chain {index} runs u_part0 to u_part3 in order"
                        if not broken else f"chain {index} breaks at {', '.join(broken)}")
        for index, clock in enumerate(clocks):
            net = pins_of.get(("u_part3", f"scan_out[{index}]")) if index < PART_CHAINS else f"scan_in[{index}]"
            chain = []
            while True:
                terminals = reach(net)
                following = [inst for inst, pin in terminals if pin == "SCD" and inst in flops]
                if len(following) != 1:
                    break
                flop = following[0]
                if flop in seen:
                    self.result("scan_chain", False, f"chain {index} loops at {flop}")
                    return
                seen.add(flop)
                chain.append(flop)
                net = pins_of.get((flop, "Q"))
            ends = reach(net) if net else set()
            end_ok = ("PIN", f"scan_out[{index}]") in ends
            domains = {clock_root(f) for f in chain}
            last = chain[-1] if chain else None
            first_stage = False
            if last:
                data = driver(pins_of.get((last, "D"), ""))
                while data and data[0] != "PIN" and data[1] == "X" and re.match(
                        r"sg13g2_(buf|dlygate)", self.design["components"][data[0]]["master"]):
                    data = driver(pins_of.get((data[0], "A"), ""))
                if data is None or data[0] == "PIN":
                    first_stage = True
                elif data[1] == "Q" and data[0] in flops and clock_root(data[0]) != clock:
                    first_stage = True
                elif self.design["components"][data[0]]["master"].startswith("sg13g2_tie"):
                    first_stage = True
            ok = bool(chain) and domains == {clock} and end_ok and not first_stage
            start_name = f"u_part3/scan_out[{index}]" if index < PART_CHAINS else f"scan_in[{index}]"
            self.result("scan_chain", ok,
                        f"chain {index}: {len(chain)} flops on {', '.join(sorted(str(d) for d in domains))}"
                        f" from {start_name} into {f'scan_out[{index}]' if end_ok else 'no chain end'}"
                        f"{', ends on a possible synchronizer stage' if first_stage else ''}")
        missing = flops - seen
        self.result("scan_cover", not missing,
                    "every scan flop on a chain" if not missing else f"{len(missing)} scan flops on no chain")


    def spare_flops(self, pins_of, driver):
        """Flops of the spare groups: named as such, with a tied scan enable."""
        found = set()
        for name, comp in self.design["components"].items():
            if not (SPARE_PREFIX.match(name) and comp["master"].startswith("sg13g2_sdf")):
                continue
            source = driver(pins_of.get((name, "SCE")))
            if source and source[0] != "PIN" and self.design["components"][source[0]]["master"].startswith("sg13g2_tie"):
                found.add(name)
        return found

    def spares(self):
        pins_of = {}
        for net, members in self.design["nets"].items():
            for inst, pin in members:
                pins_of[(inst, pin)] = net
        loads = self.design["nets"]
        components = self.design["components"]

        def driver(net):
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    continue
                lef_pin = self.macros.get(components[inst]["master"], {}).get("pins", {}).get(pin)
                if lef_pin and lef_pin["direction"] == "OUTPUT":
                    return (inst, pin)
            return None

        reach = float(self.config["SPARE_REACH"])
        unused = self.spare_flops(pins_of, driver)
        flops = sorted(unused | {f"{group}_flop" for group in self.used_groups})
        if not flops:
            self.result("spares", False, "no spare group")
            return
        members = {}
        for name, comp in components.items():
            match = SPARE_PREFIX.match(name)
            if match:
                members.setdefault(match.group(0), []).append(comp["master"])
        faults, centres, unused_centres = [], [], []
        for flop in flops:
            if flop not in components:
                faults.append(f"used group {flop[:-5]} has no flop")
                continue
            prefix = SPARE_PREFIX.match(flop).group(0)
            found = {master: members[prefix].count(master) for master in set(members[prefix])}
            if found != SPARE_GROUP:
                faults.append(f"group {prefix} holds {sorted(found.items())}")
            box = box_of(components[flop], self.size(components[flop]["master"]))
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            if flop not in unused and flop[:-5] not in self.used_groups:
                faults.append(f"{flop} is wired but no change lists its group")
            if flop not in unused or flop[:-5] in self.used_groups:
                # A group that a change put to use keeps its place but is wired
                continue
            unused_centres.append(centres[-1])
            for pin, tie in SPARE_FLOP_TIES.items():
                source = driver(pins_of.get((flop, pin)))
                if source is None or components[source[0]]["master"] != tie:
                    faults.append(f"{flop}/{pin} is not tied by {tie}")
            if len(loads.get(pins_of.get((flop, "Q")), [])) > 1:
                faults.append(f"{flop} drives a load")
            if pins_of.get((flop, "CLK")) is None:
                faults.append(f"{flop} has no clock")
        if not centres:
            self.result("spares", False, "; ".join(faults[:3]) or "no spare group")
            return

        def farthest_from(points):
            farthest, where = 0.0, None
            for name, comp in components.items():
                if SPARE_PREFIX.match(name) or NOT_LOGIC.match(comp["master"]) or not comp["master"].startswith("sg13g2_"):
                    continue
                box = box_of(comp, self.size(comp["master"]))
                x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                distance = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in points)
                if distance > farthest:
                    farthest, where = distance, name
            return farthest, where

        # The rule is on the groups' places, used or not. What the unused
        # groups still reach is printed for the next change.
        farthest, where = farthest_from(centres)
        if farthest > reach:
            faults.append(f"{where} lies {farthest:.1f} um from the nearest group")
        text = f"{len(flops)} groups, every logic cell within {farthest:.1f} um of one"
        if self.used_groups and unused_centres:
            left, left_where = farthest_from(unused_centres)
            text += (f"; {len(flops) - len(unused_centres)} used by a change, the {len(unused_centres)} unused "
                     f"reach every logic cell within {left:.1f} um (farthest {left_where})")
        elif self.used_groups:
            text += f"; all {len(flops)} used by a change, none left"
        self.result("spares", not faults, text if not faults else "; ".join(faults[:3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used-groups", default="",
                        help="spare groups that a metal-only change wired, comma separated")
    args = parser.parse_args()
    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_path)
        config = read_config(args.config)
        rules = Rules(design, macros, config)
        rules.used_groups = {group for group in args.used_groups.split(",") if group}
        try:
            rules.partitions()
            rules.srams()
            rules.ports()
            rules.grid()
            rules.taps()
            rules.scan()
            rules.spares()
        except RuleStop as stop:
            print(f"floorplan_rules_top: {stop}, later checks not run")
    except RuleError as error:
        print(f"floorplan_rules_top: {error}", file=sys.stderr)
        sys.exit(2)
    except (IndexError, KeyError, ValueError) as error:
        print(f"floorplan_rules_top: input not understood ({type(error).__name__}: {error})", file=sys.stderr)
        sys.exit(2)
    if rules.failures:
        print(f"floorplan_rules_top: {rules.failures} checks failed")
        sys.exit(1)
    print("floorplan_rules_top: all checks passed")


if __name__ == "__main__":
    main()
