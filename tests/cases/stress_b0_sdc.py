#!/usr/bin/env python3
# ----------------------------------------------------------------
# stress_b0_sdc.py  B0 constraints with wider uncertainties, for a trial
# ----------------------------------------------------------------
"""Usage: stress_b0_sdc.py --hold PS --setup PS --out DIR B0.sdc [B0.sdc ...]

Copies B0's constraint files with the setup and hold uncertainty of all
clocks set to the given values, so that the B0 stage meets hold and setup
misses on A0's layout that B0's own limits do not give. Fails unless each
file sets each uncertainty exactly once.
"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hold", required=True, type=float)
    parser.add_argument("--setup", required=True, type=float)
    parser.add_argument("--out", required=True)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in args.sdc:
        text = open(path).read()
        for side, value in (("hold", args.hold), ("setup", args.setup)):
            pattern = r"^(set_clock_uncertainty\s+-%s\s+)[0-9.]+(\s+\[all_clocks\])" % side
            text, count = re.subn(pattern, r"\g<1>%g\2" % value, text, flags=re.M)
            if count != 1:
                sys.exit("stress_b0_sdc.py: %s sets the %s uncertainty %d times" % (path, side, count))
        with open(os.path.join(args.out, os.path.basename(path)), "w") as copy:
            copy.write("# Trial copy of %s with hold %g ps and setup %g ps of uncertainty,\n"
                       "# written by tests/cases/stress_b0_sdc.py\n" % (path, args.hold, args.setup) + text)
    print("stress_b0_sdc.py: %d files in %s" % (len(args.sdc), args.out))


if __name__ == "__main__":
    main()
