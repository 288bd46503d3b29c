#!/usr/bin/env python3
# ============================================================================
# path_summary.py  -  worst paths as start, end, slack and depth
# ============================================================================
"""Summarize a full report_checks listing: one row for each path, with its
start and end points, slack and the number of cells between them."""

import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.-]+\s+){2,4}[\^v]\s+\S+/\S+\s+\((\S+)\)\s*$")


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if not (start and end and slack):
            raise ValueError(f"path not understood: {block.splitlines()[0]}")
        arrival = block.split("data arrival time")[0]
        cells = [m.group(1) for line in arrival.splitlines() if (m := CELL.match(line))]
        depth = max(len(cells) - 1, 0)
        yield start.group(1), end.group(1), group.group(1) if group else "", float(slack.group(1)), depth


def main():
    if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
        sys.exit("usage: path_summary.py REPORT (the report must exist)")
    rows = list(paths(Path(sys.argv[1]).read_text()))
    if not rows:
        sys.exit("path_summary: no path in the report")
    print(f"{'slack':>8}  {'depth':>5}  {'group':<12}  start -> end")
    for start, end, group, slack, depth in sorted(rows, key=lambda row: row[3]):
        print(f"{slack:8.3f}  {depth:5d}  {group:<12}  {start} -> {end}")


if __name__ == "__main__":
    main()
