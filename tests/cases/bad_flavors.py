#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_flavors.py  Final layout one cell over the SLVT share
# ----------------------------------------------------------------
"""Usage: bad_flavors.py cells|fill GOOD.def BAD.def
          bad_flavors.py --expect cells|fill CHECK.log

The first form copies a final DEF and takes cells, in the order of its
COMPONENTS section, to their SLVT masters until exactly one cell more
than a quarter is SLVT: logic cells of the share that leaves out taps,
fill and decap ('cells'), or fill and decap of the share that counts
them ('fill'). The second fails unless flow/check_flavors.py reported
that share as a fault.
"""

import re
import sys

SHARE = 0.25
CELL = re.compile(r"^(\s*- \S+ )(\S+)( .*)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
RETAGGED = re.compile(r"_ASAP7_75t_(R|L)$")
EXPECTED = {
    "cells": r"FAULT SLVT \d+ of \d+ cells \(25\.\d+%\), at most 25%",
    "fill": r"FAULT with taps, fill and decap: SLVT \d+ of \d+ cells \(25\.\d+%\), at most 25%",
}


def damage(lines, mode):
    start = next(i for i, line in enumerate(lines) if re.match(r"^COMPONENTS \d+ ;", line))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    masters = {}
    for i in range(start + 1, end):
        match = CELL.match(lines[i])
        if match and not match.group(2).startswith("fakeram"):
            if mode == "fill" or not PHYSICAL.match(match.group(2)):
                masters[i] = match.group(2)
    total = len(masters)
    slvt = sum(1 for master in masters.values() if master.endswith("_ASAP7_75t_SL"))
    wanted = int(SHARE * total) + 1
    assert total > 0 and slvt < wanted, "nothing to raise: %d of %d cells SLVT" % (slvt, total)

    # Fill mode retags only fill and decap, which the logic share leaves out
    for i, master in masters.items():
        if slvt == wanted:
            break
        if RETAGGED.search(master) and (mode == "cells" or re.match(r"^(FILLER|DECAP)", master)):
            match = CELL.match(lines[i])
            lines[i] = match.group(1) + RETAGGED.sub("_ASAP7_75t_SL", master) + match.group(3) + "\n"
            slvt += 1
    assert slvt == wanted, "only %d of %d cells could be taken to SLVT" % (slvt, total)
    return lines, slvt, total


def main():
    args = sys.argv[1:]
    if len(args) == 3 and args[0] == "--expect" and args[1] in EXPECTED:
        log = open(args[2]).read()
        if not re.search(EXPECTED[args[1]], log):
            print("bad_flavors.py: the check did not report the raised SLVT share (%s)" % args[1])
            sys.exit(1)
        print("bad_flavors.py: the check refused the raised SLVT share (%s)" % args[1])
    elif len(args) == 3 and args[0] in EXPECTED:
        lines, slvt, total = damage(open(args[1]).readlines(), args[0])
        with open(args[2], "w") as bad:
            bad.writelines(lines)
        print("bad_flavors.py: %d of %d cells SLVT (%s)" % (slvt, total, args[0]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
