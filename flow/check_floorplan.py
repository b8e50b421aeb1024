#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------
"""Usage: check_floorplan.py --def PLACED.def --lef FILE... [--outline LEVEL] [--spares]

Exits 1 on a fault and 2 where the inputs can't be read.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan as plan  # noqa: E402

TOP_LAYER = 7
PIN_LAYERS = {"M4", "M5", "M6", "M7"}
CHAINS = 8
CHAIN_CLOCKS = {k: "core_clk" for k in range(7)}
CHAIN_CLOCKS[7] = "ring_clk"
ORIENTS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
           "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}      # buffers, inverters, clock gates
RESET_STAGE = re.compile(r"^u_(core|ring)_rst\.")
SLVT_SHARE = 0.25

# Spare cells: about 1% of the placed cells, every standard cell within
# reach of a cluster's centre, and every kind in every cluster
SPARE = re.compile(r"^spare_(\d+)_")
SPARE_SHARE = (0.0075, 0.015)
SPARE_REACH = 25.0
SPARE_KINDS = ["INV", "BUF", "NAND2", "NOR2", "AOI21", "OAI21", "AO22|AOI22", "XOR2", "SDFH"]
OUTPUT_PINS = {"Y", "QN", "L", "H"}


class Design:
    pass


def unescape(name):
    return name.replace("\\", "")


# ================================================================
# Reading
# ================================================================
def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "RECT":
                pins.setdefault(macro, {}).setdefault(pin, []).append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def sections(path):
    """Statements of each DEF section, as lists of words."""
    found, name, words = {}, None, []
    for line in open(path):
        stripped = line.strip()
        if name is None:
            match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
            if match:
                name, words = match.group(1), []
                found[name] = []
            elif stripped.startswith("DIEAREA") or stripped.startswith("UNITS"):
                found.setdefault("HEAD", []).append(stripped.split())
            continue
        if stripped.startswith("END %s" % name):
            name = None
            continue
        words += stripped.split()
        if words and words[-1] == ";":
            found[name].append(words)
            words = []
    return found


def read_def(path):
    design = Design()
    found = sections(path)
    for words in found.get("HEAD", []):
        if words[0] == "UNITS":
            design.dbu = float(words[3])
        elif words[0] == "DIEAREA":
            design.die = [float(w) for w in words if re.match(r"^-?\d+$", w)]
    design.die = [v / design.dbu for v in design.die]

    design.components = {}
    for words in found.get("COMPONENTS", []):
        name, master = unescape(words[1]), words[2]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[i + 2]) / design.dbu, float(words[i + 3]) / design.dbu, words[i + 5])
        design.components[name] = (master, place)

    design.pins = {}
    for words in found.get("PINS", []):
        name = unescape(words[1])
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[i + 2]) / design.dbu, float(words[i + 3]) / design.dbu)
        net = words[words.index("NET") + 1] if "NET" in words else None
        design.pins[name] = (layers, place, net)

    design.special_layers = set()
    for words in found.get("SPECIALNETS", []):
        design.special_layers |= {words[i + 1] for i, w in enumerate(words) if w in ("ROUTED", "NEW", "FIXED", "COVER")
                                  and i + 1 < len(words) and re.match(r"^M\d+$", words[i + 1])}

    design.nets = {}
    design.route_layers = set()
    for words in found.get("NETS", []):
        name = unescape(words[1])
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((unescape(words[i + 1]), words[i + 2]))
            i += 4
        design.nets[name] = connections
        design.route_layers |= {words[j + 1] for j, w in enumerate(words) if w in ("ROUTED", "NEW", "FIXED", "COVER")
                                and j + 1 < len(words) and re.match(r"^M\d+$", words[j + 1])}
    return design


# ================================================================
# Geometry
# ================================================================
def footprint(design, sizes, name):
    master, place = design.components[name]
    width, height = sizes[master]
    if ORIENTS[place[2]] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return place[0], place[1], place[0] + width, place[1] + height


def transform(point, orient, size):
    """A point of a macro as drawn, placed at the origin in this orientation."""
    x, y = point
    width, height = size
    mapped = {"R0": (x, y), "MY": (width - x, y), "MX": (x, height - y), "R180": (width - x, height - y),
              "R90": (height - y, x), "MXR90": (y, x), "R270": (y, width - x), "MYR90": (height - y, width - x)}
    return mapped[orient]


def pin_centre(pins, master, prefix, orient, size):
    rects = [r for name, shapes in pins[master].items() if name.startswith(prefix) for r in shapes]
    xs = [transform(((r[0] + r[2]) / 2, (r[1] + r[3]) / 2), orient, size)[0] for r in rects]
    ys = [transform(((r[0] + r[2]) / 2, (r[1] + r[3]) / 2), orient, size)[1] for r in rects]
    return sum(xs) / len(xs), sum(ys) / len(ys)


# ================================================================
# Checks
# ================================================================
def check_utilization(design, sizes, faults):
    core = plan.CORE_WIDTH * plan.CORE_HEIGHT
    area = 0.0
    for name, (master, place) in design.components.items():
        if master not in sizes:
            faults.append("no LEF size for %s (%s)" % (master, name))
            continue
        area += sizes[master][0] * sizes[master][1]
    share = area / core
    low, high = plan.UTILIZATION - plan.UTILIZATION_TOLERANCE, plan.UTILIZATION + plan.UTILIZATION_TOLERANCE
    line = "utilization %.1f%% of the core (cells, taps and macros), target %.0f%% +- %.0f" % (
        100 * share, 100 * plan.UTILIZATION, 100 * plan.UTILIZATION_TOLERANCE)
    if not low <= share <= high:
        faults.append(line)
    return line


def macros_by_plan(design):
    """The planned name of each macro instance, by its path."""
    found = {}
    for name, (master, place) in design.components.items():
        if not master.startswith("fakeram"):
            continue
        match = re.search(r"(?:^|\.)(u_(?:line|tag|row)\d)\.", name)
        if not match:
            found.setdefault(None, []).append(name)
            continue
        found.setdefault(match.group(1), []).append(name)
    return found


def check_macros(design, sizes, pins, faults):
    wanted = {entry[0]: entry for entry in plan.macro_plan(sizes)}
    found = macros_by_plan(design)
    tag_centres = []
    for name in found.pop(None, []):
        faults.append("macro %s is not in the plan" % name)
    for short in sorted(wanted):
        names = found.get(short, [])
        if len(names) != 1:
            faults.append("%d macros named %s" % (len(names), short))
            continue
        master, place = design.components[names[0]]
        if place is None:
            faults.append("%s is not placed" % names[0])
            continue
        orient = ORIENTS[place[2]]
        if orient != wanted[short][3]:
            faults.append("%s is %s, planned %s" % (names[0], orient, wanted[short][3]))
        # Pins face their planned side: their centre lies in the tenth of
        # the macro along that edge
        x0, y0, x1, y1 = footprint(design, sizes, names[0])
        pin_x, pin_y = pin_centre(pins, master, "rd_out", orient, sizes[master])
        side = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(wanted[short][3])
        near = {"south": pin_y <= 0.1 * (y1 - y0), "west": pin_x <= 0.1 * (x1 - x0),
                "east": pin_x >= 0.9 * (x1 - x0)}.get(side, False)
        if not near:
            faults.append("%s has its pins away from the %s" % (names[0], side))
        if short.startswith("u_tag"):
            tag_centres.append((x0 + x1) / 2)

    # Each line bank's address pins face the tag cluster
    if tag_centres:
        cluster = sum(tag_centres) / len(tag_centres)
        for bank in range(4):
            names = found.get("u_line%d" % bank, [])
            if len(names) != 1 or design.components[names[0]][1] is None:
                continue
            master, place = design.components[names[0]]
            x0, _, x1, _ = footprint(design, sizes, names[0])
            address_x = x0 + pin_centre(pins, master, "addr_in", ORIENTS[place[2]], sizes[master])[0]
            middle = (x0 + x1) / 2
            if (address_x - middle) * (cluster - middle) <= 0:
                faults.append("%s has its address pins away from the tags" % names[0])

    # Keep-outs free of cells
    boxes = []
    for name, (master, place) in design.components.items():
        if master.startswith("fakeram") and place:
            x0, y0, x1, y1 = footprint(design, sizes, name)
            boxes.append((name, x0 - plan.HALO, y0 - plan.HALO, x1 + plan.HALO, y1 + plan.HALO))
    inside = {}
    for name, (master, place) in design.components.items():
        if master.startswith("fakeram") or place is None or master not in sizes:
            continue
        x0, y0, x1, y1 = footprint(design, sizes, name)
        for macro, bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 - 1e-6 and bx0 < x1 - 1e-6 and y0 < by1 - 1e-6 and by0 < y1 - 1e-6:
                inside.setdefault(macro, []).append(name)
    for macro, names in sorted(inside.items()):
        faults.append("%d cells in the keep-out of %s, such as %s" % (len(names), macro, sorted(names)[0]))
    inside = sum(len(names) for names in inside.values())
    return "%d macros, %d cells in keep-outs" % (sum(len(v) for v in found.values()), inside)


def edge_of(design, x, y):
    width, height = design.die[2], design.die[3]
    near = 0.5
    if y <= near:
        return "south"
    if y >= height - near:
        return "north"
    if x <= near:
        return "west"
    if x >= width - near:
        return "east"
    return "inside"


def check_pins(design, faults):
    south = []
    for name, (layers, place, net) in design.pins.items():
        if name in ("VDD", "VSS"):
            if any(layer != "M7" for layer in layers):
                faults.append("supply pin %s on %s, not M7" % (name, " ".join(sorted(set(layers)))))
            continue
        if place is None:
            faults.append("pin %s is not placed" % name)
            continue
        wrong = [layer for layer in layers if layer not in PIN_LAYERS]
        if wrong:
            faults.append("pin %s on %s" % (name, " ".join(wrong)))
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = plan.side_of(base)
        side = edge_of(design, *place)
        if wanted is None:
            faults.append("pin %s has no side in the plan" % name)
        elif side != wanted:
            faults.append("pin %s on the %s edge, planned %s" % (name, side, wanted))
        if side == "south":
            south.append((place[0], name))

    # Read data in bit order from west to east, each write bit beside its read bit
    order = [name for _, name in sorted(south)]
    where = {name: i for i, name in enumerate(order)}
    reads = [where.get("axi_rdata[%d]" % k) for k in range(512)]
    if None in reads:
        faults.append("axi_rdata bits missing on the south edge")
    else:
        if reads != sorted(reads):
            faults.append("axi_rdata is not in bit order from west to east")
        apart = [k for k in range(512) if abs(where.get("axi_wdata[%d]" % k, -10) - reads[k]) != 1]
        if apart:
            faults.append("%d axi_wdata bits not beside their axi_rdata bit, such as %d" % (len(apart), apart[0]))
    return "%d pins, %d on the south edge" % (len(design.pins), len(south))


def check_layers(design, faults):
    used = design.special_layers | design.route_layers
    high = sorted(layer for layer in used if int(layer[1:]) > TOP_LAYER)
    if high:
        faults.append("wires on %s, above M%d" % (" ".join(high), TOP_LAYER))
    return "layers in use %s" % " ".join(sorted(used, key=lambda layer: int(layer[1:])))


class Chains:
    """Scan chains and clock sources of a DEF's flops, by tracing its nets."""

    def __init__(self, design):
        self.design = design
        self.net_of = {}                # (instance, pin): net
        self.port_net = {}              # port: net
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(inst, pin)] = net
        self.net_port = {net: port for port, net in self.port_net.items()}
        self.flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
        self.drivers = {net: (inst, pin) for (inst, pin), net in self.net_of.items()
                        if pin in ("QN", "Y", "GCLK", "L", "H")}

    def clock(self, flop):
        """Port that clocks a flop, back through clock gates and buffers."""
        net = self.net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in self.net_port:
                return self.net_port[net]
            if net not in self.drivers:
                return None
            source = self.drivers[net][0]
            net = self.net_of.get((source, "CLK")) or self.net_of.get((source, "A"))
        return None

    def trace(self, k):
        """Flops of chain k from scan_in to scan_out, and whether it reached
        scan_in; None where a port has no net."""
        start = self.port_net.get("scan_in[%d]" % k)
        end = self.port_net.get("scan_out[%d]" % k)
        if start is None or end is None:
            return None
        # Back from the scan output, where every net has one driver
        chain, net, ended = [], end, False
        for _ in range(len(self.flops) + 1000):
            if net == start:
                ended = True
                break
            driver = self.drivers.get(net)
            if driver is None:
                break
            inst, pin = driver
            if pin == "QN" and inst in self.flops:
                chain.append(inst)
                net = self.net_of.get((inst, "SI"))
            elif re.match(r"^(BUF|INV|HB)", self.design.components[inst][0]):
                net = self.net_of.get((inst, "A"))
            else:
                break
        chain.reverse()
        return chain, ended


