#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  -  flat setup and hold, every mode and corner
# ============================================================================
"""Time the top and every partition copy flat, with their extracted
parasitics, in each mode of the top at the slow and fast corners, and fail on
any negative setup or hold slack or any loaded net without parasitics."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_support import (CannotRun, add_flat_arguments, flat_environment, judge_annotation, result_lines,
                           run_main, run_tool)

CORNERS = ("slow", "fast")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_flat_arguments(parser)
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC, for every mode")
    args = parser.parse_args()

    def body(check):
        modes = [entry.partition("=") for entry in args.mode]
        if any(not sdc for _, _, sdc in modes):
            raise CannotRun("every --mode must be MODE=SDC")

        # Runs
        print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  ns")
        rows = []
        for mode, _, sdc in modes:
            for corner in CORNERS:
                command, env, work = flat_environment(args, corner, sdc, mode)
                stem = work / f"{mode}_{corner}"
                env["CHECK_PATHS"] = str(stem)
                output = run_tool(command + [str(Path(__file__).with_suffix(".tcl"))], f"{stem}.log", env=env)
                results = {words[0]: words[1:] for words in result_lines(output, "RESULT")}
                if not {"setup", "hold", "annotation"} <= results.keys():
                    raise CannotRun(f"no slack read for {mode} at {corner}; see {stem}.log")
                setup = [float(value) for value in results["setup"]]
                hold = [float(value) for value in results["hold"]]
                worst = {check: results.get(f"worst_{check}") for check in ("setup", "hold")}
                rows.append((mode, corner, setup, hold, worst, output, stem))
                print(f"{mode:<6} {corner:<6} {setup[0]:>10.3f} {setup[1]:>10.3f} {hold[0]:>10.3f} {hold[1]:>10.3f}")

        # Figures
        for mode, corner, setup, hold, worst, output, stem in rows:
            check.figure(f"setup_wns_{mode}_{corner}_ns", setup[0], "ns")
            check.figure(f"setup_tns_{mode}_{corner}_ns", setup[1], "ns")
            check.figure(f"hold_wns_{mode}_{corner}_ns", hold[0], "ns")
            check.figure(f"hold_tns_{mode}_{corner}_ns", hold[1], "ns")

        # Worst paths over every group
        for mode, corner, setup, hold, worst, output, stem in rows:
            for kind, path in worst.items():
                if path:
                    slack, role, launch, capture, start, end = path[:6]
                    print(f"worst {kind:<5} {mode:<5} {corner:<4} {float(slack):>8.3f} ns  {role.replace('_', ' ')}, "
                          f"{launch} to {capture}, {start} to {end}")

        # Verdicts
        for mode, corner, setup, hold, worst, output, stem in rows:
            where = f"paths in {stem}.setup.rpt and {stem}.hold.rpt"
            judge_annotation(check, f"parasitics {mode} {corner}", output)
            check.judge(f"slack {mode} {corner}", setup[0] >= 0 and hold[0] >= 0,
                        f"setup {setup[0]:.3f} ns, hold {hold[0]:.3f} ns; {where}")

    return run_main("flat_timing", body)


if __name__ == "__main__":
    sys.exit(main())
