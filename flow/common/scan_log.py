#!/usr/bin/env python3
# ============================================================================
# scan_log.py  -  constraints that matched nothing, from a check log
# ============================================================================
"""Fail when reading the constraints warned of an object that was not found
or of a command left with nothing to act on."""

import re
import sys
from pathlib import Path

START = "stage_checks: reading constraints"
END = "stage_checks: constraints read"
UNMATCHED = re.compile(r"\[WARNING (STA-\d+)\] (.*(?:not found|does nothing|matched nothing|no objects).*)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_log.py LOG")
    path = Path(sys.argv[1])
    if not path.is_file():
        sys.exit(f"scan_log: {path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith(START))
        last = next(i for i, line in enumerate(lines) if line.startswith(END))
    except StopIteration:
        sys.exit(f"scan_log: {path} does not show the constraints being read")
    misses = [match.group(0) for line in lines[first:last]
              if (match := UNMATCHED.search(line))]
    for miss in misses:
        print(f"scan_log: {miss}")
    if misses:
        sys.exit(f"scan_log: {len(misses)} constraints match nothing")
    print("check sdc pass every constraint matches an object")


if __name__ == "__main__":
    main()
