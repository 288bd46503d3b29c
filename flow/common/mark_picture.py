#!/usr/bin/env python3
# ============================================================================
# mark_picture.py  -  spare groups outlined on a layout picture
# ============================================================================
"""Draw a red outline round every spare group of a DEF onto a PNG that was
saved of exactly the die at a known resolution. The picture tool draws no
highlight without its GUI, so the outlines are drawn here."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

GROUP = re.compile(r"^\s*-\s+(spare_\d+)_\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
RED = (255, 40, 40, 255)


# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------
def read_png(path):
    data = Path(path).read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"mark_picture: {path} is not a PNG")
    position, chunks, header = 8, [], None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour != 6 or interlace:
        raise SystemExit(f"mark_picture: {path} is not 8-bit RGBA without interlace")
    raw = zlib.decompress(b"".join(chunks))
    stride = width * 4
    rows, previous = [], bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        for index in range(stride):
            left = line[index - 4] if index >= 4 else 0
            up = previous[index]
            corner = previous[index - 4] if index >= 4 else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[index] = (line[index] + near[2]) & 255
            elif kind != 0:
                raise SystemExit(f"mark_picture: filter {kind} in {path}")
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    raw = b"".join(b"\x00" + bytes(line) for line in rows)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def groups(def_path):
    text = Path(def_path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"mark_picture: {def_path} has no units or die area")
    scale = float(units.group(1))
    found = {}
    for line in text.splitlines():
        match = GROUP.match(line)
        if match:
            x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
            box = found.setdefault(match.group(1), [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x), max(box[3], y)
    return [value / scale for value in map(int, die.groups())], found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--png", required=True, help="picture of exactly the die, changed in place")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--margin", type=float, default=15.0, help="um round each group")
    args = parser.parse_args()

    width, height, rows = read_png(args.png)
    die, found = groups(args.def_path)
    if not found:
        raise SystemExit(f"mark_picture: no spare group in {args.def_path}")
    per_x = width / (die[2] - die[0])
    per_y = height / (die[3] - die[1])
    if abs(per_x - per_y) > 0.02 * per_x:
        raise SystemExit(f"mark_picture: {args.png} is {width} x {height}, not the die's proportions")

    def paint(x, y):
        if 0 <= x < width and 0 <= y < height:
            rows[y][4 * x:4 * x + 4] = bytes(RED)

    for box in found.values():
        left = int((box[0] - args.margin - die[0]) * per_x)
        right = int((box[2] + args.margin + 20.0 - die[0]) * per_x)
        top = int((die[3] - box[3] - 3.78 - args.margin) * per_y)
        bottom = int((die[3] - box[1] + args.margin) * per_y)
        for x in range(left, right + 1):
            for y in (top, top + 1, bottom, bottom - 1):
                paint(x, y)
        for y in range(top, bottom + 1):
            for x in (left, left + 1, right, right - 1):
                paint(x, y)
    write_png(args.png, width, height, rows)
    print(f"mark_picture: {len(found)} spare groups outlined on {args.png}")


if __name__ == "__main__":
    sys.exit(main())
