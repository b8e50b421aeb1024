#!/usr/bin/env python3
# ----------------------------------------------------------------
# b1_cones.py  Changed fan-in cones between two synthesized netlists
# ----------------------------------------------------------------
"""Usage: b1_cones.py --released V --patched V --lib LIB... --tcl OUT.tcl --report OUT.rpt [--expect NAME...]

Compares the fan-in cone of every endpoint (flip-flop D, clock-gate enable,
macro input, output port) in the netlist of the released RTL and of the
patched RTL by simulating both on the same random values of the registers,
macros and input ports (--vectors of them, with the cells' Liberty
functions). Synthesis restructures logic far from a change, so the cones
are compared by function and not by structure. The cones of the endpoints
that differ are written as a layout script that copies the patched cones
into a routed database under new names and moves each changed endpoint
onto its new cone. Fails if an endpoint exists in one netlist only, or if
the changed endpoints are not exactly those given by --expect (register
names, '*' allowed).
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}


class Refused(Exception):
    pass


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram"))


def liberty_functions(paths):
    """Output pin functions of every cell, as {cell: {pin: Python expression}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)", text))
        for number, match in enumerate(starts):
            cell = match.group(1)
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", following)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", following)
                next_pin = re.search(r"\bpin\s*\(", following)
                if not direction or direction.group(1) != "output" or not function:
                    continue
                if next_pin and max(function.start(), direction.start()) > next_pin.start():
                    continue
                expression = function.group(1).strip()
                if expression == "1":
                    expression = "ONES"
                elif expression == "0":
                    expression = "0"
                else:
                    if not re.fullmatch(r"[\w\s()!*+^]+", expression):
                        raise Refused("%s: %s/%s has an unread function '%s'" % (path, cell, pin_match.group(1), expression))
                    expression = re.sub(r"!\s*", "~", expression).replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin_match.group(1)] = expression
    if not functions:
        raise Refused("no cell functions in %s" % " ".join(paths))
    return functions


def parse(path):
    """Ports and instances of a flat netlist, as {name: (cell, {pin: [nets]})}."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise Refused("%s: no module" % path)
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("wire", "input", "output", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            value = value.strip()
            if value.startswith("{"):
                nets = [net.strip() for net in value[1:-1].split(",")]
            elif value:
                nets = [value]
            else:
                nets = []
            connections[pin] = [net[1:] if net.startswith("\\") else net for net in nets]
        if name in instances:
            raise Refused("%s: instance %s twice" % (path, name))
        instances[name] = (cell, connections)
    if not instances:
        raise Refused("%s: no instances" % path)
    return ports, instances


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports, self.instances = parse(path)
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
        for name, (cell, connections) in self.instances.items():
            for pin, nets in connections.items():
                if pin not in OUTPUT_PINS:
                    continue
                for index, net in enumerate(nets):
                    if net in self.driver:
                        raise Refused("%s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = ("cell", name, (pin, index))

    def simulate(self, functions, leaf_value, ones):
        """Values of every net, in topological order from the leaves."""
        compiled = {}
        values = {}
        for name, direction in self.ports.items():
            if direction == "input":
                values[name] = leaf_value("port:" + name)
        pending = []
        for name, (cell, connections) in self.instances.items():
            if is_register(cell):
                for pin, nets in connections.items():
                    if pin in OUTPUT_PINS:
                        for index, net in enumerate(nets):
                            values[net] = leaf_value("reg:%s/%s[%d]" % (name, pin, index))
            else:
                pending.append(name)
        # Kahn's order over combinational cells
        waiting = {}
        users = {}
        for name in pending:
            cell, connections = self.instances[name]
            inputs = {n for pin, nets in connections.items() if pin not in OUTPUT_PINS for n in nets}
            missing = {n for n in inputs if n not in values}
            waiting[name] = len(missing)
            for net in missing:
                users.setdefault(net, []).append(name)
        ready = [name for name in pending if waiting[name] == 0]
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            cell, connections = self.instances[name]
            if cell not in functions:
                raise Refused("%s: cell %s of %s has no Liberty function" % (self.path, cell, name))
            scope = {pin: values[nets[0]] for pin, nets in connections.items() if pin not in OUTPUT_PINS and nets}
            scope["ONES"] = ones
            for pin, nets in connections.items():
                if pin not in OUTPUT_PINS or not nets:
                    continue
                if (cell, pin) not in compiled:
                    compiled[(cell, pin)] = compile(functions[cell][pin], cell, "eval")
                values[nets[0]] = eval(compiled[(cell, pin)], {}, scope) & ones
                for user in users.get(nets[0], []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if done != len(pending):
            raise Refused("%s: %d cells are on a loop or have an undriven input" % (self.path, len(pending) - done))
        return values

    def endpoints(self):
        """Every endpoint as {(instance or port, pin): net}."""
        found = {}
        for name, (cell, connections) in self.instances.items():
            if not is_register(cell):
                continue
            for pin, nets in connections.items():
                if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                    continue
                for index, net in enumerate(nets):
                    found[(name, "%s[%d]" % (pin, index) if len(nets) > 1 else pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                found[(name, "")] = name
        return found

    def cone(self, net):
        """Combinational cells of a net's cone."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            kind, name, _ = self.driver.get(top, ("none", top, None))
            if kind != "cell" or name in seen:
                continue
            cell, connections = self.instances[name]
            if is_register(cell):
                continue
            seen.add(name)
            cells.append(name)
            for pin, nets in connections.items():
                if pin not in OUTPUT_PINS:
                    stack.extend(nets)
        return cells


