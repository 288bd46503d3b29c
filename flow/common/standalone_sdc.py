#!/usr/bin/env python3
# ============================================================================
# standalone_sdc.py  -  one mode's constraints expanded into a single file
# ============================================================================
"""Expand a mode's SDC into one file that reads without this checkout.

Sourced constraint files are inlined, the reference registers that the
sign-off's budget procedures pick are written out from a table made on the
routed database, and environment and flow variables are replaced by the
values given. Anything else that would reach outside the file stops the
expansion."""

import argparse
import re
import sys
from pathlib import Path

BUDGET_SCRIPT = "/opt/signoff/sdc.tcl"
BUDGET_PROCS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival")

# Commands the expanded file may run: Tcl for the constraints' own control
# flow, and the SDC and OpenSTA commands that a timer reads.
TCL_COMMANDS = {
    "set", "if", "foreach", "expr", "list", "lindex", "llength", "lappend",
    "lrange", "lsort", "dict", "array", "info", "string", "concat", "incr",
    "format", "join", "split",
}
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers",
    "create_clock", "create_generated_clock", "current_design",
    "get_cells", "get_clocks", "get_nets", "get_pins", "get_ports",
    "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path",
    "set_fanout_load", "set_ideal_network", "set_input_delay",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one",
    "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_output_delay", "set_propagated_clock", "set_sense",
    "set_timing_derate", "set_units", "set_wire_load_mode",
    "set_wire_load_model",
}

SOURCE = re.compile(r"^(\s*)source\s+(.*?)\s*$")
INLINE = re.compile(r"^\[file join \$constraint_dir ([\w.\-]+)\]$")
CONSTRAINT_DIR = re.compile(r"^\s*set\s+constraint_dir\s+\[file dirname \[info script\]\]\s*$")
MEAN_ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\s*\]")
ENV_DEFAULT = re.compile(r"\[info exists ::env\((\w+)\)\]\s*\?\s*\$::env\(\1\)\s*:\s*(\"[^\"]*\"|\w+)")
ENV_EXISTS = re.compile(r"\[info exists ::env\((\w+)\)\]")
ENV_VALUE = re.compile(r"\$::env\((\w+)\)")
GLOBAL_GUARDED = re.compile(r"\[info exists ::(\w+)\]\s*&&\s*\$::\1\b")
GLOBAL_EXISTS = re.compile(r"\[info exists ::(\w+)\]")
GLOBAL_VALUE = re.compile(r"\$::(\w+)\b")
BANNER_RULE = re.compile(r"^#\s*={20,}\s*$")
COMMAND_WORD = re.compile(r"^[A-Za-z_][\w:]*")


class ExpansionError(Exception):
    """A construct that the expansion can't write out."""


def read_pins(path):
    """Reference registers and propagated clocks from reference_pins.tcl."""
    references, propagated = {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "propagated" and len(fields) == 2:
            propagated = fields[1].split()
        elif fields[0] == "reference" and len(fields) == 3:
            references[fields[1]] = fields[2]
        elif fields[0] == "offset" and len(fields) == 5:
            continue
        else:
            raise ExpansionError(f"{path}:{number}: unparsed line: {line!r}")
    if propagated is None:
        raise ExpansionError(f"{path}: no 'propagated' line")
    return references, propagated


def pairs(items, what):
    """NAME=VALUE words into a dictionary."""
    found = {}
    for item in items or []:
        name, sep, value = item.partition("=")
        if not sep or not name:
            raise ExpansionError(f"{what} {item!r} is not NAME=VALUE")
        found[name] = value
    return found


def word(value):
    """A given value as a Tcl word: a number as it is, a name quoted."""
    if re.fullmatch(r"-?\d+(\.\d+)?", value):
        return value
    if re.fullmatch(r"[\w.\-]+", value) is None:
        raise ExpansionError(f"value {value!r} can't be written as a plain word")
    return f'"{value}"'


class Expander:
    def __init__(self, references, propagated, env, globals_):
        self.references = references
        self.propagated = propagated
        self.env = env
        self.globals = globals_
        self.budget_read = False
        self.clocks_propagated = False

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------
    def expand_file(self, path, indent="", stack=()):
        path = Path(path).resolve()
        if path in stack:
            raise ExpansionError(f"{path.name} sources itself")
        if not path.is_file():
            raise ExpansionError(f"no such constraint file: {path}")
        out = []
        lines = path.read_text().splitlines()
        for number, line in enumerate(lines, 1):
            where = f"{path.name}:{number}"
            if BANNER_RULE.match(line):
                out.append(indent + "# " + "-" * 76)
                continue
            if CONSTRAINT_DIR.match(line):
                continue
            match = SOURCE.match(line)
            if match:
                out.extend(self.expand_source(match, path, indent, stack + (path,), where))
                continue
            out.extend(self.expand_line(line, indent, where))
        return out

    def expand_source(self, match, path, indent, stack, where):
        lead, target = match.groups()
        if target == BUDGET_SCRIPT:
            self.budget_read = True
            return []
        inline = INLINE.match(target)
        if inline is None:
            raise ExpansionError(f"{where}: can't expand 'source {target}'")
        return self.expand_file(path.parent / inline.group(1), indent + lead, stack)

    # ------------------------------------------------------------------------
    # Lines
    # ------------------------------------------------------------------------
    def expand_line(self, line, indent, where):
        if line.lstrip().startswith("#") or not line.strip():
            return [(indent + line).rstrip()]
        before = []

        def reference(match):
            clock = match.group(1)
            if not self.budget_read:
                raise ExpansionError(f"{where}: at_mean_arrival before the budget script is sourced")
            if clock not in self.references:
                raise ExpansionError(f"{where}: no reference register for clock {clock}")
            if not self.clocks_propagated:
                lead = re.match(r"\s*", line).group(0)
                clocks = " ".join(self.propagated)
                before.append(f"{indent}{lead}# The budget procedures propagate every clock once the tree is built.")
                before.append(f"{indent}{lead}set_propagated_clock [get_clocks {{{clocks}}}]")
                self.clocks_propagated = True
            pin = self.references[clock]
            return f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]"

        def env_value(match):
            return word(lookup(self.env, match.group(1), "environment", where))

        def global_value(match):
            return word(lookup(self.globals, match.group(1), "global", where))

        def env_given(match):
            lookup(self.env, match.group(1), "environment", where)
            return "1"

        def global_given(match):
            lookup(self.globals, match.group(1), "global", where)
            return "1"

        text = MEAN_ARRIVAL.sub(reference, line)
        text = ENV_DEFAULT.sub(env_value, text)
        text = ENV_EXISTS.sub(env_given, text)
        text = ENV_VALUE.sub(env_value, text)
        text = GLOBAL_GUARDED.sub(global_value, text)
        text = GLOBAL_EXISTS.sub(global_given, text)
        text = GLOBAL_VALUE.sub(global_value, text)
        return before + [(indent + text).rstrip()]


