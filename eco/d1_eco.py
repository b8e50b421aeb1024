#!/usr/bin/env python3
# ----------------------------------------------------------------
# d1_eco.py  D1 connections on D0's spare cells
# ----------------------------------------------------------------
"""Usage: d1_eco.py --def D0.def --netlist D0.v --out PATCHED.def --changes CHANGES.csv --nets NETS.txt

Takes spare cells of D0's final layout for the D1 change, frees their inputs
from the tie nets, connects them to nets of D0 by name and moves three pins
of existing cells. Every net whose connections change loses its wires in
PATCHED.def and is listed in NETS.txt for routing; nothing else of the DEF
changes. CHANGES.csv lists each spare taken, its old tie and its new
connections, and each moved pin of an existing cell.
"""

import argparse
import csv
import math
import re
import sys

# ================================================================
# The change
# ================================================================
# Roles on spare cells: kind, the cluster, and the pins' nets. The
# source cluster lies next to the status flop, the register cluster next
# to the read flops, and the count cluster next to the ERRORS increment
# flop, whose own QN is too weak to reach the register cluster within the
# transition limit. A role on 'relays' is a chain of buffers, one in each
# cluster on the way from the source to the register cluster, so that no
# wire of the chain is longer than RELAY_REACH. A net is
# 'net:NAME' (an existing net), 'qn:INSTANCE' (the QN net of a flop of
# D0), 'new:NAME' (a net of D1) or 'tie' (the cluster's tie net). A flop
# keeps its clock, scan enable and scan input, and its QN net, which
# carries the chain, gains the loads that name it.
SOURCE_FLOP = "u_cmd.done_status[6]$_DFFE_PP_"
COUNT_FLOP  = "u_csr.count_up[1]$_SDFF_PP0_"
READ_FLOPS  = ["u_csr.xrdata[%d]$_DFFE_PP_" % bit for bit in (0, 1, 4)]

ROLES = [
    # status bit 6 on offer, delayed three stages to meet its ERRORS count
    ("reject_in",    "source",   "invx2",     {"A": "qn:" + SOURCE_FLOP, "Y": "new:d1_reject_in"}),
    ("reject_0",     "source",   "core_flop", {"D": "new:d1_reject_in"}),
    ("reject_0_out", "source",   "invx2",     {"A": "qn:reject_0", "Y": "new:d1_reject_0"}),
    ("reject_0_far", "relays",   "bufx2",     {"A": "new:d1_reject_0", "Y": "new:d1_reject_0_far"}),
    ("reject_1",     "register", "core_flop", {"D": "new:d1_reject_0_far"}),
    ("reject_1_out", "register", "invx2",     {"A": "qn:reject_1", "Y": "new:d1_reject_1"}),
    ("reject_2",     "register", "core_flop", {"D": "new:d1_reject_1"}),

    # flag: ~(rst | count_reset) & (rejected | (count_up[1] & reject_2))
    ("count_copy",   "count",    "bufx2",     {"A": "qn:" + COUNT_FLOP, "Y": "new:d1_count_up_n"}),
    ("reject_set",   "register", "nor2x1",    {"A": "new:d1_count_up_n", "B": "qn:reject_2", "Y": "new:d1_reject_set"}),
    ("flag_next",    "register", "ao22x1",    {"A1": "net:@counter_run", "A2": "new:d1_rejected",
                                               "B1": "net:@counter_run", "B2": "new:d1_reject_set",
                                               "Y": "new:d1_rejected_next"}),
    ("flag",         "register", "core_flop", {"D": "new:d1_rejected_next"}),
    ("flag_out",     "register", "invx2",     {"A": "qn:flag", "Y": "new:d1_rejected"}),

    # STATUS bit 4 into the read value of bit 4: old | (address 1 & read &
    # flag), where read qualifies the term as the read values of the mux
    # are qualified (a read access, no write, no access in core reset)
    ("status_sel",   "register", "nand2x1",   {"A": "new:d1_rejected", "B": "net:@read", "Y": "new:d1_status_n"}),
    ("read_4",       "register", "oai21x1",   {"A1": "net:@address_1_n", "A2": "new:d1_status_n", "B": "net:@read_4_n",
                                               "Y": "new:d1_read_4"}),

    # ID bit 1 into the read value of bit 1: old | address 0
    ("id_bit_1_n",   "register", "nor2x1",    {"A": "net:@address_0", "B": "net:@read_1", "Y": "new:d1_read_1_n"}),
    ("id_bit_1",     "register", "invx2",     {"A": "new:d1_read_1_n", "Y": "new:d1_read_1"}),
]

