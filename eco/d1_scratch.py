#!/usr/bin/env python3
# ----------------------------------------------------------------
# d1_scratch.py  Held wires for routing D1's nets, and the splice
# ----------------------------------------------------------------
"""Usage: d1_scratch.py hold --def PATCHED.def --nets NETS.txt --lef TECH.lef --out SCRATCH.def
       d1_scratch.py splice --def PATCHED.def --routed ROUTED.def --nets NETS.txt --start D0.def
                            --changes CHANGES.csv --out FINAL.def

The router moves neighbours of the nets that it routes, whatever their
wire type, so D1's nets are routed in a scratch layout in which every
other signal net is special, drawn as rectangles and vias that the router
can't move. hold writes that layout. splice copies the wires of the listed
nets from the routed scratch layout into the patched DEF, and fails unless
every other net of the result is D0's, text for text, and every net of D0
is there but those that the change list takes off.
"""

import argparse
import re
import sys

ROUTED_LAYERS = {"M2", "M3", "M4"}
ROUTED_VIAS = {"VIA12", "VIA23", "VIA34"}


def fail(message):
    sys.exit("d1_scratch.py: " + message)


def section(text, keyword):
    begin = re.search(r"^%s (\d+) ;\n" % keyword, text, re.M)
    end = re.search(r"^END %s\n" % keyword, text, re.M)
    if not begin or not end:
        fail("no %s section" % keyword)
    return begin, end


def nets_of(text):
    begin, end = section(text, "NETS")
    nets = {}
    order = []
    for match in re.finditer(r"^    - (\S+) (.*?;)\n", text[begin.end():end.start()], re.M | re.S):
        nets[match.group(1)] = match
        order.append(match.group(1))
    return begin, end, nets, order


def listed(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        fail("no nets listed in %s" % path)
    return [re.sub(r"([\[\]])", r"\\\1", name) for name in names]


# ================================================================
# Regular wiring as rectangles
# ================================================================
def layer_widths(lef_path):
    widths = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"]:
            layer = None
    return widths


def rule_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if match:
        for rule in re.finditer(r"^    - (\S+)\n(.*?)^    ;", match.group(1), re.M | re.S):
            rules[rule.group(1)] = {layer: int(width) for layer, width in
                                    re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2))}
    return rules


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"


