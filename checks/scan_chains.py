#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_chains.py  Scan chains traced through a routed netlist
# ----------------------------------------------------------------
"""Usage: scan_chains.py --netlist NETLIST.v --report scan_chains.rpt --out CHAINS.svh

Follows every chain from scan_in[k] through the SI pins to scan_out[k],
counts its flops and inversions, holds the result against the flow's chain
report, and writes the lengths and polarities as SystemVerilog parameters
for the shift simulation. Exits 1 on a fault and 2 where an input can't be
read.
"""

import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["ring_clk"]
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_PASS = {"A": "Y", "CLK": "GCLK"}
REPORT_LINE = re.compile(r"^chain (\d+) (\w+) +(\d+) flops  (\S+) \.\. (\S+)$")


class Netlist:
    def __init__(self):
        self.cells = {}      # instance: master
        self.pins = {}       # instance: {pin: net}
        self.loads = {}      # net: [(instance, pin)]
        self.drivers = {}    # net: (instance, pin)
        self.inputs = set()
        self.outputs = set()


def net_name(text):
    return text.replace("\\", "").strip()


# ================================================================
# Reading
# ================================================================
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
PORT_DECL = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*(?:,|$))", re.S)


def read_netlist(path):
    text = open(path).read()
    start = text.find("module ")
    end = text.rfind("endmodule")
    if start < 0 or end < 0 or text.count("\nmodule ") > 0:
        raise ValueError(f"{path}: expected exactly one module")
    design = Netlist()
    statements = text[start:end].split(";")[1:]
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = PORT_DECL.match(statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            names = [name] if high is None else \
                [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (design.inputs if kind == "input" else design.outputs).update(names)
            continue
        if statement.startswith("wire "):
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, body = instance.groups()
        name = net_name(name)
        connections = {}
        for pin, net in PIN.findall(body):
            net = net_name(net)
            if not net:
                continue
            connections[pin] = net
            if pin in OUTPUT_PINS:
                design.drivers[net] = (name, pin)
            else:
                design.loads.setdefault(net, []).append((name, pin))
        design.cells[name] = master
        design.pins[name] = connections
    if not design.cells:
        raise ValueError(f"{path}: no instances")
    return design


def read_report(path):
    chains = {}
    for line in open(path):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        chains[index] = (clock, length)
    return chains


# ================================================================
# Tracing
# ================================================================
def next_stage(design, net):
    """SI pins and scan outputs reached from a net through buffers and inverters"""
    found = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        net, inversions = frontier.pop()
        if net in design.outputs and net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for instance, pin in design.loads.get(net, []):
            master = design.cells[instance]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = design.pins[instance].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    frontier.append((output, inversions + bool(INVERTER.match(master))))
    return found


def trace(design, k, faults):
    flops = []
    on_chain = set()
    inversions = 0
    net = f"scan_in[{k}]"
    if net not in design.inputs:
        faults.append(f"scan chain {k}: no port scan_in[{k}]")
        return None
    while True:
        found = next_stage(design, net)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{k}]"
            names = ", ".join(name for _, name, _ in found) or "nothing"
            faults.append(f"scan chain {k}: after {where} (position {len(flops)}) reaches {names}")
            return None
        kind, name, count = found[0]
        inversions += count
        if kind == "port":
            if name != f"scan_out[{k}]":
                faults.append(f"scan chain {k}: ends at {name}")
                return None
            return flops, inversions % 2
        if name in on_chain:
            faults.append(f"scan chain {k}: loops back to {name} at position {len(flops)}")
            return None
        flops.append(name)
        on_chain.add(name)
        inversions += 1
        net = design.pins[name].get("QN")
        if net is None:
            faults.append(f"scan chain {k}: {name} has no QN connection")
            return None


def clock_port(design, instance):
    net = design.pins[instance].get("CLK")
    for _ in range(100):
        if net is None:
            return None
        if net in design.inputs:
            return net
        driver = design.drivers.get(net)
        if driver is None:
            return None
        source, pin = driver
        inputs = [name for name, output in CLOCK_PASS.items() if output == pin]
        net = next((design.pins[source].get(name) for name in inputs if name in design.pins[source]), None)
    return None


# ================================================================
# Main
# ================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = read_netlist(args.netlist)
        reported = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"scan_chains: {error}")
        return 2

    faults = []
    if sorted(reported) != list(range(CHAINS)):
        faults.append(f"chain report lists chains {sorted(reported)}, expected 0 to {CHAINS - 1}")

    # Chains
    chains = {}
    for k in range(CHAINS):
        result = trace(design, k, faults)
        if result is None:
            continue
        flops, inverted = result
        chains[k] = (flops, inverted)
        clocks = {clock_port(design, flop) for flop in flops}
        if clocks != {CHAIN_CLOCKS[k]}:
            faults.append(f"scan chain {k}: clocked by {sorted(str(c) for c in clocks)}, expected {CHAIN_CLOCKS[k]}")
        if k in reported:
            clock, length = reported[k]
            if (clock, length) != (CHAIN_CLOCKS[k], len(flops)):
                faults.append(f"scan chain {k}: {len(flops)} flops on {CHAIN_CLOCKS[k]} traced, "
                              f"{length} on {clock} reported")
        print(f"chain {k}  {CHAIN_CLOCKS[k]:8s} {len(flops):5d} flops  {'inverted' if inverted else 'true'}")

    # Flops off every chain
    scan_flops = {name for name, master in design.cells.items() if SCAN_FLOP.match(master)}
    chained = set().union(*(set(flops) for flops, _ in chains.values())) if chains else set()
    if len(chains) == CHAINS and scan_flops - chained:
        sample = ", ".join(sorted(scan_flops - chained)[:3])
        faults.append(f"{len(scan_flops - chained)} scan flops off the chains ({sample})")

    for fault in faults:
        print(f"scan_chains: FAIL {fault}")
    if faults:
        return 1

    with open(args.out, "w") as out:
        out.write("// Traced from %s\n" % args.netlist)
        out.write("localparam int CHAIN_LENGTH [8] = '{%s};\n"
                  % ", ".join(str(len(chains[k][0])) for k in range(CHAINS)))
        out.write("localparam bit CHAIN_INVERTED [8] = '{%s};\n"
                  % ", ".join(str(chains[k][1]) for k in range(CHAINS)))
    print(f"scan_chains: {len(chained)} flops on {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
