#!/usr/bin/env python3
# ============================================================================
# resolve.py  -  change list queries resolved on the base netlist
# ============================================================================
"""Turns a change list that names registers, ports and spare groups into the
plain list that the metal-only stage applies, with every net found by a query
on the base netlist, and writes a report of each choice."""

import argparse
import math
import random
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}
FANOUT_LIMIT = 8
SPARE_KINDS = ("flop", "inv0", "inv1", "nand2", "nor2", "aoi21", "oai21", "mux2", "buf")


class ChangeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_liberty(path):
    """Output pin functions of each combinational cell, and the names of
    cells whose outputs hold state."""
    text = open(path).read()
    functions = {}
    stateful = set()
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell.group(1)
        end = text.find("\n  cell", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        if re.search(r'\b(ff|latch|statetable)\s*\(', body):
            stateful.add(name)
            continue
        pins = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            segment = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
            if direction and direction.group(1) == "output" and function:
                pins[pin.group(1)] = function.group(1)
        functions[name] = pins
    return functions, stateful


def liberty_to_python(expression):
    """Liberty Boolean syntax as a Python expression over big integers, with
    N as the all-ones word."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!()*+&|^']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(N ^ {parse_not()})"
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ChangeError(f"unbalanced '{expression}'")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "N"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            value = f"v['{token}']"
        else:
            raise ChangeError(f"cannot read '{expression}'")
        while peek() == "'":
            take()
            value = f"(N ^ {value})"
        return value

    result = parse_or()
    if position != len(tokens):
        raise ChangeError(f"cannot read '{expression}'")
    return result


def compile_functions(functions):
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {pin: compile(liberty_to_python(expression), f"{cell}/{pin}", "eval")
                          for pin, expression in pins.items()}
    return compiled


# ----------------------------------------------------------------------------
# Netlist and placement
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if module is None:
        raise ChangeError(f"{path}: no module header")
    inputs = set()
    outputs = set()
    for kind, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M | re.S):
        names = re.sub(r"\[[^\]]*\]", "", body).replace("wire", "").split(",")
        target = inputs if kind == "input" else outputs
        for name in names:
            if name.strip():
                target.add(name.strip().lstrip("\\"))
    instances = {}
    nets = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.$]+)\s*\)", body):
            net = pin.group(2).strip().lstrip("\\")
            pins[pin.group(1)] = net
            nets.setdefault(net, []).append((name, pin.group(1)))
        instances[name] = (cell, pins)
    return instances, nets, inputs, outputs


def read_places(path):
    places = {}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


class Design:
    def __init__(self, netlist, places, liberty):
        self.instances, self.nets, self.inputs, self.outputs = read_netlist(netlist)
        self.places = places
        functions, self.stateful = read_liberty(liberty)
        self.functions = functions
        self.compiled = compile_functions(functions)

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if pin in OUTPUT_PINS:
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, []) if pin not in OUTPUT_PINS]

    def register(self, name):
        """The register cell of an RTL register or register bit."""
        found = [instance for instance in self.instances
                 if instance.split("$")[0] == name and self.instances[instance][0] in self.stateful]
        if len(found) != 1:
            raise ChangeError(f"register {name}: {len(found)} cells found")
        return found[0]

    def place(self, instance):
        if instance not in self.places:
            raise ChangeError(f"{instance} has no place in the DEF")
        return self.places[instance]

    # ------------------------------------------------------------------------
    # Bit-parallel evaluation
    # ------------------------------------------------------------------------
    def evaluate(self, assigned, width, seed):
        """Value of every net for `width` patterns: assigned nets take the
        given words, every other source a random word."""
        generator = random.Random(seed)
        mask = (1 << width) - 1
        values = dict(assigned)
        for port in self.inputs:
            if port not in values:
                values[port] = generator.getrandbits(width)
        order = []
        pending = {}
        for name, (cell, pins) in self.instances.items():
            if cell in self.compiled and self.compiled[cell]:
                inputs = [net for pin, net in pins.items() if pin not in self.compiled[cell]]
                pending[name] = inputs
            else:
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS and net not in values:
                        values[net] = generator.getrandbits(width)
        # Nets that no cell with a function drives (macro outputs among
        # them) are sources too.
        driven = {net for name in pending for pin, net in self.instances[name][1].items()
                  if pin in self.compiled[self.instances[name][0]]}
        for inputs in pending.values():
            for net in inputs:
                if net not in values and net not in driven:
                    values[net] = generator.getrandbits(width)

        # Levelised evaluation
        waiting = dict(pending)
        while waiting:
            progress = False
            for name in list(waiting):
                if all(net in values for net in waiting[name]):
                    cell, pins = self.instances[name]
                    variables = {pin: values[net] for pin, net in pins.items() if net in values}
                    variables.setdefault("N", mask)
                    scope = {"v": variables, "N": mask}
                    for pin, code in self.compiled[cell].items():
                        if pin in pins:
                            values[pins[pin]] = eval(code, scope) & mask
                    del waiting[name]
                    progress = True
            if not progress:
                stuck = sorted(waiting)[:5]
                raise ChangeError(f"combinational loop or undriven input at {stuck}")
        return values


# ----------------------------------------------------------------------------
# Query expressions
# ----------------------------------------------------------------------------
def expression_variables(expression, design):
    """Registers and ports that an expression names, each with its bits."""
    names = []
    for name in re.findall(r"[A-Za-z_][\w\.]*(?:\[\d+\])?", expression):
        if name in ("and", "or", "not") or name in names:
            continue
        names.append(name)
    variables = {}
    for name in names:
        if name in design.inputs:
            variables[name] = [name]
            continue
        bits = sorted(
            (int(re.search(r"\[(\d+)\]$", instance.split("$")[0]).group(1)), instance)
            for instance in design.instances
            if re.fullmatch(re.escape(name) + r"\[\d+\]", instance.split("$")[0])
            and design.instances[instance][0] in design.stateful)
        if bits:
            if [bit for bit, _ in bits] != list(range(len(bits))):
                raise ChangeError(f"register {name} has bits {[bit for bit, _ in bits]}")
            variables[name] = [design.instances[instance][1]["Q"] for _, instance in bits]
            continue
        variables[name] = [design.instances[design.register(name)][1]["Q"]]
    return variables


def function_query(design, expression, seeds=4):
    """Nets whose function equals the expression over its registers and
    ports, whatever every other source does."""
    variables = expression_variables(expression, design)
    sources = [net for nets in variables.values() for net in nets]
    if len(sources) > 14:
        raise ChangeError(f"'{expression}' reads {len(sources)} bits, more than 14")
    patterns = 1 << len(sources)
    matches = None
    for seed in range(seeds):
        assigned = {}
        for position, net in enumerate(sources):
            word = 0
            for pattern in range(patterns):
                if pattern >> position & 1:
                    word |= 1 << pattern
            assigned[net] = word
        values = design.evaluate(assigned, patterns, seed)
        target = 0
        for pattern in range(patterns):
            scope = {}
            position = 0
            for name, nets in variables.items():
                value = 0
                for bit in range(len(nets)):
                    value |= (pattern >> position & 1) << bit
                    position += 1
                scope[name.replace(".", "__")] = value
            python = re.sub(r"!(?!=)", " not ", expression.replace("&", " and ").replace("|", " or "))
            for name in sorted(variables, key=len, reverse=True):
                python = python.replace(name, name.replace(".", "__"))
            if eval(python, {}, scope):
                target |= 1 << pattern
        found = {net for net, value in values.items() if value == target}
        matches = found if matches is None else matches & found
    return sorted(net for net in matches if design.driver(net) is not None)


# ----------------------------------------------------------------------------
# Tree queries
# ----------------------------------------------------------------------------
BUFFERS = re.compile(r"sg13g2_(buf|dlygate|inv)")


def tree_root(design, net):
    """Source of a buffered or inverted tree, and the clock gates on the way."""
    gates = []
    while True:
        driver = design.driver(net)
        if driver is None:
            return net, gates
        instance, _ = driver
        cell, pins = design.instances[instance]
        if "gcp" in cell:
            gates.append(instance)
            net = pins["CLK"]
        elif BUFFERS.match(cell):
            net = pins["A"]
        else:
            return f"{instance}/{driver[1]}", gates


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def nearest_net(design, candidates, near, room):
    """The candidate whose driver is nearest, with room for more loads."""
    best = None
    for net in candidates:
        driver = design.driver(net)
        if driver is None or driver[0] not in design.places:
            continue
        if len(design.loads(net)) + room > FANOUT_LIMIT:
            continue
        length = distance(design.place(driver[0]), near)
        if best is None or length < best[0]:
            best = (length, net)
    if best is None:
        raise ChangeError("no candidate net with room under the fanout limit")
    return best


# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    design = Design(arguments.netlist, read_places(arguments.def_file), arguments.liberty)
    report = [f"# written by scripts/eco/resolve.py from {arguments.changes} on {arguments.netlist}"]
    resolved = [f"# written by scripts/eco/resolve.py from {arguments.changes}"]
    found = {}
    groups = {}
    taken_groups = set()
    planned_nets = set()

    def name_of(token, line):
        if token.startswith("$"):
            if token[1:] not in found:
                raise ChangeError(f"line {line}: ${token[1:]} is not found yet")
            return found[token[1:]]
        return token

    def instance_of(token, line):
        if token.startswith("$"):
            return name_of(token, line)
        if token.startswith("reg:"):
            return design.register(token[4:])
        if token.startswith("@"):
            group, kind = token[1:].split(".")
            if group not in groups:
                raise ChangeError(f"line {line}: no group {group}")
            return f"{groups[group]}_{kind}"
        return token

    for number, text in enumerate(open(arguments.changes), start=1):
        text = re.sub(r"(^|\s)#.*$", "", text).strip()
        if not text:
            continue
        words = text.split()
        kind = words[0]
        try:
            if kind == "group":
                # group NAME near REGISTER...
                name, anchors = words[1], [design.register(word[4:]) if word.startswith("reg:") else word
                                           for word in words[3:]]
                points = [design.place(anchor) for anchor in anchors]
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                ranked = []
                for instance in design.instances:
                    match = re.fullmatch(r"(spare_\d+)_flop", instance)
                    if match is None or match.group(1) in taken_groups:
                        continue
                    group = match.group(1)
                    if not all(f"{group}_{cell}" in design.instances for cell in SPARE_KINDS):
                        continue
                    unused = all(
                        design.instances[f"{group}_{cell}"][1].get(pin, "").startswith(f"{group}_")
                        for cell in SPARE_KINDS
                        for pin in design.instances[f"{group}_{cell}"][1]
                        if pin not in OUTPUT_PINS and pin not in ("CLK",))
                    if unused:
                        ranked.append((distance(design.place(instance), centre), group))
                ranked.sort()
                if not ranked:
                    raise ChangeError("no unused spare group")
                groups[name] = ranked[0][1]
                taken_groups.add(ranked[0][1])
                report.append(f"group {name} = {ranked[0][1]}: flop {ranked[0][0]:.1f} um from the centre "
                              f"({centre[0]:.1f}, {centre[1]:.1f}) of {' '.join(anchors)}; next "
                              + ", ".join(f"{group} {length:.1f} um" for length, group in ranked[1:4]))
                resolved.append(f"# group {name} is {ranked[0][1]}")
            elif kind == "find":
                name, query, rest = words[1], words[2], words[3:]
                if query == "pin":
                    instance = instance_of(rest[0], number)
                    net = design.instances[instance][1].get(rest[1])
                    if net is None:
                        raise ChangeError(f"{instance} has no connected pin {rest[1]}")
                    found[name] = net
                    report.append(f"find {name} = {net}: pin {instance}/{rest[1]}, "
                                  f"{len(design.loads(net))} loads")
                elif query == "function":
                    near_index = rest.index("near")
                    expression = " ".join(rest[:near_index]).strip('"')
                    near = design.place(instance_of(rest[near_index + 1], number))
                    room = int(rest[near_index + 3]) if len(rest) > near_index + 3 else 1
                    matches = function_query(design, expression)
                    if not matches:
                        raise ChangeError(f"no net computes {expression}")
                    length, net = nearest_net(design, matches, near, room)
                    found[name] = net
                    report.append(f"find {name} = {net}: {len(matches)} nets compute '{expression}' "
                                  f"({' '.join(matches)}); driver {length:.1f} um away, "
                                  f"{len(design.loads(net))} loads")
                elif query in ("reset", "scan_enable"):
                    # find NAME reset like REGISTER near INSTANCE [room N]
                    like = instance_of(rest[1], number)
                    pin = "RESET_B" if query == "reset" else "SCE"
                    root = tree_root(design, design.instances[like][1][pin])[0]
                    near = design.place(instance_of(rest[3], number))
                    room = int(rest[5]) if len(rest) > 5 else 1
                    candidates = {net for net in design.nets
                                  if any(p == pin for _, p in design.loads(net))
                                  and tree_root(design, net)[0] == root}
                    length, net = nearest_net(design, candidates, near, room)
                    found[name] = net
                    report.append(f"find {name} = {net}: {query} tree of {like}/{pin} (root {root}), "
                                  f"{len(candidates)} nets, driver {length:.1f} um away, "
                                  f"{len(design.loads(net))} loads")
                elif query == "leaf":
                    # find NAME leaf PORT near INSTANCE [room N]: an ungated leaf
                    port = rest[0]
                    near = design.place(instance_of(rest[2], number))
                    room = int(rest[4]) if len(rest) > 4 else 1
                    candidates = set()
                    for net in design.nets:
                        loads = design.loads(net)
                        if not loads or not all(p == "CLK" and design.instances[i][0] in design.stateful
                                                for i, p in loads):
                            continue
                        root, gates = tree_root(design, net)
                        if root == port and not gates:
                            candidates.add(net)
                    length, net = nearest_net(design, candidates, near, room)
                    found[name] = net
                    report.append(f"find {name} = {net}: ungated {port} leaf, {len(candidates)} leaves, "
                                  f"driver {length:.1f} um away, {len(design.loads(net))} loads")
                elif query == "scan_load":
                    # find NAME scan_load on LEAF: a scan flop on the leaf whose
                    # scan input the change breaks
                    leaf = name_of(rest[1], number)
                    flops = sorted(i for i, p in design.loads(leaf)
                                   if not i.startswith("spare_") and "SCD" in design.instances[i][1])
                    if not flops:
                        raise ChangeError(f"no scan flop on {leaf}")
                    found[name] = flops[0]
                    report.append(f"find {name} = {flops[0]}: first scan flop on {leaf} by name "
                                  f"(of {len(flops)})")
                else:
                    raise ChangeError(f"unknown query {query}")
            elif kind == "net":
                resolved.append(f"net {words[1]}")
                planned_nets.add(words[1])
            elif kind in ("connect", "disconnect"):
                instance = instance_of(words[1], number)
                if instance not in design.instances:
                    raise ChangeError(f"no instance {instance}")
                if kind == "disconnect":
                    old = design.instances[instance][1].get(words[2])
                    if old:
                        planned_nets.add(old)
                    resolved.append(f"disconnect {instance} {words[2]}")
                else:
                    net = instance_of(words[3], number) if words[3].startswith("@") else name_of(words[3], number)
                    planned_nets.add(net)
                    resolved.append(f"connect {instance} {words[2]} {net}")
            else:
                raise ChangeError(f"cannot read '{text}'")
        except ChangeError as error:
            sys.exit(f"resolve.py: {arguments.changes} line {number}: {error}")
        except (IndexError, ValueError) as error:
            sys.exit(f"resolve.py: {arguments.changes} line {number}: cannot read '{text}' ({error})")

    report.append(f"planned nets {len(planned_nets)}: {' '.join(sorted(planned_nets))}")
    open(arguments.out, "w").write("\n".join(resolved) + "\n")
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
