#!/usr/bin/env python3
# ----------------------------------------------------------------
# b1_changes.py  Cells, nets and layers changed between two layouts
# ----------------------------------------------------------------
"""Usage: b1_changes.py --start START.def --final FINAL.def [--placed N]

Compares the components and the routing of two DEF files of one design:
cells added, removed, resized and moved (fill and taps apart), nets whose
routing changed, and the routing layers on which wires or vias were added
or removed. Special nets are compared as a whole. --placed N adds the
share of changed cells against N placed cells. Fails on a file without
its COMPONENTS or NETS section.
"""

import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Refused(Exception):
    pass


def section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise Refused("%s: no %s section" % (path, name))
    return match.group(1)


def records(body):
    return [record.strip() for record in re.split(r"^\s*-\s+", body, flags=re.M) if record.strip()]


def read(path):
    text = open(path).read()
    components = {}
    for record in records(section(text, "COMPONENTS", path)):
        fields = record.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        components[fields[0]] = (fields[1], place.groups()[1:] if place else None)
    nets = {}
    layers = {}
    for record in records(section(text, "NETS", path)):
        name = record.split()[0]
        routing = record[record.find("+ ROUTED"):] if "+ ROUTED" in record else ""
        pieces = set()
        for piece in re.split(r"\+ ROUTED|\bNEW\b", routing):
            piece = " ".join(piece.replace(";", " ").split())
            if piece:
                pieces.add(piece)
        nets[name] = hashlib.sha1("\n".join(sorted(pieces)).encode()).hexdigest()
        layers[name] = pieces
    special = hashlib.sha1(section(text, "SPECIALNETS", path).encode()).hexdigest() \
        if re.search(r"^SPECIALNETS", text, re.M) else None
    return components, nets, layers, special


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--placed", type=int)
    args = parser.parse_args()
    try:
        start_cells, start_nets, start_pieces, start_special = read(args.start)
        final_cells, final_nets, final_pieces, final_special = read(args.final)
    except (OSError, Refused) as error:
        sys.exit("b1_changes.py: %s" % error)

    counts = {key: 0 for key in ("added", "removed", "resized", "moved",
                                 "fill_added", "fill_removed", "fill_resized", "fill_moved")}
    for name, (master, place) in final_cells.items():
        fill = "fill_" if FILL.match(master) else ""
        if name not in start_cells:
            counts[fill + "added"] += 1
            continue
        old_master, old_place = start_cells[name]
        if old_master != master:
            counts[("fill_" if FILL.match(old_master) else "") + "resized"] += 1
        if old_place != place:
            counts[fill + "moved"] += 1
    for name, (master, _) in start_cells.items():
        if name not in final_cells:
            counts[("fill_" if FILL.match(master) else "") + "removed"] += 1

    changed = [name for name in final_nets if start_nets.get(name) != final_nets[name]]
    gone = [name for name in start_nets if name not in final_nets]
    layers = {}
    for name in changed + gone:
        old = start_pieces.get(name, set())
        new = final_pieces.get(name, set())
        for piece in old ^ new:
            for layer in re.findall(r"\b(M\d+|V\d+)\b", piece):
                layers[layer] = layers.get(layer, 0) + 1
            via = re.search(r"\b(VIA\w*|\w*_via\w*)\b", piece, re.I)
            if via and not re.search(r"\bM\d+\b", piece):
                layers[via.group(1)] = layers.get(via.group(1), 0) + 1

    print("Changes of %s against %s" % (args.final, args.start))
    print()
    rows = [("cells added", counts["added"]), ("cells removed", counts["removed"]),
            ("cells resized", counts["resized"]), ("cells moved", counts["moved"]),
            ("fill and taps added", counts["fill_added"]), ("fill and taps removed", counts["fill_removed"]),
            ("fill and taps resized", counts["fill_resized"]), ("fill and taps moved", counts["fill_moved"]),
            ("nets routed again or new", len(changed)), ("nets removed", len(gone))]
    for label, value in rows:
        print("%-34s %8d" % (label, value))
    if args.placed:
        share = (counts["added"] + counts["removed"] + counts["resized"] + counts["moved"]) / args.placed
        print("%-34s %7.3f%%  (of %d placed cells)" % ("share changed", 100.0 * share, args.placed))
    print("%-34s %8s" % ("power and ground wiring", "same" if start_special == final_special else "changed"))
    print()
    print("Wire and via pieces added or removed, by layer")
    for layer in sorted(layers, key=lambda name: (len(name), name)):
        print("  %-32s %8d" % (layer, layers[layer]))


if __name__ == "__main__":
    main()