# Pins of existing cells that move to another net: instance, pin, the
# net that it leaves and the one that it joins. ID bit 0 leaves the
# read value of bit 0 by tying the address-0 term of its OR low.
MOVED = [
    ("@read_0_or", "D",  "net:@address_0", "tie:register"),
    ("@read_1_mux", "A1", "net:@read_1",   "new:d1_read_1"),
    ("@read_4_mux", "B2", "net:@read_4",   "new:d1_read_4"),
]

# Cells and nets of D0 that the change taps, by name in D0's final
# netlist. Each is checked below against its known drivers and loads.
NAMES = {
    "@read_0_or":  "_085835_",
    "@read_1_mux": "_095464_",
    "@read_4_mux": "_102350_",
    "@address_0":  "_040573_",
    "@address_1_n": "_040568_",
    "@read_1":     "_040591_",
    "@read_4":     "_050174_",
    "@read_4_n":   "_050173_",
    "@read":       "net11558",
    "@counter_run": "net14345",
}

# What each tapped net must be in D0: driver instance and pin, and loads
# that it must have
EXPECTED = {
    "@address_0":  ("_085824_", "Y", [("_085835_", "D")]),
    "@address_1_n": ("_085819_", "Y", []),
    "@read_1":     ("_085842_", "Y", [("_095464_", "A1")]),
    "@read_4":     ("_095333_", "Y", [("_102350_", "B2")]),
    "@read_4_n":   ("_095332_", "Y", [("_095333_", "A")]),
    "@read":       ("rebuffer11558", "Y", [("_095464_", "A2")]),
    "@counter_run": ("rebuffer14345", "Y", []),
}

RELAY_REACH = 40.0

SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
OUTPUTS = {"Y", "QN", "L", "H"}


def fail(message):
    sys.exit("d1_eco.py: " + message)


def unescape(name):
    return name.replace("\\", "")


# ================================================================
# DEF
# ================================================================
class Def:
    def __init__(self, path):
        self.text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not units:
            fail("no UNITS in %s" % path)
        self.units = int(units.group(1))

        self.cells = {}
        start, end = self.section("COMPONENTS")
        for match in re.finditer(r"^\s+- (\S+) (\S+) (.*?);", self.text[start:end], re.M | re.S):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            if place:
                self.cells[unescape(match.group(1))] = (match.group(2), int(place.group(1)) / self.units,
                                                       int(place.group(2)) / self.units)

        start, end = self.section("NETS")
        self.nets_start, self.nets_end = start, end
        self.order = []
        self.nets = {}
        for match in re.finditer(r"^    - (\S+) (.*?;)\n", self.text[start:end], re.M | re.S):
            name = unescape(match.group(1))
            head = match.group(2).split("+ ROUTED")[0]
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])]
            self.order.append(name)
            self.nets[name] = {"raw": match.group(0), "escaped": match.group(1), "pins": pins,
                               "body": match.group(2)}
        self.pin_net = {}
        for name, net in self.nets.items():
            for pin in net["pins"]:
                self.pin_net[pin] = name

    def section(self, keyword):
        begin = re.search(r"^%s (\d+) ;\n" % keyword, self.text, re.M)
        end = re.search(r"^END %s\n" % keyword, self.text, re.M)
        if not begin or not end:
            fail("no %s section" % keyword)
        return begin.end(), end.start()

    def m1_wires(self, net):
        """Routing statements of net that draw on M1 rather than only
        start a via there."""
        body = self.nets[net]["body"]
        if "+ ROUTED" not in body:
            return []
        routing = body.split("+ ROUTED", 1)[1]
        found = []
        for statement in re.split(r"\bNEW\b", routing):
            statement = statement.strip().rstrip(";").strip()
            if not statement.startswith("M1 "):
                continue
            points = re.findall(r"\(([^)]*)\)", statement)
            if len(points) > 1 or "RECT" in statement or not re.search(r"\)\s+\w+$", statement):
                found.append(statement)
        return found


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def net_text(name, pins):
    pin_text = " ".join("( %s %s )" % (escape(inst), pin) for inst, pin in pins)
    return "    - %s %s + USE SIGNAL ;\n" % (escape(name), pin_text)


# ================================================================
# Spares
# ================================================================
def spare_clusters(layout):
    clusters = {}
    for name, (master, x, y) in layout.cells.items():
        match = SPARE.match(name)
        if match:
            cluster = int(match.group(1))
            clusters.setdefault(cluster, {}).setdefault(match.group(2), []).append((int(match.group(3)), name))
        elif name.startswith("spare_") and name.endswith("_tie"):
            clusters.setdefault(int(name.split("_")[1]), {})["tie"] = [(0, name)]
    return clusters


