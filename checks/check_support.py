# ============================================================================
# check_support.py  -  shared parts of the own sign-off checks
# ============================================================================

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}

# Corner names as sign-off hands them to the constraints
ROLES = {
    "slow": "slow",
    "typ": "typical",
    "fast": "fast",
}

DONE_MARK = "CHECK SCRIPT DONE"


class CannotRun(Exception):
    """An input, a tool or a result that the check needs and does not have."""


# ============================================================================
# Verdicts
# ============================================================================
class Check:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def figure(self, name, value, unit=""):
        text = f"{value:.4f}".rstrip("0").rstrip(".") if isinstance(value, float) else str(value)
        print(f"FIGURE {name} {text}{(' ' + unit) if unit else ''}")

    def judge(self, item, holds, text):
        print(f"{'PASS' if holds else 'FAIL'}  {item:<28} {text}")
        if not holds:
            self.misses.append(item)

    def finish(self):
        if self.misses:
            print(f"{self.name}: FAIL ({', '.join(self.misses)})")
            return 1
        print(f"{self.name}: PASS")
        return 0


def run_main(name, body):
    """Run body(check); a check that cannot run fails with exit 2."""
    check = Check(name)
    try:
        body(check)
    except CannotRun as error:
        print(f"{name}: FAIL (cannot run: {error})")
        return 2
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{name}: FAIL (cannot run: {type(error).__name__}: {error})")
        return 2
    return check.finish()


# ============================================================================
# Inputs
# ============================================================================
def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


def run_folder_files(run, corner=None):
    """Final netlist and, for a corner, the parasitics of a sign-off run folder."""
    run = Path(run)
    netlist = need_file(run / "layout" / "final.v", "final netlist")
    if corner is None:
        return netlist
    return netlist, need_file(run / "parasitics" / f"{CORNERS[corner]}.spef", f"{corner} parasitics")


def split_pairs(values, what):
    """Turn repeated KEY=FILE arguments into a dictionary of lists."""
    pairs = {}
    for value in values or []:
        key, _, path = value.partition("=")
        if not path:
            raise CannotRun(f"{what} '{value}' is not KEY=FILE")
        pairs.setdefault(key, []).append(str(need_file(path, what)))
    return pairs


# ============================================================================
# Tools
# ============================================================================
def tool_command(value, variable):
    """The command line of a tool, given on the command line or in the environment."""
    command = value or os.environ.get(variable, "")
    words = shlex.split(command)
    if not words:
        raise CannotRun(f"no tool given: pass it or set {variable} (flow/signoff.mk sets it from tools/tools.mk)")
    return words


