#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py  -  eqcheck job file and candidate netlist copy
# ============================================================================
"""Lay out one eqcheck run: the candidate netlist and hints go into DIR/in,
and DIR/job.yaml names them with paths relative to DIR."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def strip_ports(text, top, ports):
    """Turn the named output ports of module TOP into plain wires."""
    if not ports:
        return text
    match = re.search(r"\bmodule\s+\\?%s\b\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    header = match.group(1)
    kept = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in kept:
            sys.exit(f"eqcheck_job: port {port} is not a port of {top}")
    kept = [name for name in kept if name not in ports]
    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {top}")
    return (text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):body_start]
            + body + text[body_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, type=Path)
    parser.add_argument("--hints", type=Path)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--remove-ports", default="")
    parser.add_argument("--constants", default="")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    inputs = args.dir / "in"
    reference = inputs / "ref.v"
    boxes = inputs / "ref.v.boxes"
    for path in (reference, args.netlist, *args.lib):
        if not path.is_file():
            sys.exit(f"eqcheck_job: missing {path}")

    ports = args.remove_ports.split()
    netlist_text = args.netlist.read_text()
    (inputs / "net.v").write_text(strip_ports(netlist_text, args.top, ports))

    libraries = []
    for lib in args.lib:
        shutil.copyfile(lib, inputs / lib.name)
        libraries.append(f"in/{lib.name}")

    hints = []
    if args.hints:
        if not args.hints.is_dir():
            sys.exit(f"eqcheck_job: missing hints folder {args.hints}")
        shutil.copytree(args.hints, inputs / "stages", dirs_exist_ok=True)
        hints.append("in/stages")

    with_boxes = boxes.is_file() and boxes.stat().st_size > 0
    golden = ["in/ref.v"] + (["in/ref.v.boxes"] if with_boxes else [])
    candidate = ["in/net.v"] + (["in/ref.v.boxes"] if with_boxes else [])
    clocks = args.clocks.split()
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"

    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    constants = [word.split("=") for word in args.constants.split()]
    if any(len(pair) != 2 or pair[1] not in ("0", "1") for pair in constants):
        sys.exit(f"eqcheck_job: constants must be NAME=0 or NAME=1: {args.constants}")
    if constants:
        held = ", ".join(f"{name}: {value}" for name, value in constants)
        lines.append(f"constants: {{{held}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    findings = inputs / "findings.txt"
    if findings.is_file() and re.search(r"^(x|undriven|full_case|parallel_case)\b",
                                        findings.read_text(), re.M):
        lines.append("golden_x: dont_care")
        lines.remove("golden_x: free")
    (args.dir / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