def lookup(table, name, kind, where):
    if name not in table:
        raise ExpansionError(f"{where}: {kind} variable {name} has no value given")
    return table[name]


# ----------------------------------------------------------------------------
# Output check
# ----------------------------------------------------------------------------
def code_of(line):
    """The line without a comment that starts it or follows a ';'."""
    if line.lstrip().startswith("#"):
        return ""
    return re.sub(r";\s*#.*$", "", line)


def check(lines):
    """Fail on anything in the expanded text that reaches outside it."""
    depth, continued = 0, False
    for number, line in enumerate(lines, 1):
        code = code_of(line)
        if not code.strip():
            continued = False
            continue
        where = f"line {number}"
        if "::" in code:
            raise ExpansionError(f"{where}: reference outside the file: {code.strip()}")
        if re.search(r"\binfo\s+script\b|\$constraint_dir\b", code):
            raise ExpansionError(f"{where}: unexpanded file reference: {code.strip()}")
        for name in BUDGET_PROCS:
            if re.search(rf"\b{name}\b", code):
                raise ExpansionError(f"{where}: budget call {name} left in: {code.strip()}")

        # Command words: at the start of a fresh command line and after '['
        words = [m.group(1) for m in re.finditer(r"\[\s*([A-Za-z_][\w:]*)", code)]
        if depth == 0 and not continued:
            first = COMMAND_WORD.match(code.strip())
            if first:
                words.insert(0, first.group(0))
        for word in words:
            if word not in TCL_COMMANDS | SDC_COMMANDS:
                raise ExpansionError(f"{where}: command {word} is not a constraint command")
        for match in re.finditer(r"\binfo\s+(\w+)", code):
            if match.group(1) != "exists":
                raise ExpansionError(f"{where}: 'info {match.group(1)}' depends on the session")

        stripped = re.sub(r"\\.", "", code)
        depth += stripped.count("[") - stripped.count("]")
        continued = code.rstrip().endswith("\\")
    if depth != 0:
        raise ExpansionError(f"brackets do not balance ({depth:+d}) in the expanded file")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def expand(sdc, references, propagated, env, globals_, name, description, root):
    expander = Expander(references, propagated, env, globals_)
    body = expander.expand_file(sdc)
    check(body)
    header = [
        "# " + "=" * 76,
        f"# {name}  -  {description}",
        "# " + "=" * 76,
        "",
        "# Generated by flow/common/standalone_sdc.py from",
        f"# {relative(sdc, root)} and the files it sources. The port budgets'",
        "# reference registers and the flow's variables are written out, so the",
        "# file reads on its own against the routed netlist.",
    ]
    for variable, value in sorted(env.items()):
        header.append(f"# Expanded with {variable} = {value}.")
    header.append("")
    return header + body


def relative(path, root):
    try:
        return Path(path).resolve().relative_to(Path(root).resolve())
    except ValueError:
        return Path(path).name


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", help="the mode's constraint file")
    parser.add_argument("--pins", required=True, help="table from reference_pins.tcl")
    parser.add_argument("--env", action="append", metavar="NAME=VALUE",
                        help="value of an environment variable that the constraints read")
    parser.add_argument("--global", dest="globals_", action="append", metavar="NAME=VALUE",
                        help="value of a flow variable (::NAME) that the constraints read")
    parser.add_argument("--description", required=True, help="banner description")
    parser.add_argument("--root", default=".", help="folder that source names are given from")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args(argv)

    output = Path(args.output)
    try:
        references, propagated = read_pins(args.pins)
        lines = expand(args.sdc, references, propagated, pairs(args.env, "--env"),
                       pairs(args.globals_, "--global"), output.name, args.description, args.root)
    except (ExpansionError, OSError) as error:
        print(f"standalone_sdc.py: {args.sdc}: {error}", file=sys.stderr)
        return 1
    output.write_text("\n".join(lines) + "\n")
    print(f"sdc: {output} from {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