def check_chains(design, faults):
    chains = Chains(design)
    clock_of = {}
    seen = set()
    for k in range(CHAINS):
        traced = chains.trace(k)
        if traced is None:
            faults.append("scan chain %d has no port net" % k)
            continue
        chain, ended = traced
        if not ended:
            faults.append("scan chain %d does not lead from scan_in[%d] to scan_out[%d]" % (k, k, k))
        clocks = {clock_of.setdefault(f, chains.clock(f)) for f in chain}
        if clocks != {CHAIN_CLOCKS[k]}:
            faults.append("scan chain %d is clocked by %s, planned %s" % (k, " ".join(sorted(map(str, clocks))),
                                                                         CHAIN_CLOCKS[k]))
        again = seen & set(chain)
        if again:
            faults.append("scan chain %d shares %d flops with another chain" % (k, len(again)))
        seen |= set(chain)
    missing = chains.flops - seen
    if missing:
        faults.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    # Only the reset synchronizers' flops, which clear asynchronously, stay plain
    plain = sorted(name for name, (master, _) in design.components.items()
                   if master.startswith("DFF") and not (master.startswith("DFFASRHQN") and RESET_STAGE.match(name)))
    if plain:
        faults.append("%d flops off the scan chains, such as %s" % (len(plain), plain[0]))
    return "%d scan chains hold %d of %d scan flops" % (CHAINS, len(seen), len(chains.flops))


