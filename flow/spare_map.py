#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_map.py  Spare-cell map of a layout for metal fixes
# ----------------------------------------------------------------
"""Usage: spare_map.py --def FINAL.def --out MAP.csv [--used CHANGES.csv]

One row a spare cell: its cluster, instance, master, lower-left corner
and orientation, the tie net that holds its inputs (a flop's D), and for
a flop its clock port, chain and place in the chain. A metal-only fix
may change V1 and the layers above it, so the map is refused where a
signal net has a wire on M1, where the layout has no spare cell, or
where a spare cell is unplaced, tied twice or off its chain. With --used,
the map of a later stepping marks each spare that the change list takes
with its role, and such a spare must have left its tie net, every other
spare must still be on one.
"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as check  # noqa: E402

TIE_PINS = {"A", "A1", "A2", "B", "B1", "B2", "C", "D", "L"}


def m1_wires(path):
    """Signal nets with a wire or a shape on M1. A point on M1 followed by
    a via name is the via onto a pin and is no wire."""
    found = set()
    section, statement = False, ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not section:
                section = bool(re.match(r"^NETS\s+\d+\s*;", stripped))
                continue
            if stripped.startswith("END NETS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words, statement = statement.split(), ""
            for i, word in enumerate(words):
                if word != "M1" or i + 1 >= len(words) or words[i + 1] != "(":
                    continue
                close = words.index(")", i + 1)
                if close + 1 < len(words) and words[close + 1] in ("(", "RECT"):
                    found.add(words[1].replace("\\", ""))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used")
    args = parser.parse_args()

    used = {}
    if args.used:
        with open(args.used) as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                if row["kind"] == "spare":
                    used[row["cell"]] = row["role"]
        if not used:
            sys.exit("spare_map.py: %s takes no spare" % args.used)

    design = check.read_def(args.def_file)
    wires = m1_wires(args.def_file)
    if wires:
        sys.exit("spare_map.py: %d signal nets have wires on M1, such as %s" % (len(wires), sorted(wires)[0]))

    chains = check.Chains(design)
    place_in_chain = {}
    for k in range(check.CHAINS):
        traced = chains.trace(k)
        if traced is None or not traced[1]:
            sys.exit("spare_map.py: scan chain %d does not lead from its input to its output" % k)
        for position, flop in enumerate(traced[0]):
            place_in_chain[flop] = (k, position)

    ties = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if check.SPARE.match(inst) and pin in TIE_PINS:
                ties.setdefault(inst, set()).add(net)

    rows = []
    for name, (master, place) in design.components.items():
        match = check.SPARE.match(name)
        if not match:
            continue
        if place is None:
            sys.exit("spare_map.py: %s is not placed" % name)
        nets = sorted(ties.get(name, ()))
        if name in used:
            tie_nets = [net for net in nets if net.endswith("_tie_net")]
            if tie_nets:
                sys.exit("spare_map.py: %s is taken as %s but still on %s" % (name, used[name], tie_nets[0]))
            nets = [""]
        elif len(nets) != 1:
            sys.exit("spare_map.py: %s has %d tie nets (%s)" % (name, len(nets), " ".join(nets)))
        clock = chain = position = ""
        if name in chains.flops:
            if name not in place_in_chain:
                sys.exit("spare_map.py: spare flop %s is on no chain" % name)
            clock = chains.clock(name) or ""
            chain, position = place_in_chain[name]
        rows.append((int(match.group(1)), name, master, place[0], place[1], place[2], nets[0], clock, chain, position))
    missing = sorted(set(used) - {row[1] for row in rows})
    if missing:
        sys.exit("spare_map.py: the change list takes %s, which is no spare of the layout" % missing[0])
    if not rows:
        sys.exit("spare_map.py: no spare cell in %s" % args.def_file)
    rows.sort(key=lambda row: (row[0], row[1]))

    with open(args.out, "w", newline="") as handle:
        handle.write("# Spare cells of the layout, generated by flow/spare_map.py from the final DEF. Do not edit.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["cluster", "cell", "master", "x_um", "y_um", "orient", "tie_net", "clock", "chain", "position"] +
                        (["used_as"] if args.used else []))
        for cluster, name, master, x, y, orient, net, clock, chain, position in rows:
            writer.writerow([cluster, name, master, "%.3f" % x, "%.3f" % y, orient, net, clock, chain, position] +
                            ([used.get(name, "")] if args.used else []))
    print("spare_map.py: %d spare cells in %d clusters, %d taken, no signal wire on M1" % (
        len(rows), len({row[0] for row in rows}), len(used)))


if __name__ == "__main__":
    main()