def tcl_word(text):
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_b1_")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", nargs="*", default=[])
    parser.add_argument("--term", help="a net of the patched netlist that keeps its name, after the prefix")
    args = parser.parse_args()

    try:
        released = Netlist(args.released)
        patched = Netlist(args.patched)
        old_ends = released.endpoints()
        new_ends = patched.endpoints()
        if set(old_ends) != set(new_ends):
            only_old = sorted(set(old_ends) - set(new_ends))[:5]
            only_new = sorted(set(new_ends) - set(old_ends))[:5]
            raise Refused("endpoints differ: released only %s, patched only %s" % (only_old, only_new))

        functions = liberty_functions(args.lib)
        ones = (1 << args.vectors) - 1
        leaves = {}

        def leaf_value(key):
            if key not in leaves:
                leaves[key] = random.Random("%d/%s" % (args.seed, key)).getrandbits(args.vectors)
            return leaves[key]

        old_values = released.simulate(functions, leaf_value, ones)
        new_values = patched.simulate(functions, leaf_value, ones)
        changed = sorted(end for end in new_ends if old_values[old_ends[end]] != new_values[new_ends[end]])
        if not changed:
            raise Refused("no endpoint changed")
        for name, pin in changed:
            if pin == "":
                raise Refused("output port %s changed, which the ECO does not support" % name)
            if pin != "D":
                raise Refused("%s/%s changed, and only flip-flop D inputs are supported" % (name, pin))
        registers = sorted({name for name, _ in changed})
        if args.expect:
            unmatched = [name for name in registers if not any(fnmatch.fnmatchcase(name, p) for p in args.expect)]
            unused = [p for p in args.expect if not any(fnmatch.fnmatchcase(name, p) for name in registers)]
            if unmatched or unused:
                raise Refused("changed registers %s not expected, expected %s not changed" % (unmatched, unused))

        cells = []
        for name, pin in changed:
            for cell in patched.cone(new_ends[(name, pin)]):
                if cell not in cells:
                    cells.append(cell)
        cells.sort()
    except (OSError, Refused) as error:
        sys.exit("b1_cones.py: %s" % error)

    # New names for the copied cells and their output nets
    cell_name = {cell: "%s%d" % (args.prefix, number) for number, cell in enumerate(cells)}
    net_name = {}
    for cell in cells:
        _, connections = patched.instances[cell]
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    net_name[net] = "%snet%d" % (args.prefix, len(net_name))
    if args.term:
        if args.term not in net_name:
            sys.exit("b1_cones.py: the term %s is not a net of the copied cones" % args.term)
        net_name[args.term] = args.prefix + args.term.split(".")[-1]

    def source(net):
        """Tcl word for a net of the database: new, a register's output or a port."""
        if net in net_name:
            return "[new_net %s]" % tcl_word(net_name[net])
        kind, name, where = patched.driver.get(net, ("none", net, None))
        if kind == "cell":
            pin, index = where
            width = len(patched.instances[name][1][pin])
            if width > 1:
                pin = "%s[%d]" % (pin, width - 1 - index)
            return "[output_net %s %s]" % (tcl_word(name), tcl_word(pin))
        if kind == "port":
            return "[input_net %s]" % tcl_word(name)
        raise Refused("net %s has no driver" % net)

    lines = ["# Generated by eco/b1_cones.py from %s and %s; do not edit." % (args.released, args.patched), ""]
    lines.append("# Copied cells")
    try:
        for cell in cells:
            master, connections = patched.instances[cell]
            lines.append("set inst [add_cell %s %s %s]" % (tcl_word(cell_name[cell]), master, tcl_word(cell)))
            for pin in sorted(connections):
                nets = connections[pin]
                if len(nets) != 1:
                    raise Refused("cell %s pin %s has %d nets" % (cell, pin, len(nets)))
                lines.append("connect_pin $inst %s %s" % (pin, source(nets[0])))
        lines.append("")
        lines.append("# Changed registers onto their new cones")
        for name, pin in changed:
            lines.append("move_input %s %s %s" % (tcl_word(name), pin, source(new_ends[(name, pin)])))
    except Refused as error:
        sys.exit("b1_cones.py: %s" % error)

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write("Changed fan-in cones, %s against %s\n\n" % (args.patched, args.released))
        handle.write("%-40s %s\n" % ("random vectors compared", args.vectors))
        handle.write("%-40s %s\n" % ("endpoints compared", len(new_ends)))
        handle.write("%-40s %s\n" % ("changed endpoints", len(changed)))
        handle.write("%-40s %s\n" % ("cells copied", len(cells)))
        handle.write("%-40s %s\n" % ("nets created", len(net_name)))
        if args.term:
            handle.write("%-40s %s\n" % ("term %s as" % args.term, net_name[args.term]))
        handle.write("\n")
        handle.write("Endpoints\n")
        for name, pin in changed:
            size = len(patched.cone(new_ends[(name, pin)]))
            old = len(released.cone(old_ends[(name, pin)]))
            handle.write("  %-48s %-3s cone %4d cells (released %d)\n" % (name, pin, size, old))
        handle.write("\nCopied cells by master\n")
        masters = {}
        for cell in cells:
            masters[patched.instances[cell][0]] = masters.get(patched.instances[cell][0], 0) + 1
        for master in sorted(masters):
            handle.write("  %-32s %5d\n" % (master, masters[master]))
    print("b1_cones.py: %d changed endpoints, %d cells copied" % (len(changed), len(cells)))


if __name__ == "__main__":
    main()