def centre(layout, names):
    points = [layout.cells[name][1:] for name in names]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def nearest_cluster(layout, clusters, point):
    def distance(cluster):
        cells = [name for kind, members in clusters[cluster].items() for _, name in members]
        x, y = centre(layout, cells)
        return math.hypot(x - point[0], y - point[1])
    return min(clusters, key=distance)


def cluster_centre(layout, clusters, cluster):
    return centre(layout, [name for members in clusters[cluster].values() for _, name in members])


def relay_path(layout, clusters, source, target):
    """Clusters between source and target, each within RELAY_REACH of the
    one before, taking the one that comes nearest the target."""
    path = []
    here = cluster_centre(layout, clusters, source)
    end = cluster_centre(layout, clusters, target)
    while math.dist(here, end) > RELAY_REACH:
        reach = [cluster for cluster in clusters if cluster not in path and cluster not in (source, target)
                 and math.dist(cluster_centre(layout, clusters, cluster), here) <= RELAY_REACH]
        if not reach:
            fail("no cluster within %.0f um of (%.1f, %.1f) on the way to cluster %d" % (RELAY_REACH, *here, target))
        best = min(reach, key=lambda cluster: math.dist(cluster_centre(layout, clusters, cluster), end))
        if math.dist(cluster_centre(layout, clusters, best), end) >= math.dist(here, end):
            fail("no cluster nearer cluster %d than (%.1f, %.1f)" % (target, *here))
        path.append(best)
        here = cluster_centre(layout, clusters, best)
    return path


def tie_net(layout, clusters, cluster):
    tie = clusters[cluster]["tie"][0][1]
    net = layout.pin_net.get((tie, "L"))
    if not net:
        fail("the tie cell %s drives no net" % tie)
    return net


def is_free(layout, name, tie):
    """A spare is free when every input is on its tie net and no output
    drives a net other than its own chain."""
    pins = [pin for pin in layout.pin_net if pin[0] == name]
    for inst, pin in pins:
        net = layout.pin_net[(inst, pin)]
        if pin in ("D", "A", "B", "A1", "A2", "B1", "B2", "C") and net != tie:
            return False
        if pin == "Y":
            return False
    return True


