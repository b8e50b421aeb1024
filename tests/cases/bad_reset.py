#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_reset.py  RTL copy with a valid flop left out of reset
# ----------------------------------------------------------------
"""Usage: bad_reset.py FOLDER RTL_FILE...
          bad_reset.py --expect CHECK.log

The first form copies the RTL files into FOLDER and removes the reset of
rop_done_valid. The second fails unless the four-state check's log reports
that output as unknown.
"""

import os
import re
import sys

TARGET = "hzb_cmd.sv"
RESET_LINE = re.compile(r"(    if \(rst\) begin\n)      rop_done_valid <= 1'b0;\n")
EXPECTED = r"four-state: rop_done_valid [1-9]\d* of \d+ samples unknown"


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--expect":
        if not re.search(EXPECTED, open(sys.argv[2]).read()):
            print("bad_reset: the check missed rop_done_valid out of reset")
            return 1
        print("bad_reset: rop_done_valid out of reset found")
        return 0
    if len(sys.argv) < 3:
        sys.exit(__doc__)

    folder, files = sys.argv[1], sys.argv[2:]
    os.makedirs(folder, exist_ok=True)
    damaged = 0
    for path in files:
        text = open(path).read()
        if os.path.basename(path) == TARGET:
            text, damaged = RESET_LINE.subn(r"\1", text)
        with open(os.path.join(folder, os.path.basename(path)), "w") as out:
            out.write(text)
    if damaged != 1:
        print(f"bad_reset: no reset of rop_done_valid found in {TARGET}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
