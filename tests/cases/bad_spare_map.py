#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_spare_map.py  Damaged final DEF for the spare-cell map
# ----------------------------------------------------------------
"""Usage: bad_spare_map.py FAULT GOOD.def BAD.def
          bad_spare_map.py --expect FAULT MAP.log

FAULT is m1 (a signal wire drawn on M1 along a spare tie net) or untied
(a spare NAND2 input taken off its tie net). The second form fails
unless the map's log names the fault.
"""

import re
import sys

EXPECTED = {
    "m1": r"signal nets have wires on M1, such as spare_\d+_tie_net",
    "untied": r"spare_\d+_nand2x1_0 has 0 tie nets",
}


def damage(fault, text):
    if fault == "m1":
        match = re.search(r"(\n    - (spare_\d+_tie_net) .*?)( ;\n)", text, re.S)
        assert match, "no spare tie net"
        wire = "\n      NEW M1 ( 10000 10000 ) ( 10500 10000 )"
        return text[:match.end(1)] + wire + text[match.end(1):]
    if fault == "untied":
        text, count = re.subn(r" \( (spare_\d+_nand2x1_0) ([AB]) \)", "", text)
        assert count, "no spare NAND2"
        return text
    sys.exit("bad_spare_map.py: no fault %s" % fault)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--expect":
        log = open(sys.argv[3]).read()
        if not re.search(EXPECTED[sys.argv[2]], log):
            sys.exit("bad_spare_map.py: the map missed the %s fault" % sys.argv[2])
        print("bad_spare_map.py: the map refused the %s fault" % sys.argv[2])
    elif len(sys.argv) == 4:
        with open(sys.argv[2]) as good:
            text = damage(sys.argv[1], good.read())
        with open(sys.argv[3], "w") as bad:
            bad.write(text)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
