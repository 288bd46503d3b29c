#!/usr/bin/env python3
# ============================================================================
# ir_sum.py  -  static drop of both levels together
# ============================================================================
"""Add the worst static drops of the top and of the partition from their
sign-off reports, scale the sum from the window's power to 1.25 times it, and
hold it to 2.0% of the supply."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_support import CannotRun, need_file, run_main

SCALE = 1.25
LIMIT_PCT = 2.0


def level_drop(path, name):
    report = json.loads(need_file(path, "sign-off report").read_text())
    if report.get("name") != name:
        raise CannotRun(f"{path} is the report of {report.get('name')!r}, not {name}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise CannotRun(f"{path} holds no ir check; run the whole sign-off")
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        text = "; ".join(item.get("text", "") for item in ir.get("items", []) if item.get("status") != "pass")
        raise CannotRun(f"{path} has no ir_drop_pct ({ir.get('status')}: {text or 'no item'})")
    notes = report["checks"].get("power", {}).get("notes", []) + ir.get("notes", [])
    return float(figures["ir_drop_pct"]), figures.get("power_mw"), figures.get("workload_ns"), notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--part-report", required=True)
    parser.add_argument("--top", default="corr_top")
    parser.add_argument("--part", default="corr_part")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    def body(check):
        drops = {}
        for level, path, name in (("top", args.top_report, args.top), ("partition", args.part_report, args.part)):
            drop, power, window, notes = level_drop(path, name)
            drops[level] = drop
            power_text = f"{power:.4g} mW" if power is not None else "power not reported"
            window_text = f" over {window:.1f} ns" if window is not None else ""
            print(f"{level:<9} {drop:.4f}% at {power_text}{window_text} ({path})")
            for note in notes:
                print(f"          note: {note}")
            check.figure(f"ir_drop_{level}_pct", drop, "%")

        # The sign-off drop is at the window's power, and a static drop grows
        # linearly with the current, so the sum is scaled by the factor.
        total = SCALE * (drops["top"] + drops["partition"])
        check.figure("ir_drop_sum_scaled_pct", total, "%")
        check.judge("drop sum", total <= args.limit,
                    f"{SCALE:g} x ({drops['top']:.4f} + {drops['partition']:.4f})% = {total:.4f}% "
                    f"(limit {args.limit:g}%)")

    return run_main("ir_sum", body)


if __name__ == "__main__":
    sys.exit(main())