# ================================================================
# Main
# ================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    layout = Def(args.def_path)
    netlist = open(args.netlist).read()
    for key, name in NAMES.items():
        if not re.search(r"(?<![\w$\\])%s(?![\w$])" % re.escape(name), netlist):
            fail("%s (%s) is not in D0's final netlist" % (name, key))
        if name not in layout.nets and name not in layout.cells:
            fail("%s (%s) is not in D0's final DEF" % (name, key))

    # tapped nets as D0 has them
    for key, (driver, pin, loads) in EXPECTED.items():
        net = NAMES[key]
        if layout.pin_net.get((driver, pin)) != net:
            fail("%s (%s) is not driven by %s/%s" % (net, key, driver, pin))
        for load in loads:
            if layout.pin_net.get(load) != net:
                fail("%s (%s) does not reach %s/%s" % (net, key, *load))

    # clusters by query: next to the status flop, and next to the read flops
    clusters = spare_clusters(layout)
    if not clusters:
        fail("no spare cells in the DEF")
    where = {
        "source":   nearest_cluster(layout, clusters, layout.cells[SOURCE_FLOP][1:]),
        "register": nearest_cluster(layout, clusters, centre(layout, READ_FLOPS)),
        "count":    nearest_cluster(layout, clusters, layout.cells[COUNT_FLOP][1:]),
    }
    roles = []
    for role, side, kind, pins in ROLES:
        if side != "relays":
            roles.append((role, side, kind, pins))
            continue
        net = pins["A"]
        path = relay_path(layout, clusters, where["source"], where["register"])
        if not path:
            fail("the source and register clusters are within reach, so %s has no relay" % role)
        for step, cluster in enumerate(path):
            where["relay_%d" % step] = cluster
            out = pins["Y"] if step == len(path) - 1 else "%s_%d" % (pins["Y"], step)
            roles.append(("%s_%d" % (role, step), "relay_%d" % step, kind, {"A": net, "Y": out}))
            net = out
    ties = {side: tie_net(layout, clusters, cluster) for side, cluster in where.items()}

    taken = {}
    used = set()
    for role, side, kind, pins in roles:
        cluster = where[side]
        free = [name for _, name in sorted(clusters[cluster].get(kind, []))
                if name not in used and is_free(layout, name, ties[side])]
        if not free:
            fail("cluster %d has no free %s for %s" % (cluster, kind, role))
        taken[role] = free[0]
        used.add(free[0])

    def resolve(reference, side):
        kind, _, name = reference.partition(":")
        if kind == "tie":
            return ties[name or side]
        if kind == "new":
            return name
        if kind == "net":
            return NAMES.get(name, name)
        if kind == "qn":
            inst = taken.get(name, name)
            net = layout.pin_net.get((inst, "QN"))
            if not net:
                fail("%s has no QN net" % inst)
            return net
        fail("unknown net reference %s" % reference)

    # connections, starting from D0's
    pins_of = {name: list(net["pins"]) for name, net in layout.nets.items()}
    changed = set()

    def move(inst, pin, old, new):
        if old is not None:
            if (inst, pin) not in pins_of.get(old, []):
                fail("%s/%s is not on %s" % (inst, pin, old))
            pins_of[old].remove((inst, pin))
            changed.add(old)
        pins_of.setdefault(new, []).append((inst, pin))
        changed.add(new)

    records = []
    for role, side, kind, pins in roles:
        inst = taken[role]
        for pin, reference in pins.items():
            new = resolve(reference, side)
            old = layout.pin_net.get((inst, pin))
            if pin in OUTPUTS and old is not None:
                fail("output %s/%s already drives %s" % (inst, pin, old))
            if pin not in OUTPUTS and old != ties[side]:
                fail("input %s/%s is on %s, not on its tie net" % (inst, pin, old or "no net"))
            move(inst, pin, old, new)
            records.append({"kind": "spare", "role": role, "cluster": where[side], "cell": inst,
                            "master": layout.cells[inst][0], "pin": pin, "old_net": old or "", "new_net": new})

    for key, pin, old_reference, new_reference in MOVED:
        inst = NAMES[key]
        old = resolve(old_reference, "register")
        new = resolve(new_reference, "register")
        move(inst, pin, old, new)
        records.append({"kind": "moved", "role": key.lstrip("@"), "cluster": "", "cell": inst,
                        "master": layout.cells[inst][0], "pin": pin, "old_net": old, "new_net": new})

    # a net left with its driver alone is taken off, and its driver left free
    for net in sorted(changed):
        if net in layout.nets and all(pin in OUTPUTS for _, pin in pins_of[net]):
            records.append({"kind": "unloaded", "role": "", "cluster": "", "cell": pins_of[net][0][0]
                            if pins_of[net] else "", "master": "", "pin": "", "old_net": net, "new_net": ""})
            del pins_of[net]

    # every net that the change cuts or joins has no wire on M1
    for net in sorted(changed):
        if net in layout.nets:
            wires = layout.m1_wires(net)
            if wires:
                fail("%s has a wire on M1, which D1 may not change: %s" % (net, wires[0]))

    # patched DEF: changed nets lose their wires, new nets come last
    parts = []
    for name in layout.order:
        net = layout.nets[name]
        if name not in changed:
            parts.append(net["raw"])
        elif name in pins_of:
            parts.append(net_text(name, pins_of[name]))
    added = sorted(name for name in changed if name not in layout.nets)
    for name in added:
        parts.append(net_text(name, pins_of[name]))
    count = len(layout.order) - sum(1 for name in layout.order if name in changed and name not in pins_of) + len(added)
    head = layout.text[:layout.nets_start]
    head = re.sub(r"^NETS \d+ ;\n$", "NETS %d ;\n" % count, head, count=1, flags=re.M)
    if not head.endswith("NETS %d ;\n" % count):
        fail("the NETS count was not rewritten")
    with open(args.out, "w") as out:
        out.write(head + "".join(parts) + layout.text[layout.nets_end:])

    with open(args.changes, "w", newline="") as out:
        out.write("# D1 change list, written by eco/d1_eco.py from D0's final DEF. Do not edit.\n")
        writer = csv.DictWriter(out, fieldnames=["kind", "role", "cluster", "cell", "master", "pin", "old_net",
                                                 "new_net"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(records)
    with open(args.nets, "w") as out:
        out.write("".join(name + "\n" for name in sorted(n for n in changed if n in pins_of)))

    print("d1_eco.py: clusters %s, %d spares taken, %d pins moved, %d nets to route (%d new)" % (
        ", ".join("%s %d" % item for item in where.items()), len(taken), len(MOVED),
        sum(1 for n in changed if n in pins_of), len(added)))


if __name__ == "__main__":
    main()
