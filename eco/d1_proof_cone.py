#!/usr/bin/env python3
# ----------------------------------------------------------------
# d1_proof_cone.py  Matching register-input cones of two netlists
# ----------------------------------------------------------------
"""Usage: d1_proof_cone.py --golden V --candidate V --pin INSTANCE/PIN... [--rename FROM=TO...]
                         --out-golden V --out-candidate V [--top NAME]

Writes the combinational cones of the given register input pins of two
flat netlists as two modules of one top name with the same ports. The
cones are cut at registers, macros and input ports. Each cut point is an
input named after the register pin or port that drives it, and each pin
an output named after the pin. --rename gives a candidate instance the
golden's name (a spare flop that holds a register of the RTL), before
pins and cut points are named. Both modules get every input that either
reads. Fails if a pin, its net or a driver is missing.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from b1_cones import OUTPUT_PINS, Netlist, Refused, is_register  # noqa: E402


def port_name(prefix, text):
    return prefix + re.sub(r"[^A-Za-z0-9]", "_", text)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\%s " % name


def renamed(netlist, names):
    """The netlist with candidate instances under golden names."""
    for old, new in names.items():
        if old not in netlist.instances:
            raise Refused("%s: no instance %s to rename" % (netlist.path, old))
        if new in netlist.instances:
            raise Refused("%s: instance %s exists already" % (netlist.path, new))
    netlist.instances = {names.get(name, name): value for name, value in netlist.instances.items()}
    netlist.driver = {net: (kind, names.get(name, name), where) for net, (kind, name, where) in netlist.driver.items()}
    return netlist


def cones(netlist, pins):
    """Cells, cut inputs {net: port} and outputs {net: port} of the pins' cones."""
    outputs = {}
    for pin in pins:
        instance, _, name = pin.rpartition("/")
        if instance not in netlist.instances or name not in netlist.instances[instance][1]:
            raise Refused("%s: no pin %s" % (netlist.path, pin))
        if not is_register(netlist.instances[instance][0]):
            raise Refused("%s: %s is no register" % (netlist.path, instance))
        nets = netlist.instances[instance][1][name]
        if len(nets) != 1:
            raise Refused("%s: pin %s has %d nets" % (netlist.path, pin, len(nets)))
        outputs.setdefault(nets[0], []).append(port_name("out_", pin))
    cells = []
    for net in outputs:
        cells += [cell for cell in netlist.cone(net) if cell not in cells]
    inputs = {}
    for net in list(outputs) + [n for cell in cells for pin, nets in netlist.instances[cell][1].items()
                                if pin not in OUTPUT_PINS for n in nets]:
        kind, driver, where = netlist.driver.get(net, ("none", net, None))
        if kind == "cell" and not is_register(netlist.instances[driver][0]):
            continue
        if kind == "none":
            raise Refused("%s: net %s in a cone has no driver" % (netlist.path, net))
        inputs[net] = port_name("in_", "%s/%s" % (driver, where[0]) if kind == "cell" else driver)
    return cells, inputs, outputs


def module(netlist, top, cells, inputs, outputs, every_input):
    lines = ["module %s (%s);" % (top, ", ".join(sorted(every_input) + sorted(p for ps in outputs.values() for p in ps)))]
    lines += ["  input %s;" % port for port in sorted(every_input)]
    lines += ["  output %s;" % port for ports in outputs.values() for port in sorted(ports)]
    internal = set()
    for cell in cells:
        for nets in netlist.instances[cell][1].values():
            internal.update(n for n in nets if n not in inputs)
    lines += ["  wire %s;" % escaped(wire) for wire in sorted(internal)]

    def use(net):
        return inputs[net] if net in inputs else escaped(net)

    for cell in sorted(cells):
        master, connections = netlist.instances[cell]
        pins = ", ".join(".%s(%s)" % (pin, use(nets[0])) for pin, nets in sorted(connections.items()) if nets)
        lines.append("  %s %s (%s);" % (master, escaped(cell), pins))
    # a pin on a cut net, or two pins on one net, reads it through assigns
    for net, ports in outputs.items():
        for port in ports:
            lines.append("  assign %s = %s;" % (port, use(net)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--pin", nargs="+", required=True)
    parser.add_argument("--rename", nargs="*", default=[])
    parser.add_argument("--out-golden", required=True)
    parser.add_argument("--out-candidate", required=True)
    parser.add_argument("--top", default="ymir_hzb")
    args = parser.parse_args()
    try:
        names = {}
        for item in args.rename:
            old, equals, new = item.partition("=")
            if not equals or not old or not new:
                raise Refused("rename %s is not FROM=TO" % item)
            names[old] = new
        sides = [(Netlist(args.golden), args.out_golden), (renamed(Netlist(args.candidate), names), args.out_candidate)]
        found = [cones(netlist, args.pin) for netlist, _ in sides]
        every_input = set(port for _, inputs, _ in found for port in inputs.values())
        for (netlist, out), (cells, inputs, outputs), side in zip(sides, found, ("golden", "candidate")):
            with open(out, "w") as handle:
                handle.write(module(netlist, args.top, cells, inputs, outputs, every_input))
            print("d1_proof_cone.py: %s cones of %d pins: %d cells, %d of %d inputs" % (
                side, len(args.pin), len(cells), len(set(inputs.values())), len(every_input)))
    except (OSError, Refused) as error:
        sys.exit("d1_proof_cone.py: %s" % error)


if __name__ == "__main__":
    main()
