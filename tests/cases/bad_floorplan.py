#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_floorplan.py  Damaged placed DEF for the floorplan check
# ----------------------------------------------------------------
"""Usage: bad_floorplan.py [--spares] GOOD.def BAD.def
          bad_floorplan.py [--spares] --expect CHECK.log

The first form copies a placed DEF with one fault of each kind that
flow/check_floorplan.py must find, and with --spares the faults of the
spare-cell clusters too. The second fails unless the check's log names
every one of them.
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
SPARE_FAULTS = {
    "spare cluster taken out": "lies .* um from the nearest spare cluster",
    "spare gate input off its tie": "spare gate spare_\\d+_nand2x1_0 has inputs off the tie net: A",
    "spare gate output in use": "spare gate spare_\\d+_invx2_0 drives a net from Y",
    "no ring spare flop": "spare flops: .* 0 of the ring clock",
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


def damage_spares(text):
    # The cluster nearest the middle of the south row taken out
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    centres = {}
    for cluster, x, y in re.findall(r"- spare_(\d+)_\S+ \S+ \+ PLACED \( (\d+) (\d+) \)", text):
        centres.setdefault(cluster, []).append((int(x), int(y)))
    assert centres, "no spare cells"
    lowest = min(sum(y for _, y in points) / len(points) for points in centres.values())
    south = [c for c, points in centres.items() if sum(y for _, y in points) / len(points) < lowest + 2000]
    middle = min(south, key=lambda c: abs(sum(x for x, _ in centres[c]) / len(centres[c]) - die[2] / 2))
    text, count = re.subn(r"    - spare_%s_\S+ [^;]*;\n" % middle, "", text)
    assert count > 10, "cluster %s not removed" % middle

    # Input A of a NAND2 moved from its tie net to a net of its own, and
    # an inverter's output put on that net
    gate = next((m for m in re.finditer(r"\( (spare_(\d+)_nand2x1_0) A \)", text) if m.group(2) != middle), None)
    assert gate, "no spare NAND2"
    text = text.replace(" ( %s A )" % gate.group(1), "", 1)
    inverter = "spare_%s_invx2_0" % gate.group(2)
    text = text.replace("END NETS", "    - spare_fault_net ( %s A ) ( %s Y ) ;\nEND NETS" % (gate.group(1), inverter), 1)

    # Every ring spare flop renamed as a core one
    text, count = re.subn(r"_ring_flop_", "_core_flop_9", text)
    assert count > 0, "no ring spare flop"
    return text


def main():
    args = sys.argv[1:]
    spares = "--spares" in args
    if spares:
        args.remove("--spares")
    expected = dict(EXPECTED, **SPARE_FAULTS) if spares else EXPECTED
    if len(args) == 2 and args[0] == "--expect":
        log = open(args[1]).read()
        missing = [fault for fault, words in expected.items() if not re.search(r"FAULT .*%s" % words, log)]
        for fault in missing:
            print("bad_floorplan.py: the check missed the %s" % fault)
        if missing or "FAULT" not in log:
            sys.exit(1)
        print("bad_floorplan.py: the check found all %d planted faults" % len(expected))
    elif len(args) == 2:
        with open(args[0]) as good:
            text = damage(good.read())
        if spares:
            text = damage_spares(text)
        with open(args[1], "w") as bad:
            bad.write(text)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
