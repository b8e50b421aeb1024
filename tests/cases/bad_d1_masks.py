#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_d1_masks.py  Changed copies of D0's GDS for the mask compare
# ----------------------------------------------------------------
"""Usage: bad_d1_masks.py FAULT GOOD.gds BAD.gds
          bad_d1_masks.py --expect FAULT MASKS.csv LOG EXIT

FAULT is upper (a V1 cut and an M2 pad where neither layer is drawn),
m1 (an M1 box where no M1 is drawn) or inside (a V1 cut with its M1
enclosure inside a cell's M1 shape). The second form fails unless the
compare ended as expected and listed exactly the expected masks.
"""

import csv
import re
import sys

import klayout.db as db

EXPECTED = {
    "upper": ("0", {"21/0", "20/0"}, r"base layers changed: none\n.*within V1\.\.M4: yes"),
    "m1": ("1", {"19/0"}, r"base layers changed: M1 \(19/0\)"),
    "inside": ("0", {"21/0"}, r"base layers changed: none\n.*within V1\.\.M4: yes"),
}


def free_spot(layout, layers, size):
    """A box of the size that touches no shape on the layers."""
    top = layout.top_cell()
    outline = top.bbox()
    for row in range(1, 10):
        for column in range(1, 40):
            x = outline.left + outline.width() * column // 40
            y = outline.bottom + outline.height() * row // 10
            box = db.Box(x, y, x + size, y + size)
            if all(top.begin_shapes_rec_touching(layout.layer(*key), box).at_end() for key in layers):
                return box
    sys.exit("bad_d1_masks.py: no free spot on %s" % layers)


def inside_spot(layout):
    """A square inside an M1 box of a standard cell, in top coordinates."""
    m1 = layout.layer(19, 0)
    for instance in layout.top_cell().each_inst():
        if instance.cell.name.startswith("VIA"):
            continue
        for shape in instance.cell.shapes(m1).each():
            box = shape.polygon.bbox().transformed(instance.cplx_trans)
            side = min(box.width(), box.height()) - 16
            if shape.polygon.is_box() and side >= 32:
                centre = box.center()
                return db.Box(centre.x - side // 2, centre.y - side // 2, centre.x + side // 2, centre.y + side // 2)
    sys.exit("bad_d1_masks.py: no standard cell with an M1 box")


def damage(fault, good, bad):
    layout = db.Layout()
    layout.read(good)

    def shapes(key):
        return layout.top_cell().shapes(layout.layer(*key))

    if fault == "upper":
        pad = free_spot(layout, [(21, 0), (20, 0)], 400)
        shapes((20, 0)).insert(pad)
        shapes((21, 0)).insert(db.Box(pad.left, pad.bottom, pad.left + 72, pad.bottom + 72))
    elif fault == "m1":
        pad = free_spot(layout, [(19, 0)], 400)
        shapes((19, 0)).insert(pad)
    elif fault == "inside":
        pad = inside_spot(layout)
        shapes((19, 0)).insert(pad)
        shapes((21, 0)).insert(pad)
    else:
        sys.exit("bad_d1_masks.py: no fault %s" % fault)
    layout.write(bad)
    print("bad_d1_masks.py: %s fault at %s" % (fault, pad))


def expect(fault, table, log, code):
    with open(table) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    changed = {row["gds"] for row in rows if row["status"] != "same"}
    wanted_code, wanted_masks, message = EXPECTED[fault]
    if code != wanted_code or changed != wanted_masks or not re.search(message, open(log).read()):
        sys.exit("bad_d1_masks.py: %s fault: exit %s, changed %s; expected exit %s, changed %s"
                 % (fault, code, " ".join(sorted(changed)) or "none", wanted_code, " ".join(sorted(wanted_masks))))
    print("bad_d1_masks.py: %s fault: exit %s, changed %s, as expected" % (fault, code, " ".join(sorted(changed))))


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "--expect":
        expect(*sys.argv[2:])
    elif len(sys.argv) == 4:
        damage(*sys.argv[1:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
