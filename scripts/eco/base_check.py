#!/usr/bin/env python3
# ============================================================================
# base_check.py  -  base layers fingerprint and wiring changes
# ============================================================================
"""fingerprint: writes each placement row's cells (master, place and
orientation, fill and decap included) as a count and a digest.
compare: fails unless a DEF gives exactly the committed fingerprint.
wiring: lists every net whose wiring differs between two DEFs, with the
layers it changed on, and every layer that changed.
masks: compares two GDS files layer by layer, wiring, vias and fill, and
fails if any cell instance differs."""

import argparse
import collections
import hashlib
import re
import sys


class CheckError(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for section in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if f"\n{section} " not in text:
            raise CheckError(f"{path} has no {section} section")
    return text


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[start:end]


def components(text):
    cells = {}
    body = section(text, "COMPONENTS")
    for entry in body.split(";")[1:]:
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if place is None:
            raise CheckError(f"component {name} is not placed")
        cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4), place.group(1))
    if not cells:
        raise CheckError("no components read")
    return cells


def fingerprint_rows(cells):
    rows = collections.defaultdict(list)
    for name, (master, x, y, orient, status) in cells.items():
        rows[y].append(f"{name} {master} {x} {y} {orient}")
    result = {}
    for y, lines in rows.items():
        digest = hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()[:24]
        result[y] = (len(lines), digest)
    return result


def command_fingerprint(arguments):
    cells = components(read_def(arguments.def_file))
    rows = fingerprint_rows(cells)
    lines = [f"# written by scripts/eco/base_check.py fingerprint from {arguments.label}",
             f"# {len(cells)} cells in {len(rows)} rows: row y (database units), cells, digest of"
             " 'name master x y orientation' sorted"]
    lines += [f"{y} {count} {digest}" for y, (count, digest) in sorted(rows.items())]
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"fingerprint: {len(cells)} cells in {len(rows)} rows written to {arguments.out}")


def command_compare(arguments):
    cells = components(read_def(arguments.def_file))
    rows = fingerprint_rows(cells)
    committed = {}
    for number, line in enumerate(open(arguments.fingerprint), start=1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3:
            raise CheckError(f"{arguments.fingerprint} line {number}: cannot read '{line.strip()}'")
        committed[int(words[0])] = (int(words[1]), words[2])
    if not committed:
        raise CheckError(f"{arguments.fingerprint} holds no row")
    differing = sorted(y for y in set(rows) | set(committed) if rows.get(y) != committed.get(y))
    total = sum(count for count, _ in committed.values())
    if differing:
        for y in differing[:20]:
            print(f"base: row y={y} differs, {rows.get(y, (0, '-'))[0]} cells against "
                  f"{committed.get(y, (0, '-'))[0]} in the fingerprint")
        print(f"BASE FAIL  {len(differing)} of {len(committed)} rows differ from the fingerprint "
              f"of release 1.3's top ({len(cells)} cells against {total})")
        return 1
    print(f"BASE PASS  {len(cells)} cells in {len(rows)} rows equal the fingerprint of release 1.3's top")
    return 0


# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
def via_layers(text, lef_paths):
    """Layers of each via, from the DEF's own vias and the LEFs'."""
    layers = {}
    sources = [text] + ["\n" + open(path).read() for path in lef_paths]
    for source in sources:
        for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section(source, "VIAS") if "\nVIAS " in source
                                 else "", re.S):
            found = re.findall(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
            found += [(layer,) for layer in re.findall(r"\+ RECT\s+(\S+)", match.group(2))]
            if found:
                layers[match.group(1)] = sorted({layer for group in found for layer in group})
        for match in re.finditer(r"\n\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)\n\s*END\s+\1\b", source,
                                 re.S | re.I):
            layers[match.group(1)] = sorted(set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2), re.I)))
    return layers


def net_wiring(text, name):
    """Segments of each net by layer: a wire as its points, a via as its
    place and name."""
    nets = {}
    body = section(text, name)
    for entry in body.split(";\n")[1:] if name == "NETS" else body.split(";")[1:]:
        words = entry.split()
        if not words or words[0] != "-":
            continue
        net = words[1].replace("\\", "")
        segments = collections.defaultdict(set)
        for route in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", entry)[1:]:
            tokens = route.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route)
            tail = re.sub(r"\([^)]*\)", " ", route).split()[1:]
            vias = [token for token in tail if re.match(r"^[A-Za-z]", token) and token not in
                    ("RECT", "MASK", "VIRTUAL", "SHAPE", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
                     "FILLWIRE", "RING", "PADRING", "BLOCKRING", "STYLE", "TAPER", "TAPERRULE", "USE",
                     "SIGNAL", "POWER", "GROUND", "CLOCK", "SOURCE", "TIMING", "DIST", "NETLIST", "TEST",
                     "WEIGHT", "PROPERTY", "NONDEFAULTRULE")]
            resolved = []
            last = None
            for x, y in points:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
                last = (x, y)
                resolved.append(last)
            segments[layer].add(" ".join(f"{x},{y}" for x, y in resolved) + " " + " ".join(vias))
            for via in vias:
                segments[f"via:{via}"].add(f"{last}")
        nets[net] = segments
    return nets


