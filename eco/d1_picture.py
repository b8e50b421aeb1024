#!/usr/bin/env python3
# ----------------------------------------------------------------
# d1_picture.py  The ECO's region before and after, wires marked
# ----------------------------------------------------------------
"""Usage: d1_picture.py --start D0.def --final D1.def --changes CHANGES.csv --nets NETS.txt --lef LEF... --out PICTURE.png

Draws the region of D1's change twice, D0 above and D1 below: cells in
grey, macros in blue, spare cells in light orange, the spares that D1
takes in red (drawn over the wires), and the wires of the rerouted nets by layer (M2 green, M3
violet, M4 brown), as D0 and D1 have them. Other wires are left out.
"""

import argparse
import csv
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])

from b1_picture import lef_sizes, placed, write_png  # noqa: E402
from b1_changes import FILL, Refused  # noqa: E402
from d1_scratch import layer_widths, nets_of, rule_widths, wire_shapes  # noqa: E402

COLOURS = {"cell": (205, 205, 205), "macro": (70, 110, 170), "spare": (250, 205, 150), "taken": (215, 25, 25),
           "M2": (20, 150, 40), "M3": (140, 60, 190), "M4": (150, 95, 30), "frame": (0, 0, 0)}
MARGIN = 6.0
GAP = 12


def wires(path, names, widths):
    text = open(path).read()
    rules = rule_widths(text)
    _, _, nets, _ = nets_of(text)
    shapes = []
    for name in names:
        if name not in nets:
            continue
        body = nets[name].group(2)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body.split("+ ROUTED")[0])
        rects, _ = wire_shapes(body, widths, rules[rule.group(1)] if rule else {})
        shapes += [(layer, x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000) for layer, x1, y1, x2, y2 in rects]
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=12.0, help="pixels a micron")
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        widths = {layer: int(round(width * 1000)) for layer, width in layer_widths(args.lef[0]).items()}
        rows = [row for row in csv.DictReader(line for line in open(args.changes) if not line.startswith("#"))]
        taken = {row["cell"] for row in rows if row["kind"] == "spare"}
        moved = {row["cell"] for row in rows if row["kind"] == "moved"}
        names = [re.sub(r"([\[\]])", r"\\\1", line.strip()) for line in open(args.nets) if line.strip()]
        names += [re.sub(r"([\[\]])", r"\\\1", row["old_net"]) for row in rows if row["kind"] == "unloaded"]
        panels = []
        for path in (args.start, args.final):
            cells, _ = placed(path)
            panels.append((cells, wires(path, names, widths)))
    except (OSError, Refused, KeyError, AttributeError) as error:
        sys.exit("d1_picture.py: %s" % error)
    if not taken:
        sys.exit("d1_picture.py: the change list takes no spare")

    # region: the taken spares, the moved cells and every wire drawn
    cells = panels[1][0]
    points = [cells[name][1:] for name in taken | moved if name in cells]
    points += [(x, y) for _, shapes in panels for _, x1, y1, x2, y2 in shapes for x, y in ((x1, y1), (x2, y2))]
    x0, x1 = min(p[0] for p in points) - MARGIN, max(p[0] for p in points) + MARGIN
    y0, y1 = min(p[1] for p in points) - MARGIN, max(p[1] for p in points) + MARGIN
    scale = args.scale
    panel_height = int((y1 - y0) * scale)
    width, height = int((x1 - x0) * scale), 2 * panel_height + GAP
    pixels = bytearray(b"\xff" * (width * height * 3))

    def box(panel, left, low, right, high, colour, least=0):
        left, right = (left - x0) * scale, (right - x0) * scale
        low, high = (low - y0) * scale, (high - y0) * scale
        if right - left < least:
            left, right = (left + right - least) / 2, (left + right + least) / 2
        if high - low < least:
            low, high = (low + high - least) / 2, (low + high + least) / 2
        top = panel * (panel_height + GAP)
        for row in range(max(0, int(low)), min(panel_height, int(high) + 1)):
            line = (top + panel_height - 1 - row) * width * 3
            for column in range(max(0, int(left)), min(width, int(right) + 1)):
                pixels[line + column * 3:line + column * 3 + 3] = bytes(colour)

    for panel, (cells, shapes) in enumerate(panels):
        for name, (master, x, y) in cells.items():
            if FILL.match(master) or master not in sizes or x > x1 or y > y1:
                continue
            w, h, kind = sizes[master]
            if x + w < x0 or y + h < y0:
                continue
            colour = COLOURS["macro"] if kind == "BLOCK" else COLOURS["cell"]
            if name.startswith("spare_"):
                colour = COLOURS["taken"] if panel == 1 and name in taken else COLOURS["spare"]
            box(panel, x + 0.02, y + 0.02, x + w - 0.02, y + h - 0.02, colour)
        for layer in ("M2", "M3", "M4"):
            for shape_layer, left, low, right, high in shapes:
                if shape_layer == layer:
                    box(panel, left, low, right, high, COLOURS[layer], least=2)
        for name in sorted(taken if panel == 1 else ()):
            master, x, y = cells[name]
            w, h, _ = sizes[master]
            box(panel, x, y, x + w, y + h, COLOURS["taken"], least=5)
    for column in range(width):
        for row in range(panel_height, panel_height + GAP):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(COLOURS["frame"])
    write_png(args.out, width, height, pixels)
    print("d1_picture.py: %s, %.1f x %.1f um from (%.1f, %.1f), %d taken spares, %d and %d wire shapes" % (
        args.out, x1 - x0, y1 - y0, x0, y0, len(taken), len(panels[0][1]), len(panels[1][1])))


if __name__ == "__main__":
    main()
