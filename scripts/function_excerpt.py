#!/usr/bin/env python3
# ============================================================================
# function_excerpt.py  -  excerpt of a function sign-off run for runs/
# ============================================================================
"""Write a short excerpt of one level's function sign-off.

It takes the lines that the sign-off printed for the level in a log (from
the level's first line to its verdict line), and from the run's
mutants/mutants.csv the count of each verdict in each draw and every row
that is not 'caught'. It fails if the log holds no such block, the block has
no verdict line, or the mutants table is missing or unreadable.
"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path


def log_block(log_text, level):
    """The sign-off's lines for LEVEL, from its first line to its verdict."""
    lines = log_text.splitlines()
    start = None
    for index, line in enumerate(lines):
        if line.startswith("signoff ") and f": {level} (" in line:
            start = index
    if start is None:
        raise ValueError(f"no sign-off block for {level} in the log")
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("SIGNOFF "):
            return lines[start:index + 1]
        if lines[index].startswith("signoff ") and ": " in lines[index] and " (" in lines[index]:
            break
    raise ValueError(f"the sign-off block for {level} has no verdict line")


# The sign-off names the folder of the locked limits outside the project;
# the excerpt words that line without the path.
LOCK_LINE = re.compile(r"there is no \S*lock, so nothing was compared")


def reword(line):
    return LOCK_LINE.sub("there are no locked files beside the checkout, so nothing was compared"
                         " (line reworded in this excerpt)", line)


def mutant_rows(table):
    with open(table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    needed = {"number", "draw", "verdict", "change"}
    if not rows or not needed <= set(rows[0]):
        raise ValueError(f"{table}: no rows with the columns {sorted(needed)}")
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--run", required=True, type=Path, help="the sign-off's --out folder")
    parser.add_argument("--source", required=True, help="what produced the log, for the header")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--what", default="function sign-off", help="what the run was, for the header")
    args = parser.parse_args(argv)

    try:
        block = log_block(args.log.read_text(errors="replace"), args.level)
        rows = mutant_rows(args.run / "mutants" / "mutants.csv")
    except (OSError, ValueError) as error:
        print(f"function_excerpt: {error}", file=sys.stderr)
        return 1

    counts = collections.Counter((row["draw"], row["verdict"]) for row in rows)
    rule = "=" * 76
    text = [
        rule,
        f"{args.out.name}  -  {args.what} of {args.level}, excerpt",
        rule,
        "",
        f"Written by scripts/function_excerpt.py from {args.source}.",
        "",
        "Lines printed by the sign-off:",
        "",
        *(reword(line) for line in block),
        "",
        "Mutants by draw and verdict (mutants/mutants.csv):",
        "",
        *(f"  {draw:8s} {verdict:12s} {count}" for (draw, verdict), count in sorted(counts.items())),
        "",
        "Rows other than caught:",
        "",
        *(f"  {row['number']:>4s} {row['draw']:8s} {row['verdict']:12s} {row['change']}"
          for row in rows if row["verdict"] != "caught"),
        "",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
