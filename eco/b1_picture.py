#!/usr/bin/env python3
# ----------------------------------------------------------------
# b1_picture.py  Placement picture with the ECO's cells marked
# ----------------------------------------------------------------
"""Usage: b1_picture.py --start START.def --final FINAL.def --lef LEF... --out PICTURE.png [--width PIXELS]

Draws the final layout's placement: standard cells in grey, macros in blue,
cells that the final layout adds against the start in red and cells that
it removes as black crosses at their old place. Fill and taps are left
out. Each marked cell is drawn at least five pixels wide, so that it shows
at the picture's scale.
"""

import argparse
import re
import struct
import sys
import zlib

sys.path.insert(0, __file__.rsplit("/", 1)[0])

from b1_changes import FILL, Refused, records, section  # noqa: E402

COLOURS = {"cell": (200, 200, 200), "macro": (70, 110, 170), "added": (220, 30, 30), "removed": (0, 0, 0)}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def placed(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise Refused("%s: no DIEAREA" % path)
    cells = {}
    for record in records(section(text, "COMPONENTS", path)):
        fields = record.split()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if place:
            cells[fields[0]] = (fields[1], int(place.group(1)) / units, int(place.group(2)) / units)
    return cells, [int(value) / units for value in die.groups()]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()
    try:
        sizes = lef_sizes(args.lef)
        start, _ = placed(args.start)
        final, (x0, y0, x1, y1) = placed(args.final)
    except (OSError, Refused, AttributeError) as error:
        sys.exit("b1_picture.py: %s" % error)

    scale = args.width / (x1 - x0)
    width, height = args.width, int(round((y1 - y0) * scale))
    pixels = bytearray(b"\xff" * (width * height * 3))

    def box(x, y, w, h, colour, least=0):
        left, right = (x - x0) * scale, (x + w - x0) * scale
        low, high = (y - y0) * scale, (y + h - y0) * scale
        if right - left < least:
            middle = (left + right) / 2
            left, right = middle - least / 2, middle + least / 2
        if high - low < least:
            middle = (low + high) / 2
            low, high = middle - least / 2, middle + least / 2
        for row in range(max(0, int(low)), min(height, int(high) + 1)):
            line = (height - 1 - row) * width * 3
            for column in range(max(0, int(left)), min(width, int(right) + 1)):
                pixels[line + column * 3:line + column * 3 + 3] = bytes(colour)

    added = removed = 0
    for name, (master, x, y) in final.items():
        if FILL.match(master) or master not in sizes:
            continue
        w, h, kind = sizes[master]
        if kind == "BLOCK":
            box(x, y, w, h, COLOURS["macro"])
        elif name not in start:
            continue
        else:
            box(x, y, w, h, COLOURS["cell"])
    for name, (master, x, y) in final.items():
        if name in start or FILL.match(master) or master not in sizes:
            continue
        w, h, _ = sizes[master]
        box(x, y, w, h, COLOURS["added"], least=5)
        added += 1
    for name, (master, x, y) in start.items():
        if name in final or FILL.match(master) or master not in sizes:
            continue
        w, h, _ = sizes[master]
        centre_x, centre_y = x + w / 2, y + h / 2
        for step in range(-3, 4):
            box(centre_x + step / scale, centre_y + step / scale, 0, 0, COLOURS["removed"], least=1)
            box(centre_x + step / scale, centre_y - step / scale, 0, 0, COLOURS["removed"], least=1)
        removed += 1
    write_png(args.out, width, height, pixels)
    print("b1_picture.py: %s, %d added and %d removed cells marked" % (args.out, added, removed))


if __name__ == "__main__":
    main()
