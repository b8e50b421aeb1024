#!/usr/bin/env python3
# ----------------------------------------------------------------
# feeds.py  Feed points of the chip grid on the block's straps
# ----------------------------------------------------------------
"""Place one feed point at each crossing of a chip-level M8 supply strap
with a block M7 strap of the same net.

The chip grid over the block is given by its pitch and the height of the
first strap of each net above the die's south edge (doc/integration.rst,
section 5). The block's M7 straps are read from the DEF, so the feeds
follow the grid as built.
"""
import argparse
import re
import sys

NETS = ("VDD", "VSS")

# Chip grid over the block: 1.6 um M8 straps in VDD and VSS pairs, 3.2 um
# apart, one pair every 21.6 um, the first centred 10.8 um above the south edge
CHIP_PITCH = 21.6
CHIP_FIRST = (9.2, 12.4)


def m7_straps(def_path):
    """Every M7 strap of each supply net as (x, y_low, y_high) in um, and
    the die height. Straps are special wires, or shapes of the net's pins
    where the grid made them the block's supply pins."""
    straps = {net: set() for net in NETS}
    units = None
    die_height = None
    section = None
    net = None
    pin_net = None
    pin_rects = []
    stripe = re.compile(r"\bM7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    rect = re.compile(r"\+ LAYER M7 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    place = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as f:
        for line in f:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die_height = max(numbers[1::2]) - min(numbers[1::2])
            elif line.startswith(("PINS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "SPECIALNETS":
                head = re.match(r"\s*- (\S+)", line)
                if head:
                    net = head.group(1)
                if net not in straps:
                    continue
                for match in stripe.finditer(line):
                    x0, y0, x1, y1 = match.group(2, 3, 4, 5)
                    if x1 != "*" and x1 != x0:
                        continue
                    y1 = y0 if y1 == "*" else y1
                    straps[net].add((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1))))
            elif section == "PINS":
                head = re.search(r"\+ NET (\S+)", line)
                if re.match(r"\s*- ", line):
                    pin_net = head.group(1) if head else None
                    pin_rects = []
                for match in rect.finditer(line):
                    pin_rects.append(tuple(int(v) for v in match.groups()))
                found = place.search(line)
                if found and pin_net in straps:
                    if found.group(3) != "N":
                        sys.exit(f"feeds: supply pin of {pin_net} turned {found.group(3)} in {def_path}")
                    px, py = int(found.group(1)), int(found.group(2))
                    for x0, y0, x1, y1 in pin_rects:
                        if x1 - x0 < y1 - y0:
                            straps[pin_net].add(((x0 + x1) // 2 + px, y0 + py, y1 + py))
    if units is None or die_height is None:
        sys.exit(f"feeds: no UNITS or DIEAREA in {def_path}")
    for name in NETS:
        if not straps[name]:
            sys.exit(f"feeds: no M7 straps of {name} in {def_path}")
    return ({name: sorted((x / units, y0 / units, y1 / units) for x, y0, y1 in found)
             for name, found in straps.items()}, die_height / units)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", type=float, default=CHIP_PITCH,
                        help="pitch of the chip's M8 straps of one net (um)")
    parser.add_argument("--first", type=float, nargs=2, default=CHIP_FIRST, metavar=("VDD", "VSS"),
                        help="height of each net's first M8 strap above the south edge (um)")
    parser.add_argument("--probe", help="write NET LAYER X Y lines for the own IR probe")
    parser.add_argument("--toml", help="write a [power.sources] table")
    args = parser.parse_args()

    straps, height = m7_straps(args.def_path)
    feeds = {}
    for net, first in zip(NETS, args.first):
        rows = []
        y = first
        while y < height:
            rows.append(round(y, 3))
            y += args.pitch
        feeds[net] = [(x, y) for y in rows for x, low, high in straps[net] if low <= y <= high]
        print(f"feeds: {net} {len(straps[net])} M7 straps x {len(rows)} chip straps "
              f"at y = {', '.join(f'{y:g}' for y in rows)}: {len(feeds[net])} points")

    if args.probe:
        with open(args.probe, "w") as out:
            for net in NETS:
                for x, y in feeds[net]:
                    out.write(f"{net} M7 {x:.3f} {y:.3f}\n")
    if args.toml:
        with open(args.toml, "w") as out:
            out.write(f"# Generated by flow/feeds.py from the final layout (chip M8 straps every "
                      f"{args.pitch:g} um, first at {args.first[0]:g} and {args.first[1]:g} um); do not edit\n")
            out.write("[power.sources]\n")
            for net in NETS:
                points = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in feeds[net])
                out.write(f"{net} = [{points}]\n")


if __name__ == "__main__":
    main()
