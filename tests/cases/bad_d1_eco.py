#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_d1_eco.py  Damaged inputs for the D1 ECO script and splice
# ----------------------------------------------------------------
"""Usage: bad_d1_eco.py FAULT GOOD.def BAD.def
          bad_d1_eco.py --expect FAULT LOG

Faults of D0's final DEF, read by d1_eco.py: m1 (a wire on M1 along a
tapped net), load (a tapped net that lost the load it must have),
tied (a spare inverter of the register cluster taken off its tie net).
Faults of the splice's inputs: upper (an M5 wire in a routed net of the
routed layout), pin_m1 (an M1 patch in a routed net), other (a net of
the patched DEF that the change does not list, with a wire more than
D0's). The second form fails unless the log names the fault.
"""

import re
import sys

EXPECTED = {
    "m1": r"_040573_ has a wire on M1",
    "load": r"_040573_ \(@address_0\) does not reach _085835_/D",
    "tied": r"input spare_38_invx2_0/A is on no net, not on its tie net",
    "upper": r"d1_reject_0 uses M5",
    "pin_m1": r"d1_reject_1 uses a wire on M1",
    "other": r"_000452_ differs from D0's",
}


def add_to_net(text, net, addition):
    match = re.search(r"\n    - %s .*?(?= ;\n)" % re.escape(net), text, re.S)
    assert match, "no net %s" % net
    return text[:match.end()] + addition + text[match.end():]


def damage(fault, text):
    if fault == "m1":
        return add_to_net(text, "_040573_", "\n      NEW M1 ( 384399 66537 ) ( 384399 66900 )")
    if fault == "load":
        text, count = re.subn(r" \( _085835_ D \)", "", text, count=1)
        assert count, "no pin _085835_ D"
        return text
    if fault == "tied":
        text, count = re.subn(r" \( spare_38_invx2_0 A \)", "", text, count=1)
        assert count, "no pin spare_38_invx2_0 A"
        return text
    if fault == "upper":
        return add_to_net(text, "d1_reject_0", "\n      NEW M5 ( 300000 80000 ) ( 300000 81000 )")
    if fault == "pin_m1":
        return add_to_net(text, "d1_reject_1", "\n      NEW M1 ( 383000 72000 ) RECT ( -9 -30 9 30 )")
    if fault == "other":
        return add_to_net(text, "_000452_", "\n      NEW M2 ( 300000 40000 ) ( 300500 * )")
    sys.exit("bad_d1_eco.py: no fault %s" % fault)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--expect":
        log = open(sys.argv[3]).read()
        if not re.search(EXPECTED[sys.argv[2]], log):
            sys.exit("bad_d1_eco.py: the %s fault was not refused" % sys.argv[2])
        print("bad_d1_eco.py: the %s fault was refused" % sys.argv[2])
    elif len(sys.argv) == 4:
        with open(sys.argv[2]) as good:
            text = damage(sys.argv[1], good.read())
        with open(sys.argv[3], "w") as bad:
            bad.write(text)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
