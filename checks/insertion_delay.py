#!/usr/bin/env python3
# ============================================================================
# insertion_delay.py  -  worst clock insertion delay, partitions included
# ============================================================================
"""Time the top and every partition copy flat at the slow corner with their
extracted parasitics, and hold the latest clock arrival at any flop or SRAM
clock pin of the core clock to the insertion delay limit, less the margin
that the layout keeps below it."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_support import (CannotRun, add_flat_arguments, flat_environment, judge_annotation, result_lines,
                           run_main, run_tool)

LIMIT_NS = 5.1
MARGIN_NS = 0.15


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_flat_arguments(parser)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--limit", type=float, default=LIMIT_NS)
    parser.add_argument("--margin", type=float, default=MARGIN_NS, help="kept below the limit, in ns")
    args = parser.parse_args()

    def body(check):
        command, env, work = flat_environment(args, "slow", args.sdc)
        env["CHECK_CLOCK"] = args.clock
        output = run_tool(command + [str(Path(__file__).with_suffix(".tcl"))], work / "insertion_delay.log", env=env)
        results = {words[0]: words[1:] for words in result_lines(output, "RESULT")}
        worst = {words[1]: (words[2], float(words[3])) for words in result_lines(output, "RESULT") if words[0] == "worst"}
        boundary = [(words[1], float(words[2])) for words in result_lines(output, "RESULT") if words[0] == "boundary"]
        sinks, untimed = (int(results[key][0]) for key in ("sinks", "untimed"))
        if sinks == 0 or set(worst) != {"top", "partition"}:
            raise CannotRun(f"no sinks of {args.clock} at both levels; see {work / 'insertion_delay.log'}")
        pin, delay = max(worst.values(), key=lambda entry: entry[1])

        print(f"flat timing at the slow corner, {sinks} clock pins of {args.clock}, "
              f"counted from {float(results['start'][0]):.3f} ns at the {args.clock} pin")
        check.figure("insertion_delay_ns", delay, "ns")
        check.figure("insertion_delay_top_ns", worst["top"][1], "ns")
        check.figure("insertion_delay_partition_ns", worst["partition"][1], "ns")
        if boundary:
            name, latest = max(boundary, key=lambda entry: entry[1])
            check.figure("partition_clock_pin_ns", latest, "ns")
            print(f"latest partition clock pin {name} at {latest:.3f} ns")
        check.figure("insertion_margin_ns", args.limit - delay, "ns")
        judge_annotation(check, "parasitics", output)
        check.judge("timed", untimed == 0, f"{untimed} clock pins without an arrival")
        check.judge("insertion delay", delay <= args.limit, f"{delay:.3f} ns at {pin} (limit {args.limit:g} ns)")
        check.judge("insertion margin", delay <= args.limit - args.margin,
                    f"{args.limit - delay:.3f} ns below the limit, {args.margin:g} ns kept")

    return run_main("insertion_delay", body)


if __name__ == "__main__":
    sys.exit(main())
