#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_b0.py  Damaged B0 DEF for the B0 check
# ----------------------------------------------------------------
"""Usage: bad_b0.py GOOD.def BAD.def
          bad_b0.py --expect CHECK.log

The first form copies the B0 DEF with one fault of each kind that
eco/check_b0.py must find. The second fails unless the check's log
names every one of them.
"""

import re
import sys

# Planted fault and the words of the check's report on it
EXPECTED = {
    "flop moved": r"FAIL \S+ is moved",
    "flop resized": r"FAIL \S+ is resized: SDFH",
    "macro moved": r"FAIL \S*fakeram\S* is moved|FAIL \S*u_mem\S* is moved",
    "hold share": r"FAIL hold buffers take",
}


def damage(text):
    flops = list(re.finditer(r"^(\s*- (\S+) (SDFH\w+) \+ PLACED \( )(\d+) (\d+)( \))", text, re.M))
    assert len(flops) >= 2, "fewer than two scan flops"

    # One flop a site to the east, another one size up or down
    first, second = flops[0], flops[1]
    moved = "%s%d %s%s" % (first.group(1), int(first.group(4)) + 54, first.group(5), first.group(6))
    other = "SDFHx2_ASAP7_75t_R" if not second.group(3).startswith("SDFHx2") else "SDFHx3_ASAP7_75t_R"
    resized = second.group(0).replace(" %s " % second.group(3), " %s " % other)

    # A macro shifted by one placement grid step
    macro = re.search(r"^(\s*- \S+ fakeram\w+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \))", text, re.M)
    assert macro, "no macro"
    shifted = "%s%d %s%s" % (macro.group(1), int(macro.group(2)) + 270, macro.group(3), macro.group(4))

    edits = sorted([(first.start(), first.end(), moved), (second.start(), second.end(), resized),
                    (macro.start(), macro.end(), shifted)], reverse=True)
    for start, end, new in edits:
        text = text[:start] + new + text[end:]

    # Every plain buffer renamed as a B0 hold buffer, far over 8% of the area
    count = 0

    def rename(match):
        nonlocal count
        count += 1
        return "%seco_hold_bad%d %s" % (match.group(1), count, match.group(3))

    text = re.sub(r"^(\s*- )(\S+) (BUFx\w+)", rename, text, flags=re.M)
    assert count > 100, "too few buffers"
    return text


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--expect":
        log = open(sys.argv[2]).read()
        missing = [fault for fault, words in EXPECTED.items() if not re.search(words, log)]
        if missing:
            sys.exit("bad_b0.py: the check missed: %s" % ", ".join(missing))
        print("bad_b0.py: the check found every planted fault")
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    open(sys.argv[2], "w").write(damage(text))
    print("bad_b0.py: wrote %s" % sys.argv[2])


if __name__ == "__main__":
    main()