def command_wiring(arguments):
    before_text = read_def(arguments.before)
    after_text = read_def(arguments.after)
    layers_of_via = via_layers(after_text, arguments.lef)
    layers_of_via.update({name: value for name, value in via_layers(before_text, arguments.lef).items()
                          if name not in layers_of_via})
    before = net_wiring(before_text, "NETS")
    after = net_wiring(after_text, "NETS")
    changed = []
    masks = collections.Counter()
    for net in sorted(set(before) | set(after)):
        old = before.get(net, {})
        new = after.get(net, {})
        differing = set()
        for key in set(old) | set(new):
            if old.get(key, set()) != new.get(key, set()):
                if key.startswith("via:"):
                    via = key[4:]
                    if via not in layers_of_via:
                        raise CheckError(f"via {via} of net {net} has no definition in the DEF or LEFs")
                    differing.update(layers_of_via[via])
                else:
                    differing.add(key)
        if differing:
            state = "added" if net not in before else "removed" if net not in after else "changed"
            changed.append((net, state, sorted(differing)))
            masks.update(differing)
    special_changed = section(before_text, "SPECIALNETS") != section(after_text, "SPECIALNETS")
    lines = [f"# written by scripts/eco/base_check.py wiring, {arguments.before} against {arguments.after}",
             f"nets with changed wiring: {len(changed)}"]
    lines += [f"net {net} {state} on {' '.join(layers)}" for net, state, layers in changed]
    lines.append(f"layers changed: {' '.join(f'{layer} ({count} nets)' for layer, count in sorted(masks.items()))}")
    lines.append(f"supply wiring: {'changed' if special_changed else 'unchanged'}")
    planned = set()
    if arguments.planned:
        for line in open(arguments.planned):
            if line.startswith("planned nets"):
                planned = set(line.split(":", 1)[1].split())
        if not planned:
            raise CheckError(f"{arguments.planned} names no planned net")
        unplanned = [net for net, _, _ in changed if net not in planned]
        lines.append(f"nets changed beyond the plan: {len(unplanned)} {' '.join(unplanned)}")
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    for line in lines[1:]:
        if not line.startswith("net "):
            print(f"wiring: {line}")
    return 1 if special_changed else 0


# ----------------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------------
def layer_names(properties):
    """GDS layer and datatype to the kit's name, from its layer properties."""
    names = {}
    text = open(properties).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)", block)
        name = re.search(r"<name>([^<]*)</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).split(" ")[0]
    return names


def mask_shapes(path, top_name):
    """Top-level shapes by layer, via instances by the via's layers, and the
    other instances as (cell, transformation)."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            shapes[(info.layer, info.datatype)][str(shape.polygon if shape.is_box() or shape.is_polygon()
                                                    or shape.is_path() else shape)] += 1
    instances = collections.Counter()
    via_layers_of = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_") or cell.name.startswith("via"):
            if cell.name not in via_layers_of:
                via_layers_of[cell.name] = [(layout.get_info(index).layer, layout.get_info(index).datatype)
                                            for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
            for key in via_layers_of[cell.name]:
                shapes[key][f"{cell.name} {instance.trans}"] += 1
        else:
            instances[f"{cell.name} {instance.trans}"] += 1
    return shapes, instances


def command_masks(arguments):
    names = layer_names(arguments.properties)
    before, before_instances = mask_shapes(arguments.before, arguments.top)
    after, after_instances = mask_shapes(arguments.after, arguments.top)
    lines = [f"# written by scripts/eco/base_check.py masks, {arguments.before} against {arguments.after}"]
    changed = 0
    for key in sorted(set(before) | set(after)):
        removed = sum((before.get(key, collections.Counter()) - after.get(key, collections.Counter())).values())
        added = sum((after.get(key, collections.Counter()) - before.get(key, collections.Counter())).values())
        name = names.get(key, "unnamed")
        if removed or added:
            changed += 1
            lines.append(f"mask {key[0]}/{key[1]} {name}: {added} shapes added, {removed} removed")
        else:
            lines.append(f"mask {key[0]}/{key[1]} {name}: unchanged")
    cells_differ = sum(((before_instances - after_instances) + (after_instances - before_instances)).values())
    lines.append(f"cell instances: {sum(after_instances.values())}, {cells_differ} differ")
    lines.append(f"layers changed: {changed}")
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    for line in lines[1:]:
        if "unchanged" not in line:
            print(f"masks: {line}")
    return 1 if cells_differ else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fingerprint = commands.add_parser("fingerprint")
    fingerprint.add_argument("--def", dest="def_file", required=True)
    fingerprint.add_argument("--label", required=True)
    fingerprint.add_argument("--out", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--def", dest="def_file", required=True)
    compare.add_argument("--fingerprint", required=True)
    wiring = commands.add_parser("wiring")
    wiring.add_argument("--before", required=True)
    wiring.add_argument("--after", required=True)
    wiring.add_argument("--lef", action="append", default=[])
    wiring.add_argument("--planned")
    wiring.add_argument("--report", required=True)
    masks = commands.add_parser("masks")
    masks.add_argument("--before", required=True)
    masks.add_argument("--after", required=True)
    masks.add_argument("--top", required=True)
    masks.add_argument("--properties", required=True, help="the kit's layer properties, for names")
    masks.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "fingerprint":
            command_fingerprint(arguments)
            return 0
        if arguments.command == "compare":
            return command_compare(arguments)
        if arguments.command == "masks":
            return command_masks(arguments)
        return command_wiring(arguments)
    except CheckError as error:
        print(f"base_check.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
