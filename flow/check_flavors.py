#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_flavors.py  SLVT share of a final layout
# ----------------------------------------------------------------
"""Usage: check_flavors.py --def FINAL.def

Exits 1 when SLVT cells pass their share of the cells and 2 where the
DEF can't be read or holds a cell of no known flavour.
"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "eco"))
import check_b0  # noqa: E402
import check_floorplan  # noqa: E402

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        cells = check_b0.components(args.def_file)
    except check_b0.Unreadable as error:
        print("check_flavors.py: cannot read the layout: %s" % error)
        sys.exit(2)

    # Flavour of every cell, and of those that the share counts
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = {"R": 0, "L": 0, "SL": 0}
    for name, (master, _) in sorted(cells.items()):
        if master.startswith("fakeram"):
            continue
        match = FLAVOR.search(master)
        if not match:
            print("check_flavors.py: cell %s has master %s of no known flavour" % (name, master))
            sys.exit(2)
        (physical if NOT_COUNTED.match(master) else counts)[match.group(1)] += 1
    if not sum(counts.values()):
        print("check_flavors.py: %s holds no standard cells" % args.def_file)
        sys.exit(2)

    # The share by the floorplan check's own rule
    design = check_floorplan.Design()
    design.components = cells
    faults = []
    line = check_floorplan.check_flavors(design, faults)
    print("check_flavors.py: %s: RVT %d, LVT %d, SLVT %d cells" % (args.def_file, counts["R"], counts["L"], counts["SL"]))
    print("check_flavors.py: %s" % line)

    # Taps, fill and decap are left out of the count, as at placement.
    # SLVT decap leaks too, so the share with them counted has the same limit.
    slvt = counts["SL"] + physical["SL"]
    total = sum(counts.values()) + sum(physical.values())
    line = "with taps, fill and decap: SLVT %d of %d cells (%.2f%%), at most %.0f%%" % (
        slvt, total, 100.0 * slvt / total, 100 * check_floorplan.SLVT_SHARE)
    print("check_flavors.py: %s" % line)
    if slvt > check_floorplan.SLVT_SHARE * total:
        faults.append(line)
    for fault in faults:
        print("check_flavors.py: FAULT %s" % fault)
    if faults:
        sys.exit(1)
    print("check_flavors.py: SLVT share met")


if __name__ == "__main__":
    main()
