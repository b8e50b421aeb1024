#!/usr/bin/env python3
# ----------------------------------------------------------------
# bad_scan_chain.py  Damaged netlist copies for the scan shift check
# ----------------------------------------------------------------
"""Usage: bad_scan_chain.py CASE GOOD.v BAD.v
          bad_scan_chain.py --expect CASE CHECK.log

The first form copies a routed netlist with the fault CASE planted in it.
The second fails unless the check's log reports that fault.
"""

import re
import sys

# Planted fault and the words of the check's report on it
EXPECTED = {
    "swap": r"scan_chains: FAIL scan chain \d+: (after|loops|ends)",
    "cut": r"scan_chains: FAIL scan chain \d+: after \S+ \(position \d+\) reaches nothing",
    "enable": r"scan-shift: FAIL on 1 chains",
}

FLOP = re.compile(r"\n (SDFH\w+) (\S+) +\((.*?)\);", re.S)


def flops(text):
    found = list(FLOP.finditer(text))
    assert len(found) > 2000, "too few scan flops"
    return found


def replace_pin(text, match, pin, net):
    body = re.sub(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net), match.group(3), count=1)
    start, end = match.span(3)
    return text[:start] + body + text[end:]


def pin_net(match, pin):
    return re.search(r"\.%s\(([^()]*)\)" % pin, match.group(3)).group(1)


def damage(case, text):
    found = flops(text)

    # Two flops far apart take each other's scan input
    if case == "swap":
        first, second = found[1000], found[1500]
        first_net, second_net = pin_net(first, "SI"), pin_net(second, "SI")
        text = replace_pin(text, second, "SI", first_net)
        return replace_pin(text, found[1000], "SI", second_net)

    # One scan input tied low
    if case == "cut":
        return replace_pin(text, found[1000], "SI", "1'b0")

    # One flop's scan enable tied low: the chain is intact, but in shift the
    # flop takes its functional input
    if case == "enable":
        return replace_pin(text, found[1000], "SE", "1'b0")

    sys.exit(f"bad_scan_chain: unknown case {case}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--expect":
        case, log = sys.argv[2], open(sys.argv[3]).read()
        if not re.search(EXPECTED[case], log):
            print(f"bad_scan_chain: the check missed the fault '{case}'")
            return 1
        print(f"bad_scan_chain: '{case}' found")
        return 0
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    case, good, bad = sys.argv[1:]
    text = open(good).read()
    with open(bad, "w") as out:
        out.write(damage(case, text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
