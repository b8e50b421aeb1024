#!/usr/bin/env python3
# ----------------------------------------------------------------
# b1_free_term.py  Command units with the B1 term as an input
# ----------------------------------------------------------------
"""Usage: b1_free_term.py RELEASED PATCHED FOLDER

Writes FOLDER/golden/hzb_cmd.sv from the released command unit and
FOLDER/candidate/hzb_cmd.sv from the patched one, each with a new input
term_in: the golden ORs it into range_over, and the candidate drives
range_overlap from it in place of the overlap compares. Fails unless
each edit matches exactly once.
"""

import os
import sys

PORT_OLD = "  output logic          done_error\n);\n"
PORT_NEW = "  output logic          done_error,\n  input  logic          term_in\n);\n"

GOLDEN_EDITS = [
    (PORT_OLD, PORT_NEW),
    ("  assign range_over  = depth_over | meta_over | pyr_over;\n",
     "  assign range_over  = depth_over | meta_over | pyr_over | term_in;\n"),
]

CANDIDATE_EDITS = [
    (PORT_OLD, PORT_NEW),
    ("  assign range_overlap     = pyr_depth_overlap | pyr_meta_overlap;\n",
     "  assign range_overlap     = term_in;\n"),
]


def edited(path, edits):
    with open(path) as source:
        text = source.read()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit("b1_free_term.py: %s holds %d copies of %r, not one" % (path, count, old.strip()))
        text = text.replace(old, new)
    return text


def write(folder, text):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "hzb_cmd.sv")
    with open(path, "w") as copy:
        copy.write(text)
    print("b1_free_term.py: wrote %s" % path)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    released, patched, folder = sys.argv[1:]
    for path in (released, patched):
        if os.path.basename(path) != "hzb_cmd.sv":
            sys.exit("b1_free_term.py: %s is not a command unit" % path)
    golden = edited(released, GOLDEN_EDITS)
    candidate = edited(patched, CANDIDATE_EDITS)
    write(os.path.join(folder, "golden"), golden)
    write(os.path.join(folder, "candidate"), candidate)


if __name__ == "__main__":
    main()
