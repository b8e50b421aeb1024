#!/usr/bin/env python3
# ----------------------------------------------------------------
# b1_term_cone.py  Cones of nets as a netlist of their own
# ----------------------------------------------------------------
"""Usage: b1_term_cone.py --netlist V --net NAME [--pin INSTANCE/PIN...] --out V [--tie-off]

Writes the combinational cones of one net and of the nets on the given
register input pins of a flat netlist as the module of the same top name.
It has one input port for each register or macro output and each input
port that the cones read, and one output port for the net (term) and for
each pin, all named after registers and pins, so that two netlists of one
design give the same ports. Buffers stay in the cones as they are. Fails
if a net or pin is missing or has no driver.

With --tie-off, writes a copy of the whole netlist instead, in which the
net is cut from its driver and driven by a low tie cell.
"""

import argparse
import re
import sys

from b1_cones import OUTPUT_PINS, Netlist, Refused, is_register


def port_name(text):
    return "in_" + re.sub(r"[^A-Za-z0-9]", "_", text)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\%s " % name


def cone_module(netlist, net, pins, top):
    outputs = {net: "term"}
    for pin in pins:
        instance, _, name = pin.rpartition("/")
        if instance not in netlist.instances or name not in netlist.instances[instance][1]:
            raise Refused("no pin %s" % pin)
        nets = netlist.instances[instance][1][name]
        if len(nets) != 1 or nets[0] in outputs:
            raise Refused("pin %s has %d nets or shares one with another output" % (pin, len(nets)))
        outputs[nets[0]] = "out_" + re.sub(r"[^A-Za-z0-9]", "_", pin)
    cells = []
    for source in outputs:
        kind, name, _ = netlist.driver.get(source, ("none", source, None))
        if kind != "cell" or is_register(netlist.instances[name][0]):
            raise Refused("net %s has no gate driving it" % source)
        cells += [cell for cell in netlist.cone(source) if cell not in cells]
    inputs = {}
    for cell in cells:
        _, connections = netlist.instances[cell]
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                continue
            for source in nets:
                kind, driver, where = netlist.driver.get(source, ("none", source, None))
                if kind == "cell" and not is_register(netlist.instances[driver][0]):
                    continue
                if kind == "none":
                    raise Refused("net %s in the cone has no driver" % source)
                key = "%s/%s" % (driver, where[0]) if kind == "cell" else driver
                inputs[source] = port_name(key)
    ports = sorted(set(inputs.values())) + sorted(outputs.values())
    lines = ["module %s (%s);" % (top, ", ".join(ports))]
    for port in sorted(set(inputs.values())):
        lines.append("  input %s;" % port)
    for port in sorted(outputs.values()):
        lines.append("  output %s;" % port)
    internal = set()
    for cell in cells:
        for pin, nets in netlist.instances[cell][1].items():
            internal.update(n for n in nets if n not in inputs and n not in outputs)
    for wire in sorted(internal):
        lines.append("  wire %s;" % escaped(wire))

    def use(source):
        if source in outputs:
            return outputs[source]
        if source in inputs:
            return inputs[source]
        return escaped(source)

    for cell in sorted(cells):
        master, connections = netlist.instances[cell]
        pins = ", ".join(".%s(%s)" % (pin, use(nets[0])) for pin, nets in sorted(connections.items()) if nets)
        lines.append("  %s %s (%s);" % (master, escaped(cell), pins))
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(cells), len(set(inputs.values())), len(outputs)


def tie_off(path, net):
    text = open(path).read()
    pattern = re.compile(r"(\.(?:%s)\(\s*)(%s)(\s*\))" % ("|".join(sorted(OUTPUT_PINS)), re.escape(escaped(net).strip())))
    text, count = pattern.subn(lambda m: m.group(1) + "eco_term_cut" + m.group(3), text)
    if count != 1:
        raise Refused("%s: the driver pin of %s was found %d times" % (path, net, count))
    # The new wire is declared ahead of every instance, and the tie cell
    # goes last
    first = re.search(r"^\s*wire\b", text, re.M)
    if not first:
        raise Refused("%s: no wire declarations" % path)
    text = text[:first.start()] + "  wire eco_term_cut;\n" + text[first.start():]
    end = text.rfind("endmodule")
    return text[:end] + "  TIELOx1_ASAP7_75t_R eco_term_tie (.L(%s));\n" % escaped(net) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--pin", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="ymir_hzb")
    parser.add_argument("--tie-off", action="store_true")
    args = parser.parse_args()
    try:
        if args.tie_off:
            text = tie_off(args.netlist, args.net)
            message = "%s cut from its driver and tied low" % args.net
        else:
            text, cells, ports, outputs = cone_module(Netlist(args.netlist), args.net, args.pin, args.top)
            message = "cones of %s and %d pins: %d cells, %d inputs, %d outputs" % (args.net, len(args.pin), cells,
                                                                                   ports, outputs)
    except (OSError, Refused) as error:
        sys.exit("b1_term_cone.py: %s" % error)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("b1_term_cone.py: %s" % message)


if __name__ == "__main__":
    main()
