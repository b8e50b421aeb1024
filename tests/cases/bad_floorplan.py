#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_floorplan.py  Damaged placed DEF for the floorplan check
# ----------------------------------------------------------------
"""Usage: bad_floorplan.py GOOD.def BAD.def
          bad_floorplan.py --expect CHECK.log

The first form copies a placed DEF with one fault of each kind that
flow/check_floorplan.py must find. The second fails unless the check's
log names every one of them.
"""

import re
import sys

# Planted fault and the words of the check's report on it
EXPECTED = {
    "bank turned around": "u_line1.* is R0, planned R180",
    "address pins away from the tags": "u_line1.* has its address pins away from the tags",
    "cell in a keep-out": "1 cells in the keep-out of .*u_line2",
    "pin on the wrong edge": "pin axi_arvalid on the north edge",
    "pin above M7": "pin rop_cmd_valid on M8",
    "read data out of order": "axi_rdata is not in bit order",
    "broken chain": "scan chain 3 ",
    "utilization": "utilization",
    "macro out of the plan": "macro spare_bank is not in the plan",
    "plain flop": "1 flops off the scan chains",
    "SLVT share": "SLVT .* at most 25%",
}


def damage(text):
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    # Line bank 1 turned around, address pins away from the tags
    text, count = re.subn(r"(- \S*u_line1\.\S* fakeram_256x128 \+ FIXED \( \d+ \d+ \)) S", r"\1 N", text)
    assert count == 1, "no u_line1"

    # A flop moved just west of line bank 2, inside its keep-out
    bank = re.search(r"- \S*u_line2\.\S* fakeram_256x128 \+ FIXED \( (\d+) (\d+) \)", text)
    x, y = int(bank.group(1)) - 1080, int(bank.group(2)) + 10800
    text, count = re.subn(r"(- \S+ SDFHx1_ASAP7_75t_R \+ PLACED \( )\d+ \d+( \))", r"\g<1>%d %d\2" % (x, y), text, count=1)
    assert count == 1, "no flop"

    # Two extra line banks in the middle of the strip: 6.6 points more utilization
    text = re.sub(r"COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) + 2), text, count=1)
    text = text.replace("END COMPONENTS", "    - spare_bank fakeram_256x128 + FIXED ( 100000 1080 ) N ;\n"
                        "    - spare_bank_2 fakeram_256x128 + FIXED ( 150000 1080 ) N ;\nEND COMPONENTS", 1)

    # A south pin on the north edge, and a north pin on M8
    def move_pin(name, edit):
        nonlocal text
        pattern = re.compile(r"(    - %s \+ NET .*?;\n)" % re.escape(name), re.S)
        match = pattern.search(text)
        assert match, name
        text = text[:match.start()] + edit(match.group(1)) + text[match.end():]

    move_pin("axi_arvalid", lambda block: re.sub(r"FIXED \( (\d+) \d+ \) \w+", r"FIXED ( \1 %d ) S" % die[3], block))
    move_pin("rop_cmd_valid", lambda block: block.replace("LAYER M5", "LAYER M8"))

    # Two read data bits swapped
    spots = {}
    for bit in (10, 11):
        match = re.search(r"    - axi_rdata\[%d\] \+ NET .*?FIXED \( (\d+) (\d+) \)" % bit, text, re.S)
        assert match, bit
        spots[bit] = match.group(1)
    for bit, other in ((10, 11), (11, 10)):
        move_pin("axi_rdata[%d]" % bit,
                 lambda block, x=spots[other]: re.sub(r"FIXED \( \d+ ", "FIXED ( %s " % x, block))

    # A flop put back to its plain master, and every buffer and inverter
    # taken to SLVT, over a quarter of the cells
    text, count = re.subn(r"(- u_csr\.scratch\\\[5\\\]\S* )SDFHx\d_ASAP7_75t_[RL] ", r"\1DFFHQNx1_ASAP7_75t_R ", text)
    assert count == 1, "no scratch flop"
    text = re.sub(r"(- \S+ (?:INV|BUF)x\w+_ASAP7_75t_)[RL] ", r"\1SL ", text)

    # Scan chain 3 loses its input
    text, count = re.subn(r" \( PIN scan_in\[3\] \)", "", text)
    assert count == 1, "no scan_in[3] on a net"
    return text


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--expect":
        log = open(sys.argv[2]).read()
        missing = [fault for fault, words in EXPECTED.items() if not re.search(r"FAULT .*%s" % words, log)]
        for fault in missing:
            print("bad_floorplan.py: the check missed the %s" % fault)
        if missing or "FAULT" not in log:
            sys.exit(1)
        print("bad_floorplan.py: the check found all %d planted faults" % len(EXPECTED))
    elif len(sys.argv) == 3:
        with open(sys.argv[1]) as good, open(sys.argv[2], "w") as bad:
            bad.write(damage(good.read()))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
