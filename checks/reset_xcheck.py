#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py  -  no unknown output of the top after reset
# ============================================================================
"""Simulate the RTL of the top in four states through a reset of all three
domains and the first cycles after it, and fail on any output bit that is
unknown from two core cycles into the reset onwards."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_support import CannotRun, need_file, result_lines, run_main, run_tool, tool_command

ROOT = Path(__file__).resolve().parents[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design JSON whose files make the top")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--bench", default=str(ROOT / "checks" / "reset_xcheck_tb.sv"))
    parser.add_argument("--simulator", help="four-state simulator command")
    parser.add_argument("--files-flag", default="-f")
    parser.add_argument("--top-flag", default="--top")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    def body(check):
        design_path = need_file(args.design, "design file")
        design = json.loads(design_path.read_text())
        base = ROOT if design_path.resolve().is_relative_to(ROOT) else design_path.parent
        sources = [need_file(base / name, "RTL file") for name in design["files"]]
        files = [need_file(model, "model") for model in args.model] + sources + [need_file(args.bench, "bench")]
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        (work / "files.f").write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
        command = tool_command(args.simulator, "CHECK_RTL_SIM") + [args.files_flag, str(work / "files.f"),
                                                                    args.top_flag, "reset_xcheck_tb"]
        output = run_tool(command, work / "sim.log", timeout=1800, done_mark="XCHECK DONE")
        done = result_lines(output, "XCHECK")
        if len(done) != 1 or len(done[0]) != 3:
            raise CannotRun(f"no single result line in {work / 'sim.log'}")
        cycles, unknown = int(done[0][1]), int(done[0][2])
        names = [words[0] for words in result_lines(output, "UNKNOWN")]
        if len(names) != unknown:
            raise CannotRun(f"{unknown} unknown outputs counted but {len(names)} named; see {work / 'sim.log'}")
        print(f"four-state simulation of {design['top']} RTL, {cycles} core cycles watched")
        check.figure("reset_unknown_outputs", unknown)
        check.judge("outputs known", unknown == 0 and cycles > 0,
                    ", ".join(f"{name} unknown" for name in names) or f"every output known for {cycles} cycles")

    return run_main("reset_xcheck", body)


if __name__ == "__main__":
    sys.exit(main())
