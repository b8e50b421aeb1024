#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_b0.py  Hold-buffer share and frozen registers of B0
# ----------------------------------------------------------------
"""Usage: check_b0.py [--a0 A0.def] --b0 B0.def --lef LEF... --lib LIB...

Fails if the hold buffers of A0 and B0 together (hold*, eco_hold*, and
B1's eco_b1_hold*) reach 8% of the cell area without macros, taps, fill
and decap, or if any flip-flop, latch or macro of A0 is missing, resized,
moved or turned in B0, or B0 has one that A0 lacks. B1 is checked the
same way against B0. Without --a0 it checks the hold-buffer
share of the one layout alone (the fast grade). Anything it cannot read
is a failure.
"""

import argparse
import gzip
import re
import sys

HOLD_SHARE = 0.08
HOLD_NAMES = re.compile(r"^(eco_(b1_)?)?hold")
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def lef_masters(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(str(error))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            if not size or not kind:
                raise Unreadable("%s: macro %s has no SIZE or CLASS" % (path, name))
            masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1), kind.group(2) or "")
    if not masters:
        raise Unreadable("no macros in the LEF files")
    return masters


def sequential_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(str(error))
        parts = re.split(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
        for name, body in zip(parts[1::2], parts[2::2]):
            if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
                cells.add(name)
    if not cells:
        raise Unreadable("no flip-flops or latches in the Liberty files")
    return cells


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable("%s: no COMPONENTS section" % path)
    found = {}
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"^- (\S+) (\S+)", entry)
        if not head:
            raise Unreadable("%s: unread component: %s" % (path, entry[:80]))
        place = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        found[head.group(1)] = (head.group(2), place.groups()[1:] if place else None)
    if len(found) != int(section.group(1)):
        raise Unreadable("%s: %d components read, %s declared" % (path, len(found), section.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer share and frozen registers of B0")
    parser.add_argument("--a0")
    parser.add_argument("--b0", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    args = parser.parse_args()

    try:
        masters = lef_masters(args.lef)
        sequential = sequential_cells(args.lib)
        a0 = components(args.a0) if args.a0 else None
        b0 = components(args.b0)
        for design, cells in (("A0", a0 or {}), ("B0", b0)):
            unknown = sorted({master for master, _ in cells.values() if master not in masters})
            if unknown:
                raise Unreadable("%s uses masters that no LEF has: %s" % (design, " ".join(unknown[:5])))
    except Unreadable as error:
        sys.exit("check_b0.py: %s" % error)

    faults = []

    # Hold-buffer share of the cell area
    area = hold_area = 0.0
    holds = {"A0": 0, "B0": 0}
    for name, (master, _) in b0.items():
        size, kind, _sub = masters[master]
        if kind == "BLOCK" or LEFT_OUT.match(master):
            continue
        area += size
        if HOLD_NAMES.match(name):
            hold_area += size
            holds["B0" if name.startswith("eco_") else "A0"] += 1
    if area <= 0:
        sys.exit("check_b0.py: no cell area in %s" % args.b0)
    share = hold_area / area
    if a0 is None:
        print("check_b0.py: hold buffers %d, %.1f of %.1f um2 (%.2f%%, under %.0f%%)"
              % (holds["A0"] + holds["B0"], hold_area, area, 100 * share, 100 * HOLD_SHARE))
    else:
        print("check_b0.py: hold buffers %d of A0 and %d of B0, %.1f of %.1f um2 (%.2f%%, under %.0f%%)"
              % (holds["A0"], holds["B0"], hold_area, area, 100 * share, 100 * HOLD_SHARE))
    if share >= HOLD_SHARE:
        faults.append("hold buffers take %.2f%% of the cell area, not under %.0f%%" % (100 * share, 100 * HOLD_SHARE))

    # Registers, latches and macros unmoved and unresized
    frozen = lambda master: master in sequential or masters[master][1] == "BLOCK"
    checked = 0
    for name, (master, place) in sorted((a0 or {}).items()):
        if not frozen(master):
            continue
        checked += 1
        if name not in b0:
            faults.append("%s (%s) is missing in B0" % (name, master))
            continue
        new_master, new_place = b0[name]
        if new_master != master:
            faults.append("%s is resized: %s in A0, %s in B0" % (name, master, new_master))
        if new_place != place:
            faults.append("%s is moved: %s in A0, %s in B0" % (name, " ".join(place or ["unplaced"]),
                                                               " ".join(new_place or ["unplaced"])))
    if a0 is not None:
        for name, (master, _) in sorted(b0.items()):
            if frozen(master) and name not in a0:
                faults.append("%s (%s) is new in B0" % (name, master))
        if checked == 0:
            sys.exit("check_b0.py: A0 has no registers or macros")
        print("check_b0.py: %d registers, latches and macros compared with A0" % checked)

    for fault in faults[:40]:
        print("check_b0.py: FAIL %s" % fault)
    if faults:
        sys.exit("check_b0.py: %d faults" % len(faults))
    print("check_b0.py: PASS")


if __name__ == "__main__":
    main()
