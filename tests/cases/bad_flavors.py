#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_flavors.py  Final layout one cell over the SLVT share
# ----------------------------------------------------------------
"""Usage: bad_flavors.py GOOD.def BAD.def
          bad_flavors.py --expect CHECK.log

The first form copies a final DEF and takes RVT and LVT cells, in the
order of its COMPONENTS section, to their SLVT masters until exactly one
cell more than a quarter of the counted cells is SLVT. The second fails
unless flow/check_flavors.py reported that share as a fault.
"""

import re
import sys

SHARE = 0.25
CELL = re.compile(r"^(\s*- \S+ )(\S+)( .*)$")
NOT_COUNTED = re.compile(r"^(fakeram|TAPCELL|FILLER|DECAP)")
RETAGGED = re.compile(r"_ASAP7_75t_(R|L)$")


def components(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"^COMPONENTS \d+ ;", line))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    return range(start + 1, end)


def damage(lines):
    rows = components(lines)
    masters = {}
    for i in rows:
        match = CELL.match(lines[i])
        if match and not NOT_COUNTED.match(match.group(2)):
            masters[i] = match.group(2)
    total = len(masters)
    slvt = sum(1 for master in masters.values() if master.endswith("_ASAP7_75t_SL"))
    wanted = int(SHARE * total) + 1
    assert total > 0 and slvt < wanted, "nothing to raise: %d of %d cells SLVT" % (slvt, total)
    for i, master in masters.items():
        if slvt == wanted:
            break
        if RETAGGED.search(master):
            match = CELL.match(lines[i])
            lines[i] = match.group(1) + RETAGGED.sub("_ASAP7_75t_SL", master) + match.group(3) + "\n"
            slvt += 1
    assert slvt == wanted, "only %d of %d cells could be taken to SLVT" % (slvt, total)
    return lines, slvt, total


def main():
    args = sys.argv[1:]
    if len(args) == 2 and args[0] == "--expect":
        log = open(args[1]).read()
        if not re.search(r"FAULT SLVT \d+ of \d+ cells \(25\.\d+%\), at most 25%", log):
            print("bad_flavors.py: the check did not report the raised SLVT share")
            sys.exit(1)
        print("bad_flavors.py: the check refused the raised SLVT share")
    elif len(args) == 2:
        lines, slvt, total = damage(open(args[0]).readlines())
        with open(args[1], "w") as bad:
            bad.writelines(lines)
        print("bad_flavors.py: %d of %d cells taken to SLVT" % (slvt, total))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
