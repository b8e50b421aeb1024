#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_netlist.py  Netlist with one gate changed, for the equivalence chain
# ----------------------------------------------------------------
"""Usage: bad_netlist.py GOOD.v BAD.v

Copies a layout netlist with its first two-input AND gate turned into
an OR gate of the same drive and threshold voltage. The B0 link of the
equivalence chain must find the copy different from A0's final netlist.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    gate = re.search(r"^(\s*)AND2(x\d+_ASAP7_75t_[RLS]+)(\s+\S+\s*\()", text, re.M)
    if not gate:
        sys.exit("bad_netlist.py: no AND2 gate in %s" % sys.argv[1])
    text = text[:gate.start()] + gate.group(1) + "OR2" + gate.group(2) + gate.group(3) + text[gate.end():]
    with open(sys.argv[2], "w") as bad:
        bad.write(text)
    name = gate.group(3).strip().rstrip("(").strip()
    print("bad_netlist.py: %s is now OR2%s" % (name, gate.group(2)))


if __name__ == "__main__":
    main()