def wire_shapes(body, widths, rule):
    """Rectangles (layer, x1, y1, x2, y2) and vias (via, x, y) of a net's
    regular wiring."""
    rects, vias = [], []
    if "+ ROUTED" not in body:
        return rects, vias
    routing = body.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.strip()
        match = re.match(r"(M\d+)\s+(TAPER\s+)?(.*)$", words, re.S)
        if not match:
            fail("unread routing statement: %s" % words[:80])
        layer, taper, rest = match.groups()
        width = widths[layer] if taper or layer not in rule else rule[layer]
        half = width // 2
        points = []
        x = y = None
        position = 0
        for point in re.finditer(POINT, rest):
            px = x if point.group(1) == "*" else int(point.group(1))
            py = y if point.group(2) == "*" else int(point.group(2))
            x, y = px, py
            points.append((x, y))
            position = point.end()
        tail = rest[position:].strip()
        if not points:
            fail("routing statement without a point: %s" % words[:80])
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                fail("diagonal segment: %s" % words[:80])
            rects.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        x, y = points[-1]
        if tail.startswith("RECT"):
            offsets = [int(value) for value in re.findall(r"-?\d+", tail)]
            if len(offsets) != 4:
                fail("unread patch: %s" % words[:80])
            rects.append((layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
        elif tail:
            via = tail.split()
            if len(via) != 1:
                fail("unread via: %s" % words[:80])
            vias.append((layer, via[0], x, y))
        elif len(points) == 1:
            fail("point without wire or via: %s" % words[:80])
    return rects, vias


def special_text(name, head, rects, vias):
    lines = ["    - %s %s" % (name, head.strip())]
    first = True
    for layer, via, x, y in vias:
        lines.append("      %s %s 0 ( %d %d ) %s" % ("+ ROUTED" if first else "NEW", layer, x, y, via))
        first = False
    for layer, x1, y1, x2, y2 in rects:
        lines.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
    return "\n".join(lines) + " ;\n"


def hold(args):
    text = open(args.def_path).read()
    widths = {layer: int(round(width * 1000)) for layer, width in layer_widths(args.lef).items()}
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    if units != 1000:
        fail("the DEF's units are %d, not 1000 a micron" % units)
    rules = rule_widths(text)
    routed = set(listed(args.nets))
    begin, end, nets, order = nets_of(text)
    missing = routed - set(nets)
    if missing:
        fail("listed nets not in the DEF: %s" % " ".join(sorted(missing)))

    kept, held = [], []
    for name in order:
        match = nets[name]
        if name in routed:
            kept.append(match.group(0))
            continue
        body = match.group(2)
        head = body.split("+ ROUTED")[0].rstrip().rstrip(";")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        rects, vias = wire_shapes(body, widths, rules[rule.group(1)] if rule else {})
        held.append(special_text(name, head, rects, vias))

    sbegin, send = section(text, "SPECIALNETS")
    specials = text[sbegin.end():send.start()]
    count = int(sbegin.group(1)) + len(held)
    out = (text[:sbegin.start()] + "SPECIALNETS %d ;\n" % count + specials + "".join(held) +
           text[send.start():begin.start()] + "NETS %d ;\n" % len(kept) + "".join(kept) + text[end.start():])
    open(args.out, "w").write(out)
    print("d1_scratch.py: %d nets held as special, %d left to route" % (len(held), len(kept)))


# ================================================================
# Splice
# ================================================================
def routing_of(match):
    body = match.group(2)
    if "+ ROUTED" not in body:
        return ""
    return "+ ROUTED" + body.split("+ ROUTED", 1)[1]


def splice(args):
    patched = open(args.def_path).read()
    routed_text = open(args.routed).read()
    start = open(args.start).read()
    names = listed(args.nets)
    removed = set()
    for line in open(args.changes):
        fields = line.rstrip("\n").split(",")
        if fields[0] == "unloaded":
            removed.add(re.sub(r"([\[\]])", r"\\\1", fields[6]))
    begin, end, nets, order = nets_of(patched)
    _, _, routed, _ = nets_of(routed_text)
    _, _, before, _ = nets_of(start)

    parts = []
    problems = []
    for name in order:
        match = nets[name]
        if name not in names:
            if name not in before or before[name].group(0) != match.group(0):
                problems.append("%s differs from D0's" % name)
            parts.append(match.group(0))
            continue
        if name not in routed:
            fail("%s is not in the routed layout" % name)
        wiring = routing_of(routed[name])
        pins = sorted(re.findall(r"\( \S+ \S+ \)", match.group(2).split(" + ")[0]))
        routed_pins = sorted(re.findall(r"\( \S+ \S+ \)", routed[name].group(2).split(" + ")[0]))
        if pins != routed_pins:
            fail("%s has other pins in the routed layout" % name)
        if len(pins) > 1 and not wiring:
            fail("%s was not routed" % name)
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", wiring))
        vias = set(re.findall(r"\) (VIA\w+)", wiring))
        # on M1 only a via onto a pin: a point followed by a via name
        wires_m1 = [statement for statement in re.split(r"\bNEW\b|\+ ROUTED", wiring)
                    if statement.strip().startswith("M1 ")
                    and not re.fullmatch(r"M1 \( -?\d+ -?\d+ \) VIA\w+\s*;?", statement.strip())]
        if layers - ROUTED_LAYERS - {"M1"} or vias - ROUTED_VIAS or wires_m1:
            problems.append("%s uses %s" % (name, " ".join(sorted((layers - ROUTED_LAYERS - {"M1"}) |
                                                                  (vias - ROUTED_VIAS))) or "a wire on M1"))
        head = match.group(2).split("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
        if wiring:
            parts.append("    - %s %s\n      %s\n" % (name, head, wiring.rstrip("\n")))
        else:
            parts.append("    - %s %s ;\n" % (name, head))
    for name in before:
        if name not in nets and name not in names and name not in removed:
            problems.append("%s of D0 is missing" % name)
    if problems:
        fail("; ".join(problems[:10]) + (" and %d more" % (len(problems) - 10) if len(problems) > 10 else ""))

    out = patched[:begin.end()] + "".join(parts) + patched[end.start():]
    head_before = start[:section(start, "NETS")[0].start()]
    head_after = out[:begin.start()]
    if head_before != head_after:
        fail("the DEF differs from D0's ahead of the NETS section")
    open(args.out, "w").write(out)
    print("d1_scratch.py: %d nets spliced, %d nets kept as D0 has them" % (len(names), len(order) - len(names)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--routed")
    parser.add_argument("--start")
    parser.add_argument("--changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "hold":
        if not args.lef:
            fail("hold needs --lef")
        hold(args)
    else:
        if not args.routed or not args.start or not args.changes:
            fail("splice needs --routed, --start and --changes")
        splice(args)


if __name__ == "__main__":
    main()