def check_spares(design, sizes, faults):
    clusters = {}
    for name, (master, place) in design.components.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(name)
    cells = [name for name, (master, _) in design.components.items()
             if not master.startswith("fakeram") and not re.match(r"^(TAPCELL|FILLER|DECAP)", master)]
    spares = sum(len(names) for names in clusters.values())
    share = spares / len(cells)
    line = "%d spare cells in %d clusters, %.2f%% of %d placed cells" % (spares, len(clusters), 100 * share, len(cells))
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        faults.append("%s, planned %.2f%% to %.2f%%" % (line, 100 * SPARE_SHARE[0], 100 * SPARE_SHARE[1]))
    if not clusters:
        return line

    # Pins of every spare cell and the tie cell of each cluster
    pins_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if pin in OUTPUT_PINS:
                drivers[net] = inst

    centres = {}
    ring_flops = core_flops = 0
    for cluster, names in sorted(clusters.items()):
        masters = {name: design.components[name][0] for name in names}
        ties = [name for name, master in masters.items() if master.startswith("TIE")]
        if len(ties) != 1:
            faults.append("spare cluster %d has %d tie cells" % (cluster, len(ties)))
            continue
        tie_net = pins_of.get(ties[0], {}).get("L") or pins_of.get(ties[0], {}).get("H")
        for kind in SPARE_KINDS:
            if not any(re.match(r"^(%s)x" % kind, master) for master in masters.values()):
                faults.append("spare cluster %d has no %s" % (cluster, kind.replace("|", " or ")))
        for name, master in sorted(masters.items()):
            if name in ties:
                continue
            pins = pins_of.get(name, {})
            if master.startswith("SDFH"):
                if pins.get("D") != tie_net or tie_net is None:
                    faults.append("spare flop %s has its D off the tie net" % name)
                if "_ring_" in name:
                    ring_flops += 1
                else:
                    core_flops += 1
                continue
            driven = sorted(pin for pin in pins if pin in OUTPUT_PINS)
            if driven:
                faults.append("spare gate %s drives a net from %s" % (name, " ".join(driven)))
            untied = sorted(pin for pin, net in pins.items() if pin not in OUTPUT_PINS and net != tie_net)
            if untied or not pins:
                faults.append("spare gate %s has inputs off the tie net: %s" % (name, " ".join(untied) or "all"))
        placed = [footprint(design, sizes, name) for name in names if design.components[name][1]]
        if placed:
            centres[cluster] = (sum(b[0] + b[2] for b in placed) / (2 * len(placed)),
                                sum(b[1] + b[3] for b in placed) / (2 * len(placed)))
    if not core_flops or not ring_flops:
        faults.append("spare flops: %d of the core clock and %d of the ring clock, planned some of each"
                      % (core_flops, ring_flops))

    # Reach of the nearest cluster from every standard cell
    farthest, far_cell = 0.0, None
    for name in cells:
        if SPARE.match(name) or design.components[name][1] is None:
            continue
        x0, y0, x1, y1 = footprint(design, sizes, name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        nearest = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres.values()) if centres else 1e9
        if nearest > farthest:
            farthest, far_cell = nearest, name
    if farthest > SPARE_REACH:
        faults.append("cell %s lies %.1f um from the nearest spare cluster, at most %.0f" % (far_cell, farthest, SPARE_REACH))
    return "%s; %d core and %d ring spare flops; farthest cell %.1f um from a cluster" % (
        line, core_flops, ring_flops, farthest)


