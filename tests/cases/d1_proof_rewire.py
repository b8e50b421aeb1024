#!/usr/bin/env python3
# ----------------------------------------------------------------
# d1_proof_rewire.py  Netlist with one wrong connection planted
# ----------------------------------------------------------------
"""Usage: d1_proof_rewire.py GOOD.v BAD.v (--pin INSTANCE/PIN | --reader OUTPUT --loads PATTERN)
                           (--to-net NET | --to INSTANCE/PIN)

Deliberate test fault, never to be applied to the design: one input pin
is moved onto another net, and nothing else changes. The pin is given
by name, or as the one pin of a cell named like PATTERN that reads the
output pin OUTPUT (INSTANCE/PIN, '*' allowed), directly or through
buffers. The new net is given by name or as the net on a pin.
With --reader u_csr.count_up[1]*/QN, --loads 'spare_*' and --to
u_cmd.rop_done_valid*/QN, the rejection flag is set from the completion
on offer instead of the registered handshake (design review, R25). The
proofs of D1's netlist must find such a copy different.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
from b1_cones import OUTPUT_PINS, Netlist, Refused  # noqa: E402
from d1_proof_hold import escaped, move_pin  # noqa: E402


def matches(name, pattern):
    """Glob match with '*' alone, so that brackets of bus bits stay literal."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def pin_net(netlist, pattern):
    """The net on the one pin that matches INSTANCE/PIN."""
    instance_pattern, _, pin = pattern.rpartition("/")
    found = [(name, nets[0]) for name, (cell, connections) in netlist.instances.items()
             if matches(name, instance_pattern) for p, nets in connections.items() if p == pin and nets]
    if len(found) != 1:
        raise Refused("%s matches %d pins, not one" % (pattern, len(found)))
    return found[0][1]


def loads_through_buffers(netlist, net, pattern):
    """Input pins of cells named like pattern on net or on buffers of it."""
    loads_of = {}
    for name, (cell, connections) in netlist.instances.items():
        for pin, nets in connections.items():
            if pin not in OUTPUT_PINS:
                for source in nets:
                    loads_of.setdefault(source, []).append((name, pin))
    found = []
    stack, seen = [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads_of.get(current, []):
            cell, connections = netlist.instances[name]
            if matches(name, pattern):
                found.append((name, pin))
            elif re.match(r"(BUF|HB)", cell):
                stack.extend(n for p, nets in connections.items() if p in OUTPUT_PINS for n in nets)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--pin")
    parser.add_argument("--reader")
    parser.add_argument("--loads")
    parser.add_argument("--to-net")
    parser.add_argument("--to")
    args = parser.parse_args()
    if (args.pin is None) == (args.reader is None) or (args.reader is None) != (args.loads is None) \
            or (args.to_net is None) == (args.to is None):
        sys.exit(__doc__)
    try:
        netlist = Netlist(args.good)
        if args.pin:
            instance, _, pin = args.pin.rpartition("/")
        else:
            loads = loads_through_buffers(netlist, pin_net(netlist, args.reader), args.loads)
            if len(loads) != 1:
                raise Refused("%d pins of %s read %s, not one: %s" % (len(loads), args.loads, args.reader, loads[:4]))
            instance, pin = loads[0]
        target = args.to_net or pin_net(netlist, args.to)
        if target not in netlist.driver:
            raise Refused("net %s has no driver" % target)
        text, old = move_pin(open(args.good).read(), instance, pin, escaped(target))
        if old.lstrip("\\").strip() == target:
            raise Refused("%s/%s is on %s already" % (instance, pin, target))
        with open(args.bad, "w") as handle:
            handle.write(text)
    except (OSError, Refused) as error:
        sys.exit("d1_proof_rewire.py: %s" % error)
    print("d1_proof_rewire.py: %s/%s moved from %s to %s" % (instance, pin, old, target))


if __name__ == "__main__":
    main()