def run_tool(command, log, env=None, timeout=3600, cwd=None, done_mark=DONE_MARK):
    """Run a tool to its end, keep its log, and fail unless it exits 0 and,
    where asked, prints the done mark of the script it ran."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, **(env or {}))
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {timeout} s; see {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        print(tail, file=sys.stderr)
        raise CannotRun(f"{command[0]} exited {result.returncode}; see {log}")
    if done_mark and done_mark not in text:
        raise CannotRun(f"{command[0]} stopped before the end of its script; see {log}")
    return text


def result_lines(text, tag):
    """Lines 'TAG word word ...' that a check script printed, split into words."""
    return [line.split()[1:] for line in text.splitlines() if line.startswith(tag + " ")]


# ============================================================================
# Structural netlists
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def _bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    """Modules of a structural netlist as written by the layout flow: ports
    with their directions and widths, instances with pin-to-bit lists, and
    plain assigns. Any other construct stops the check."""
    text = need_file(path, "netlist").read_text(errors="replace")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules, position = {}, 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CannotRun(f"{path} ends inside a module")
        token = tokens[position]
        position += 1
        if expected and token != expected:
            raise CannotRun(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def signal(widths):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += signal(widths)
                if take() == "}":
                    return bits
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            return [f"1'b{bit}" for bit in digits.rjust(width, "0")[-width:]]
        base = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                return _bits(base, high, low)
            take("]")
            return [f"{base}[{high}]"]
        if base in widths:
            return _bits(base, *widths[base]) if widths[base] else [base]
        return [base]

    while position < len(tokens):
        take("module")
        module = Module(name_of(take()))
        widths = {}
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                while True:
                    net = name_of(take())
                    widths[net] = span
                    if token != "wire":
                        module.ports[net] = (token, span)
                    if take() == ";":
                        break
            elif token == "assign":
                left = signal(widths)
                take("=")
                right = signal(widths)
                take(";")
                if len(left) != len(right):
                    raise CannotRun(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                cell, instance = name_of(token), name_of(take())
                pins = {}
                take("(")
                while tokens[position] != ")":
                    take(".")
                    pin = name_of(take())
                    take("(")
                    pins[pin] = signal(widths) if tokens[position] != ")" else []
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, pins))
        modules[module.name] = module
    return modules


# ============================================================================
# Flat design of both levels
# ============================================================================
def add_flat_arguments(parser):
    parser.add_argument("--top-run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--part-run", required=True, help="sign-off run folder of the partition")
    parser.add_argument("--top", default="corr_top")
    parser.add_argument("--part", default="corr_part")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE, every cell and macro library")
    parser.add_argument("--sdc", help="constraints of the mode")
    parser.add_argument("--timer", help="timer command that runs a Tcl script")
    parser.add_argument("--work", required=True, help="scratch folder")


def judge_annotation(check, item, output):
    """Judge the 'RESULT annotation LEVEL UNANNOTATED PARTIAL UNLOADED' lines
    of flat_design.tcl: every loaded net of the top and of each copy must carry
    its extracted parasitics."""
    rows = {words[1]: [int(value) for value in words[2:5]]
            for words in result_lines(output, "RESULT") if words[0] == "annotation"}
    if "top" not in rows or len(rows) < 2:
        raise CannotRun("no annotation counts for the top and its partition copies")
    missing = sum(row[0] for row in rows.values())
    partial = sum(row[1] for row in rows.values())
    unloaded = sum(row[2] for row in rows.values())
    levels = ", ".join(f"{level} {row[0]}" for level, row in rows.items())
    check.judge(item, missing == 0 and partial == 0,
                f"loaded drivers without parasitics: {levels}; {partial} annotated in part; "
                f"{unloaded} unloaded outputs left out")
    return rows


def partition_instances(netlist, part):
    pattern = re.compile(rf"^\s*{re.escape(part)}\s+(\S+)\s*\(", re.M)
    return pattern.findall(Path(netlist).read_text(errors="replace"))


def flat_environment(args, corner, sdc, mode=None):
    """Timer command, environment and work folder for one corner of the flat design."""
    top_netlist, top_spef = run_folder_files(args.top_run, corner)
    part_netlist, part_spef = run_folder_files(args.part_run, corner)
    instances = partition_instances(top_netlist, args.part)
    if not instances:
        raise CannotRun(f"{top_netlist} places no {args.part}")
    libraries = split_pairs(args.lib, "library")
    if corner not in libraries:
        raise CannotRun(f"no {corner} library given")
    lefs = [str(need_file(lef, "LEF")) for lef in args.lef]
    spefs = ["-", str(top_spef)] + [word for instance in instances for word in (instance, str(part_spef))]
    env = {
        "CHECK_LEFS": " ".join(lefs),
        "CHECK_LIBS": " ".join(libraries[corner]),
        "CHECK_NETLISTS": f"{top_netlist} {part_netlist}",
        "CHECK_TOP": args.top,
        "CHECK_SPEFS": " ".join(spefs),
        "CHECK_SDC": str(need_file(sdc, "constraints")) if sdc else "",
        # The top's constraints scale the neighbours' latency by corner and
        # fall back to the slow figure where these are unset, so each corner
        # is named here as sign-off names it.
        "SIGNOFF_CORNER": CORNERS[corner],
        "SIGNOFF_ROLE": ROLES[corner],
    }
    if mode:
        env["SIGNOFF_MODE"] = mode
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    return tool_command(args.timer, "CHECK_TIMER"), env, work
