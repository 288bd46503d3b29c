#!/usr/bin/env python3
# ============================================================================
# interface_balance.py  -  top interface registers against partition registers
# ============================================================================
"""Time the top and every partition copy flat at the slow corner with their
extracted parasitics, and hold the clock arrival at every top register that
launches into or captures from a partition port to within the limit of the
arrival at each partition register on the far side of those ports."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_support import (CannotRun, add_flat_arguments, flat_environment, judge_annotation, result_lines,
                           run_main, run_tool)

LIMIT_NS = 0.3
LISTED = 5

# Words after RESULT for each kind of line the script prints
FIELDS = {"annotation": 4, "copy": 1, "ports": 2, "pin": 2, "end": 4, "left": 3, "arrival": 2}
ROLES = ("launch", "capture")
SIDES = ("top", "part")
LEFT_KINDS = ("sram", "clock_gate", "other_clock", "feedthrough", "other_copy")


def read_output(text):
    """The script's lines, checked for their form, by kind."""
    lines = {kind: [] for kind in FIELDS}
    for words in result_lines(text, "RESULT"):
        kind = words[0] if words else ""
        if kind not in FIELDS or len(words) != FIELDS[kind] + 1:
            raise CannotRun(f"unexpected timer line 'RESULT {' '.join(words)}'")
        lines[kind].append(words[1:])
    for port, role, side, cell in lines["end"]:
        if role not in ROLES or side not in SIDES:
            raise CannotRun(f"unexpected port end '{port} {role} {side}'")
    for port, kind, cell in lines["left"]:
        if kind not in LEFT_KINDS:
            raise CannotRun(f"unexpected kind '{kind}' at {port}")
    arrivals = {}
    for cell, value in lines["arrival"]:
        arrivals[cell] = None if value == "none" else float(value)
    return lines, arrivals


def interface_registers(ends):
    """Each top register with its roles and the partition registers behind
    the ports it connects to."""
    ports = {}
    for port, role, side, cell in ends:
        entry = ports.setdefault(port, {"role": role, "top": set(), "part": set()})
        entry[side].add(cell)
    registers = {}
    for port, entry in ports.items():
        if not entry["part"]:
            continue
        for cell in entry["top"]:
            register = registers.setdefault(cell, {"roles": set(), "part": set()})
            register["roles"].add(entry["role"])
            register["part"] |= entry["part"]
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_flat_arguments(parser)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--limit", type=float, default=LIMIT_NS, help="in ns")
    args = parser.parse_args()

    def body(check):
        command, env, work = flat_environment(args, "slow", args.sdc)
        env["CHECK_CLOCK"] = args.clock
        log = work / "interface_balance.log"
        output = run_tool(command + [str(Path(__file__).with_suffix(".tcl"))], log, env=env)
        lines, arrivals = read_output(output)

        # Copies and their ports
        copies = [words[0] for words in lines["copy"]]
        annotated = {words[0] for words in lines["annotation"]}
        port_counts = {words[0]: int(words[1]) for words in lines["ports"]}
        if not copies or set(copies) - annotated or set(copies) != set(port_counts):
            raise CannotRun(f"partition copies {copies} without annotation or port counts; see {log}")
        if not all(port_counts.values()):
            raise CannotRun(f"a partition copy shows no data ports ({port_counts}); see {log}")

        # Offsets
        registers = interface_registers(lines["end"])
        untimed = sorted(cell for cell in set(registers).union(*(entry["part"] for entry in registers.values()))
                         if arrivals.get(cell) is None)
        rows = []
        for cell, entry in registers.items():
            if cell in untimed or entry["part"] & set(untimed):
                continue
            arrival = arrivals[cell]
            behind = sorted((arrivals[name], name) for name in entry["part"])
            mean = sum(value for value, _ in behind) / len(behind)
            offset = max(abs(arrival - behind[0][0]), abs(behind[-1][0] - arrival))
            rows.append((offset, abs(arrival - mean), cell, arrival, mean, behind, entry))
        rows.sort(key=lambda row: row[0], reverse=True)

        # Report
        left = {}
        for port, kind, cell in lines["left"]:
            left.setdefault(kind, set()).add(cell)
        partition_registers = set().union(*(entry["part"] for entry in registers.values()))
        launch = sum(1 for entry in registers.values() if "launch" in entry["roles"])
        capture = sum(1 for entry in registers.values() if "capture" in entry["roles"])
        print(f"flat timing at the slow corner, {sum(port_counts.values())} data ports of "
              f"{len(copies)} partition copies, clock arrivals of {args.clock} (late, rising)")
        print(f"{len(registers)} top interface registers ({launch} launch, {capture} capture) "
              f"against {len(partition_registers)} partition registers")
        if left:
            print("left out at the ports: " + ", ".join(f"{len(cells)} {kind.replace('_', ' ')}"
                                                      for kind, cells in sorted(left.items())))
        pins = dict(lines["pin"])
        for copy in copies:
            behind = [arrivals[name] for name in partition_registers if name.startswith(copy + "/")
                      and arrivals.get(name) is not None]
            if behind and pins.get(copy, "none") != "none":
                print(f"{copy} clock pin {float(pins[copy]):.3f} ns, interface registers {min(behind):.3f} "
                      f"to {max(behind):.3f} ns")
        if rows:
            print(f"{'offset':>7} {'mean':>7} {'arrival':>8} {'earliest':>8} {'latest':>8} {'count':>5}  register, "
                  f"earliest and latest partition register  ns")
        for offset, mean_offset, cell, arrival, mean, behind, entry in rows[:LISTED]:
            print(f"{offset:>7.3f} {mean_offset:>7.3f} {arrival:>8.3f} {behind[0][0]:>8.3f} {behind[-1][0]:>8.3f} "
                  f"{len(behind):>5}  {cell} ({'/'.join(sorted(entry['roles']))}), {behind[0][1]}, {behind[-1][1]}")

        check.figure("interface_registers", len(registers))
        if rows:
            check.figure("interface_balance_ns", rows[0][0], "ns")
            check.figure("interface_balance_mean_ns", max(row[1] for row in rows), "ns")

        # Verdicts
        judge_annotation(check, "parasitics", output)
        check.judge("interface registers", bool(registers),
                    f"{len(registers)} found at {sum(port_counts.values())} partition ports")
        check.judge("timed", not untimed, f"{len(untimed)} interface clock pins without an arrival"
                    + (f", first {untimed[0]}" if untimed else ""))
        if rows:
            offset, _, cell, arrival, _, behind, _ = rows[0]
            check.judge("interface balance", offset <= args.limit,
                        f"{offset:.3f} ns at {cell} ({arrival:.3f} ns against {behind[0][0]:.3f} to "
                        f"{behind[-1][0]:.3f} ns; limit {args.limit:g} ns)")

    return run_main("interface_balance", body)


if __name__ == "__main__":
    sys.exit(main())
