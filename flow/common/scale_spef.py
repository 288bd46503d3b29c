#!/usr/bin/env python3
# ============================================================================
# scale_spef.py  -  one corner's SPEF from the nominal extraction
# ============================================================================
"""Copy a nominal SPEF with its capacitance unit scaled to one corner.

The kit has one set of extraction rules, so a corner's capacitance is the
nominal one scaled (1.12 for maximum RC, 0.88 for minimum) and resistance is
left as extracted."""

import argparse
import re
import sys

UNIT = re.compile(rb"^\*C_UNIT 1 PF\r?$", re.MULTILINE)
NET = re.compile(rb"^\*D_NET \S+ ([-+0-9.eE]+)", re.MULTILINE)


def scale(text: bytes, factor: float) -> bytes:
    """Return text with its one '*C_UNIT 1 PF' line set to the factor."""
    if not factor > 0:
        raise ValueError(f"capacitance scale {factor} is not positive")
    found = UNIT.findall(text)
    if len(found) != 1:
        raise ValueError(f"expected one '*C_UNIT 1 PF' line, found {len(found)}")
    return UNIT.sub(f"*C_UNIT {factor:g} PF".encode(), text, count=1)


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("nominal")
    parser.add_argument("scale", type=float)
    parser.add_argument("output")
    args = parser.parse_args(argv)

    with open(args.nominal, "rb") as handle:
        text = handle.read()
    try:
        scaled = scale(text, args.scale)
    except ValueError as error:
        print(f"scale_spef.py: {args.nominal}: {error}", file=sys.stderr)
        return 1
    with open(args.output, "wb") as handle:
        handle.write(scaled)
    total = sum(float(value) for value in NET.findall(text))
    print(f"spef: {args.output} at {args.scale:g} x nominal capacitance, {total:.1f} pF nominal in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
