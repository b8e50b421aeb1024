#!/usr/bin/env python3
# ----------------------------------------------------------------
# d1_proof_hold.py  Netlist copy with chosen input pins held
# ----------------------------------------------------------------
"""Usage: d1_proof_hold.py --netlist V --hold INSTANCE/PIN=0|1... --out V

Copies a flat layout netlist with each given input pin taken off its net
and put on a tie cell of the given value. Only the pin moves: its old
net, the driver and every other load stay. Fails unless each pin is
found exactly once and is an input.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TIE_CELLS = {"0": ("TIELOx1_ASAP7_75t_R", "L"), "1": ("TIEHIx1_ASAP7_75t_R", "H")}


class Refused(Exception):
    pass


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\%s " % name


def move_pin(text, instance, pin, net):
    head = re.compile(r"^\s*[A-Za-z_]\w*\s+%s\s*\(" % re.escape(escaped(instance).strip()) + r"(?=[\s.])", re.M)
    starts = list(head.finditer(text))
    if len(starts) != 1:
        raise Refused("instance %s was found %d times" % (instance, len(starts)))
    end = text.index(");", starts[0].end())
    body = text[starts[0].end():end]
    pattern = re.compile(r"(\.%s\s*\(\s*)([^()]*?)(\s*\))" % re.escape(pin))
    found = pattern.findall(body)
    if len(found) != 1:
        raise Refused("pin %s/%s was found %d times" % (instance, pin, len(found)))
    old = found[0][1].strip()
    body = pattern.sub(lambda m: m.group(1) + net + m.group(3), body)
    return text[:starts[0].end()] + body + text[end:], old


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hold", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
        used = set()
        for item in args.hold:
            target, equals, value = item.rpartition("=")
            instance, slash, pin = target.rpartition("/")
            if not equals or not slash or value not in TIE_CELLS:
                raise Refused("hold %s is not INSTANCE/PIN=0|1" % item)
            if pin in OUTPUT_PINS:
                raise Refused("%s is an output pin" % target)
            text, old = move_pin(text, instance, pin, "d1_hold_%s" % value)
            used.add(value)
            print("d1_proof_hold.py: %s off %s, held at %s" % (target, old, value))
        first = re.search(r"^\s*wire\b", text, re.M)
        end = text.rfind("endmodule")
        if not first or end < 0:
            raise Refused("%s has no wire declarations or no end" % args.netlist)
        wires = "".join("  wire d1_hold_%s;\n" % value for value in sorted(used))
        ties = "".join("  %s d1_hold_tie_%s (.%s(d1_hold_%s));\n" % (TIE_CELLS[value][0], value, TIE_CELLS[value][1], value)
                       for value in sorted(used))
        text = text[:first.start()] + wires + text[first.start():end] + ties + text[end:]
        with open(args.out, "w") as handle:
            handle.write(text)
    except (OSError, ValueError, Refused) as error:
        sys.exit("d1_proof_hold.py: %s" % error)


if __name__ == "__main__":
    main()
