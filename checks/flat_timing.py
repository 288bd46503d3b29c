#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  -  flat setup and hold, every mode and corner
# ============================================================================
"""Time the top and every partition copy flat, with their extracted
parasitics, in each mode of the top at the slow and fast corners, and fail on
any negative setup or hold slack."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_support import CannotRun, add_flat_arguments, flat_environment, result_lines, run_main, run_tool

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
        print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  ns")
        rows = []
        for mode, _, sdc in modes:
            for corner in CORNERS:
                command, env, work = flat_environment(args, corner, sdc)
                stem = work / f"{mode}_{corner}"
                env["CHECK_PATHS"] = str(stem)
                output = run_tool(command + [str(Path(__file__).with_suffix(".tcl"))], f"{stem}.log", env=env)
                results = {words[0]: words[1:] for words in result_lines(output, "RESULT")}
                if not {"setup", "hold", "unannotated"} <= results.keys():
                    raise CannotRun(f"no slack read for {mode} at {corner}; see {stem}.log")
                setup = [float(value) for value in results["setup"]]
                hold = [float(value) for value in results["hold"]]
                unannotated = [int(value) for value in results["unannotated"]]
                rows.append((mode, corner, setup, hold, unannotated, stem))
                print(f"{mode:<6} {corner:<6} {setup[0]:>10.3f} {setup[1]:>10.3f} {hold[0]:>10.3f} {hold[1]:>10.3f}")

        for mode, corner, setup, hold, unannotated, stem in rows:
            check.figure(f"setup_wns_{mode}_{corner}_ns", setup[0], "ns")
            check.figure(f"setup_tns_{mode}_{corner}_ns", setup[1], "ns")
            check.figure(f"hold_wns_{mode}_{corner}_ns", hold[0], "ns")
            check.figure(f"hold_tns_{mode}_{corner}_ns", hold[1], "ns")
        for mode, corner, setup, hold, unannotated, stem in rows:
            where = f"paths in {stem}.setup.rpt and {stem}.hold.rpt"
            check.judge(f"parasitics {mode} {corner}", unannotated[0] == 0,
                        f"{unannotated[0]} drivers without parasitics, {unannotated[1]} annotated in part")
            check.judge(f"slack {mode} {corner}", setup[0] >= 0 and hold[0] >= 0,
                        f"setup {setup[0]:.3f} ns, hold {hold[0]:.3f} ns; {where}")

    return run_main("flat_timing", body)


if __name__ == "__main__":
    sys.exit(main())
