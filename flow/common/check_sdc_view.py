#!/usr/bin/env python3
# ============================================================================
# check_sdc_view.py  -  standalone SDC read against a routed netlist
# ============================================================================
"""Read a standalone SDC in the timer against the routed netlist, and fail
on any warning or error that the read gives."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

BEGIN, END = "check_sdc_view: read begins", "check_sdc_view: read ends"
MESSAGE = re.compile(r"\b(warning|error)\b", re.IGNORECASE)
SLACK = re.compile(r"^worst slack (max|min) (\S+)$")


def script(args):
    lines = [f"read_lef {{{lef}}}" for lef in args.lef]
    lines += [f"read_liberty {{{lib}}}" for lib in args.lib]
    lines += [f"read_verilog {{{args.netlist}}}", f"link_design {args.top}"]
    if args.spef:
        lines.append(f"read_spef {{{args.spef}}}")
    if args.tree_built:
        lines.append("set ::clock_tree_built 1")
    lines += [f'puts "{BEGIN}"', f"read_sdc {{{args.sdc}}}", f'puts "{END}"',
              "report_worst_slack -max -digits 3", "report_worst_slack -min -digits 3"]
    return "\n".join(lines) + "\n"


def judge(log):
    """Messages of the read, and the worst slacks; None where the read did not end."""
    if BEGIN not in log or END not in log:
        return None, {}
    read = log.split(BEGIN, 1)[1].split(END, 1)[0]
    messages = [line.strip() for line in read.splitlines() if MESSAGE.search(line)]
    slacks = {}
    for line in log.split(END, 1)[1].splitlines():
        match = SLACK.match(line.strip())
        if match:
            slacks[match.group(1)] = float(match.group(2))
    return messages, slacks


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timer", required=True, help="timer command, script appended")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tree-built", action="store_true",
                        help="read the project's own constraints as behind a built tree")
    parser.add_argument("--label", required=True, help="mode and corner, for the report")
    parser.add_argument("--work", required=True)
    args = parser.parse_args(argv)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    tcl = work / "read.tcl"
    tcl.write_text(script(args))
    try:
        result = subprocess.run(shlex.split(args.timer) + [str(tcl)], capture_output=True, text=True,
                                timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR sdc {args.label}: the timer did not run: {error}")
        return 2
    log = result.stdout + result.stderr
    (work / "read.log").write_text(log)

    messages, slacks = judge(log)
    if result.returncode != 0 or messages is None:
        print(f"ERROR sdc {args.label}: the timer stopped (exit {result.returncode}); see {work / 'read.log'}")
        return 2
    if set(slacks) != {"max", "min"}:
        print(f"ERROR sdc {args.label}: no worst slack in {work / 'read.log'}")
        return 2

    name = Path(args.sdc).name
    print(f"FIGURE setup_slack_ns {slacks['max']:.3f}")
    print(f"FIGURE hold_slack_ns {slacks['min']:.3f}")
    if messages:
        print(f"FAIL  sdc {args.label}: {name} gives {len(messages)} messages")
        for message in messages[:20]:
            print(f"      {message}")
        return 1
    print(f"PASS  sdc {args.label}: {name} reads cleanly, setup {slacks['max']:.3f} ns, hold {slacks['min']:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
