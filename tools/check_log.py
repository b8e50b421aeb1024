#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_log.py  Constraint warnings of a stage turned into errors
# ----------------------------------------------------------------
"""Usage: check_log.py synth|layout LOG

Fails where the synthesis or layout log shows a constraint that could
not be applied or that names nothing, and where a log is missing.
"""

import re
import sys

PATTERNS = {
    # gatesyn: an SDC line that could not run or named nothing
    "synth": [r"\[SDC-\d+\]", r"ERROR"],
    # laypnr and OpenSTA: objects not found, empty exceptions, SDC errors
    "layout": [r"\[WARNING STA-\d+\]", r"\[ERROR", r"^Error:"],
}


# Known warnings that are no constraint fault, each with its reason
ACCEPTED = [
    # the macros have a typical view only, read once for each corner
    r"\[WARNING STA-1140\] \S+/fakeram[\w]*\.lib: a library named fakeram\w* was read before",
    # the kit's fast RVT library of simple gates is a later release whose
    # XOR and XNOR arcs are grouped otherwise than in the slow one
    r"\[WARNING STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/X(N)?OR2x[12]_ASAP7_75t_R A to Y: "
    r"the linked cell has no such group",
    # the B0 stage, also B1's repair, buffers a frozen register's net by
    # hand while the start's parasitics are loaded, and times that net
    # from placement at once
    r"\[WARNING STA-3192\] eco_slew_(b1_)?hand\d+/A joins net \S+, whose parasitics lack it",
]


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in PATTERNS:
        sys.exit(__doc__)
    kind, path = sys.argv[1:]
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        sys.exit("check_log.py: %s" % error)
    if not lines:
        sys.exit("check_log.py: %s is empty" % path)

    found = [line for line in lines if any(re.search(p, line) for p in PATTERNS[kind])
             and not any(re.search(p, line) for p in ACCEPTED)]
    for line in found[:30]:
        print("check_log.py: %s" % line)
    if found:
        sys.exit("check_log.py: %d constraint or tool errors in %s" % (len(found), path))
    print("check_log.py: %s clean" % path)


if __name__ == "__main__":
    main()
