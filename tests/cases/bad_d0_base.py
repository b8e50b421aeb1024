#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_d0_base.py  Damaged D0 DEF and GDS for the base check
# ----------------------------------------------------------------
"""Usage: bad_d0_base.py FAULT GOOD BAD
          bad_d0_base.py --expect FAULT LOG EXIT

FAULT is def (one standard cell of GOOD.def moved by one site) or gds (one
M1 box added to the top cell of GOOD.gds). The second form fails unless
the check exited 1 and its log names that item alone.
"""

import re
import sys

import klayout.db as db

EXPECTED = {
    "def": r"d0_base\.py: DEF digest differs",
    "gds": r"d0_base\.py: base layer 19/0 \(M1\) digest differs",
}


def move_cell(good, bad):
    with open(good) as handle:
        text = handle.read()
    step = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) 0 ;", text, re.M)
    section = text.find("\nCOMPONENTS ")
    assert step and section >= 0, "no row or component section"
    pattern = re.compile(r"^    - (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$", re.M)
    for match in pattern.finditer(text, section):
        if not re.match(r"(FILLER|TAPCELL|DECAP)", match.group(2)):
            break
    else:
        sys.exit("bad_d0_base.py: no placed standard cell in %s" % good)
    moved = str(int(match.group(3)) + int(step.group(1)))
    with open(bad, "w") as handle:
        handle.write(text[:match.start(3)] + moved + text[match.end(3):])
    print("bad_d0_base.py: moved %s (%s) from x %s to %s" % (match.group(1), match.group(2), match.group(3), moved))


def add_m1(good, bad):
    layout = db.Layout()
    layout.read(good)
    top = layout.top_cell()
    centre = top.bbox().center()
    box = db.Box(centre.x, centre.y, centre.x + 72, centre.y + 72)
    top.shapes(layout.layer(19, 0)).insert(box)
    layout.write(bad)
    print("bad_d0_base.py: added M1 box %s" % box)


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--expect":
        fault, log, code = sys.argv[2], open(sys.argv[3]).read(), sys.argv[4]
        if code != "1" or not re.search(EXPECTED[fault], log) or not re.search(r"differs from \S+ in 1 items", log):
            sys.exit("bad_d0_base.py: the check missed the %s fault (exit %s)" % (fault, code))
        print("bad_d0_base.py: the check refused the %s fault" % fault)
    elif len(sys.argv) == 4 and sys.argv[1] == "def":
        move_cell(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "gds":
        add_m1(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
