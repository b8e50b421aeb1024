#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_pins.py  Damaged final DEF for the pin order
# ----------------------------------------------------------------
"""Usage: bad_pins.py FAULT GOOD.def BAD.def
          bad_pins.py --expect FAULT PIN_ORDER.log

The first form copies a final DEF with one planted fault. The second
fails unless the pin order's log names that fault.
"""

import re
import sys

# Planted fault and the words of the pin order's report on it
EXPECTED = {
    "edge": [r"FAULT pin axi_arvalid lies on the north edge, not on the south edge alone",
             r"FAULT pin rop_cmd_valid lies on the south edge, not on the north edge alone"],
    "line": [r"line \d+: cannot parse '\+ PLACE'"],
    "none": [r"FAULT no axi_ pins on the south edge"],
}


def mirror(line, die_top):
    """A pin's placement mirrored to the opposite edge."""
    return re.sub(r"FIXED \( (\d+) (\d+) \)", lambda m: "FIXED ( %s %d )" % (m.group(1), die_top - int(m.group(2))), line)


def damage(fault, lines):
    die_top = None
    in_pins = False
    pin = None
    done = set()
    for line in lines:
        match = re.match(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \) ;", line)
        if match:
            die_top = int(match.group(1))
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        if in_pins:
            match = re.match(r"    - (\S+) ", line)
            if match:
                pin = match.group(1)

            # The AXI4 read address valid on the north edge, the ROP command valid on the south
            if fault == "edge" and pin == "axi_arvalid" and "+ FIXED" in line:
                line = mirror(line, die_top)
                done.add(pin)
            elif fault == "edge" and pin == "rop_cmd_valid" and "+ FIXED" in line:
                line = mirror(line, die_top)
                done.add(pin)

            # One pin's placement keyword cut short
            elif fault == "line" and pin == "axi_araddr[0]" and "+ FIXED" in line:
                line = line.replace("+ FIXED", "+ PLACE")
                done.add(pin)

            # The AXI4 pins renamed, so that the south edge holds none of them
            elif fault == "none" and line.startswith("    - axi_"):
                line = re.sub(r"\baxi_", "l2_", line)
                done.add("axi_")
        yield line

    wanted = {"edge": {"axi_arvalid", "rop_cmd_valid"}, "line": {"axi_araddr[0]"}, "none": {"axi_"}}[fault]
    if done != wanted:
        sys.exit("bad_pins.py: could not plant the %s fault (%s)" % (fault, ", ".join(sorted(wanted - done))))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--expect" and sys.argv[2] in EXPECTED:
        fault, log = sys.argv[2], open(sys.argv[3]).read()
        missing = [words for words in EXPECTED[fault] if not re.search(words, log)]
        for words in missing:
            print("bad_pins.py: the pin order did not report '%s'" % words)
        if missing:
            sys.exit(1)
        print("bad_pins.py: the pin order refused the %s fault" % fault)
    elif len(sys.argv) == 4 and sys.argv[1] in EXPECTED:
        with open(sys.argv[2]) as good, open(sys.argv[3], "w") as bad:
            bad.writelines(damage(sys.argv[1], good))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
