#!/usr/bin/env python3
# ----------------------------------------------------------------
# b1_tie.py  Patched RTL copy with the overlap term tied off
# ----------------------------------------------------------------
"""Usage: b1_tie.py FOLDER RTL_FILE...

Copies the RTL files into FOLDER and ties the B1 overlap term of the
command unit to 0. Fails unless its line is found exactly once.
"""

import os
import shutil
import sys

TARGET = "hzb_cmd.sv"
LINE = "  assign range_overlap     = pyr_depth_overlap | pyr_meta_overlap;\n"
TIED = "  assign range_overlap     = 1'b0;\n"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder, files = sys.argv[1], sys.argv[2:]
    if TARGET not in [os.path.basename(name) for name in files]:
        sys.exit("b1_tie.py: no %s among the RTL files" % TARGET)

    os.makedirs(folder, exist_ok=True)
    for name in files:
        copy = os.path.join(folder, os.path.basename(name))
        if os.path.basename(name) != TARGET:
            shutil.copyfile(name, copy)
            continue
        with open(name) as source:
            lines = source.readlines()
        matches = [index for index, line in enumerate(lines) if line == LINE]
        if len(matches) != 1:
            sys.exit("b1_tie.py: %d lines of %s match the overlap term, not one" % (len(matches), name))
        lines[matches[0]] = TIED
        with open(copy, "w") as tied:
            tied.writelines(lines)
        print("b1_tie.py: %s line %d tied to 0" % (copy, matches[0] + 1))


if __name__ == "__main__":
    main()