def check_flavors(design, faults):
    cells = [master for master, _ in design.components.values()
             if not master.startswith("fakeram") and not re.match(r"^(TAPCELL|FILLER|DECAP)", master)]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(cells)
    line = "SLVT %d of %d cells (%.2f%%), at most %.0f%%" % (slvt, len(cells), 100 * share, 100 * SLVT_SHARE)
    if share > SLVT_SHARE:
        faults.append(line)
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", default="a0", choices=sorted(plan.OUTLINES))
    parser.add_argument("--spares", action="store_true", help="hold the spare-cell clusters to their plan")
    args = parser.parse_args()
    plan.use_outline(args.outline)
    try:
        sizes, pins = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print("check_floorplan.py: cannot read the inputs: %s" % error)
        sys.exit(2)
    if not design.components or not design.pins or not design.nets:
        print("check_floorplan.py: %s has no components, pins or nets" % args.def_file)
        sys.exit(2)

    faults = []
    try:
        summaries = [
            check_utilization(design, sizes, faults),
            check_macros(design, sizes, pins, faults),
            check_pins(design, faults),
            check_layers(design, faults),
            check_chains(design, faults),
            check_flavors(design, faults),
        ]
        if args.spares:
            summaries.append(check_spares(design, sizes, faults))
    except (KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
        print("check_floorplan.py: a check could not run: %r" % error)
        sys.exit(2)
    for summary in summaries:
        print("check_floorplan.py: %s" % summary)
    for fault in faults:
        print("check_floorplan.py: FAULT %s" % fault)
    if faults:
        print("check_floorplan.py: %d faults" % len(faults))
        sys.exit(1)
    print("check_floorplan.py: floorplan and scan targets met")


if __name__ == "__main__":
    main()
