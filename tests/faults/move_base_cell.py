#!/usr/bin/env python3
# ============================================================================
# move_base_cell.py  -  deliberate test bug: one base cell moved
# ============================================================================
"""Moves the first placed standard cell of a DEF one site to the right, in
place, so that the base check of the metal-only change must fail."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index("\nCOMPONENTS ")
pattern = re.compile(r"(-\s+(\S+)\s+sg13g2_\w+\s+\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")
match = pattern.search(text, start)
if match is None:
    sys.exit(f"move_base_cell.py: no placed standard cell in {path}")
moved = int(match.group(3)) + 480
text = text[:match.start()] + match.group(1) + str(moved) + match.group(4) + text[match.end():]
open(path, "w").write(text)
print(f"move_base_cell.py: {match.group(2)} moved to x = {moved} in {path}")
