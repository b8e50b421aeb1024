#!/usr/bin/env python3
# ----------------------------------------------------------------
# floorplan.py  Outline, macro row and pin plan of ymir_hzb
# ----------------------------------------------------------------
"""Writes the Tcl fragment that the floorplan stage sources.

Usage: floorplan.py --netlist NET.v --lef FILE... --out FRAGMENT.tcl [--outline LEVEL]
"""

import argparse
import re
import sys

# ================================================================
# Grid of the kit
# ================================================================
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TRACKS = {                      # layer: (direction, offset, pitch)
    "M4": ("horizontal", 0.012, 0.048),
    "M5": ("vertical",   0.012, 0.048),
    "M6": ("horizontal", 0.016, 0.064),
    "M7": ("vertical",   0.016, 0.064),
}

# ================================================================
# Outlines
# ================================================================
# Every level has the same height: the line banks stand upright and are
# 84 um tall, so the core is 312 rows. The width follows the level's
# utilization target, counted over the core (cells, taps, spares, macros).
#
# A0: sized from the first synthesis of the real RTL (EVAL_LANES = 1):
# 9,741 um2 of cells, 1,397 um2 more once the 19,160 flops are scan
# flops, about 190 um2 of taps, and 7,269 um2 of macros (LEF outlines).
# At 47% that needs 39,570 um2, and at 6:1 the core is 505 x 84 um (9360
# sites, 42,578 um2). The placed design measured 19,650 um2, 46% of it.
#
# D0: the derivative's shorter strip. A0's placed 19,650 um2 plus about
# 1% of spare cells at 60% is about 394 um of core (7294 sites, 33,181
# um2), and the die, 396.0 x 86.4 um, is 34,218 um2.
OUTLINES = {                    # level: (core sites, utilization, tolerance)
    "a0": (9360, 0.47, 0.04),
    "d0": (7294, 0.60, 0.03),
}
CORE_ROWS = 312
CORE_MARGIN = 1.08              # die edge to core, four rows
CORE_HEIGHT = round(CORE_ROWS * ROW_HEIGHT, 3)
DIE_HEIGHT = round(CORE_HEIGHT + 2 * CORE_MARGIN, 3)


def use_outline(level):
    """Set the module's outline figures to those of a level."""
    global OUTLINE, CORE_SITES, UTILIZATION, UTILIZATION_TOLERANCE, CORE_WIDTH, DIE_WIDTH
    if level not in OUTLINES:
        sys.exit("floorplan.py: no outline %s" % level)
    OUTLINE = level
    CORE_SITES, UTILIZATION, UTILIZATION_TOLERANCE = OUTLINES[level]
    CORE_WIDTH = round(CORE_SITES * SITE_WIDTH, 3)
    DIE_WIDTH = round(CORE_WIDTH + 2 * CORE_MARGIN, 3)


use_outline("a0")

# ================================================================
# Macros
# ================================================================
# Keep-out around every macro, free of rows and cells
HALO = 2.0

# The south band holds the AXI4 registers, so the tags start above it.
# Tag and row store edges lie on multiples of 2.16 um, where rows (0.27)
# and M4 tracks (0.048) meet, so their pins sit on M4 tracks.
MACRO_Y_STEP = 2.16
MACRO_ROW_Y = 16.2
M4_OFFSET, M4_PITCH = 0.012, 0.048
PIN_CENTRE = 0.060              # lowest signal pin's centre above the drawn bottom
END_CHANNEL = 16.0              # core edge to the outer line banks: ring node and side ports
LINE_PIN_CHANNEL = 8.0          # outer bank's pins to the inner bank's back
TAG_SPACING = 8.0               # between tags: their pins and compare logic
STORE_CHANNEL = 10.0            # between the row store banks' pins

# Every fakeram stands upright, with its M4 pins on a west or east edge,
# where M4 reaches them along its own direction. Turned by 90 degrees, a
# pin would face a south edge, where M4 can only arrive across its
# direction: every via onto it then overlaps the macro's M4 obstruction
# or comes within 0.072 um of its M4 supply pins.
PINS_WEST = "R0"
PINS_EAST = "MY"

# The line banks stand the full height of the core. Flipped top to bottom,
# their address pins lie at the south end, level with the tags, and their
# read data at the north end, toward the north band.
LINE_PINS_EAST = "R180"
LINE_PINS_WEST = "MX"

# ================================================================
# Pins
# ================================================================
PIN_CORNER_KEEP = 3.0           # no pin this close to a corner
BANK_PIN_KEEP = 1.0             # beyond a line bank's keep-out
SIDE_LAYERS = {"south": ["M5"], "north": ["M5"], "west": ["M6"], "east": ["M6"]}

AXI_CONTROLS = [                # mid-edge, one channel after another
    "axi_arvalid", "axi_arready", "axi_araddr", "axi_arid", "axi_arlen", "axi_arsize",
    "axi_rvalid", "axi_rready", "axi_rid", "axi_rresp",
    "axi_awvalid", "axi_awready", "axi_awaddr",
    "axi_wvalid", "axi_wready",
    "axi_bvalid", "axi_bready", "axi_bresp",
]
WEST_PORTS = ["scan_in", "scan_en", "core_rst_n", "core_clk", "ring_clk", "ring_rst_n",
              "ring_in_valid", "ring_in_data"]
EAST_PORTS = ["ring_out_valid", "ring_out_data", "scan_out"]
NORTH_PORTS = ["rop_cmd_valid", "rop_cmd_ready", "rop_cmd_desc",
               "rop_done_valid", "rop_done_ready", "rop_done_status"]

# Side of every port, by prefix; check_floorplan.py holds the layout to it
SIDES = [
    ("axi_", "south"),
    ("rop_", "north"),
    ("ring_out_", "east"),
    ("scan_out", "east"),
    ("ring_in_", "west"),
    ("scan_in", "west"),
    ("scan_en", "west"),
    ("core_clk", "west"),
    ("ring_clk", "west"),
    ("core_rst_n", "west"),
    ("ring_rst_n", "west"),
]

# West and east pins stay in the north band, clear of the macro row
SIDE_PIN_BAND = (36.0, CORE_HEIGHT - 1.0)
NORTH_PIN_SPAN = (40.0, 250.0)


def side_of(port):
    for prefix, side in SIDES:
        if port.startswith(prefix):
            return side
    return None


def snap(value, step, offset=0.0):
    return round(offset + round((value - offset) / step) * step, 3)


def read_ports(netlist, top):
    """Ports of the top module as (name, direction, width), in order."""
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit("floorplan.py: no module %s in %s" % (top, netlist))
    body = match.group(2)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((name.strip(), direction, width))
    return ports


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_masters(netlist, top):
    """Master of every instance of the top, from the structural netlist."""
    masters = {}
    text = open(netlist).read()
    body = re.search(r"\bmodule\s+%s\s*\(.*?\bendmodule" % re.escape(top), text, re.S).group(0)
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[name.lstrip("\\")] = master
    return masters


def bits(name, width):
    return [name] if width == 1 else ["%s[%d]" % (name, i) for i in range(width)]


def expand(groups, ports):
    widths = {name: width for name, _, width in ports}
    names = []
    for group in groups:
        if group not in widths:
            sys.exit("floorplan.py: the netlist has no port %s" % group)
        names += bits(group, widths[group])
    return names


# ================================================================
# Plan
# ================================================================
def macro_plan(sizes):
    """Macro origins, in die coordinates, with their orientation and size."""
    line_w, line_h = sizes["fakeram_256x128"]
    tag_w, tag_h = sizes["fakeram7_64x21"]
    row_w, row_h = sizes["fakeram_256x64"]

    # Tag cluster in the middle of the row, with room for the compare
    # logic beside its pins
    cluster = 4 * tag_w + 3 * TAG_SPACING
    tag_x = CORE_WIDTH / 2 - cluster / 2

    # The line banks stand in pairs near the ends of the strip, pins toward
    # the tags. A bank fills the core's height, and over it only M6 runs
    # east to west, so no other traffic along the strip has to cross one.
    plan = []
    pair = 2 * line_w + LINE_PIN_CHANNEL
    line_x = [END_CHANNEL, END_CHANNEL + line_w + LINE_PIN_CHANNEL,
              CORE_WIDTH - END_CHANNEL - pair, CORE_WIDTH - END_CHANNEL - line_w]
    for bank, x in enumerate(line_x):
        orient = LINE_PINS_EAST if bank < 2 else LINE_PINS_WEST
        plan.append(("u_line%d" % bank, x, 0.0, orient, line_w, line_h))

    # Bottoms level with the banks, the pins of each pair facing each
    # other across the channel that holds their compare logic
    for way in range(4):
        orient = PINS_EAST if way % 2 == 0 else PINS_WEST
        plan.append(("u_tag%d" % way, tag_x + way * (tag_w + TAG_SPACING), MACRO_ROW_Y, orient, tag_w, tag_h))

    # Row store in the north band, flush with the core's north edge, east
    # of the ROP pins where the merger lands, pins facing each other
    store_y = CORE_HEIGHT - row_h
    store_x = NORTH_PIN_SPAN[1] + 20.0
    for bank in range(2):
        orient = PINS_EAST if bank == 0 else PINS_WEST
        plan.append(("u_row%d" % bank, store_x + bank * (row_w + STORE_CHANNEL), store_y, orient, row_w, row_h))

    placed = []
    for name, x, y, orient, w, h in plan:
        x, y = CORE_MARGIN + x, CORE_MARGIN + y
        y = round(y - y % MACRO_Y_STEP, 3) if y > CORE_MARGIN else on_m4_track(y, orient, h)
        placed.append((name, on_site(x), y, orient, w, h))
    return placed


def on_m4_track(y, orient, height):
    """Lowest macro origin from y up with the pin centres on M4 tracks.

    As drawn, every pin centre lies 0.060 um above a multiple of 0.288 um.
    MX and R180 map drawn y to height - y.
    """
    centre = PIN_CENTRE if orient in (PINS_WEST, PINS_EAST) else height - PIN_CENTRE
    nm = lambda value: int(round(value * 1000))
    residue = (nm(M4_OFFSET) - nm(centre)) % nm(M4_PITCH)
    return (nm(y) + (residue - nm(y)) % nm(M4_PITCH)) / 1000


def on_site(x):
    """Macro origin at or below x on the site grid."""
    return round(x - (x - CORE_MARGIN) % SITE_WIDTH, 3)


def spread(names, start, end, layer, keep_out=()):
    """Evenly spaced track positions from start to end, in order, skipping
    the spans in keep_out."""
    _, offset, pitch = TRACKS[layer]
    if len(names) == 1:
        return [(names[0], snap((start + end) / 2, pitch, offset))]
    spans = []
    low = start
    for left, right in sorted(keep_out):
        if right <= low or left >= end:
            continue
        if left > low:
            spans.append((low, left))
        low = max(low, right)
    if low < end:
        spans.append((low, end))
    length = sum(right - left for left, right in spans)
    step = length / (len(names) - 1)
    if step < 2 * pitch:
        sys.exit("floorplan.py: %d pins do not fit between %.1f and %.1f on %s" % (len(names), start, end, layer))
    placed = []
    for i, name in enumerate(names):
        along = i * step
        for left, right in spans:
            if along <= right - left + 1e-9:
                placed.append((name, snap(left + along, pitch, offset)))
                break
            along -= right - left
    return placed


def pin_plan(ports, macros):
    widths = {name: width for name, _, width in ports}
    pins = []

    # No south or north pin under a pair of line banks or the channel
    # between them: a bank covers the core's whole height and blocks M1 to
    # M4, so a pin there can only leave sideways along the core's edge,
    # which overflowed in run 4, and the channel holds the banks' own pins
    banks = sorted((x, x + w) for name, x, y, orient, w, h in macros if name.startswith("u_line"))
    under_banks = [(banks[k][0] - HALO - BANK_PIN_KEEP, banks[k + 1][1] + HALO + BANK_PIN_KEEP)
                   for k in (0, 2)]

    # South: read and write data in bit order, each strobe after its byte,
    # channel controls in the middle
    data = []
    for k in range(widths["axi_rdata"]):
        data += ["axi_rdata[%d]" % k, "axi_wdata[%d]" % k]
        if k % 8 == 7:
            data.append("axi_wstrb[%d]" % (k // 8))
    half = len(data) // 2
    south = data[:half] + expand(AXI_CONTROLS, ports) + data[half:]
    layer = SIDE_LAYERS["south"][0]
    for name, x in spread(south, PIN_CORNER_KEEP, DIE_WIDTH - PIN_CORNER_KEEP, layer, under_banks):
        pins.append((name, "south", layer, x, 0.0))

    layer = SIDE_LAYERS["north"][0]
    north = expand(NORTH_PORTS, ports)
    for name, x in spread(north, CORE_MARGIN + NORTH_PIN_SPAN[0], CORE_MARGIN + NORTH_PIN_SPAN[1], layer, under_banks):
        pins.append((name, "north", layer, x, DIE_HEIGHT))

    low, high = (CORE_MARGIN + SIDE_PIN_BAND[0], CORE_MARGIN + SIDE_PIN_BAND[1])
    layer = SIDE_LAYERS["west"][0]
    for name, y in spread(expand(WEST_PORTS, ports), low, high, layer):
        pins.append((name, "west", layer, 0.0, y))
    layer = SIDE_LAYERS["east"][0]
    for name, y in spread(expand(EAST_PORTS, ports), low, high, layer):
        pins.append((name, "east", layer, DIE_WIDTH, y))

    planned = {pin[0] for pin in pins}
    every = {bit for name, _, width in ports for bit in bits(name, width)}
    if planned != every:
        sys.exit("floorplan.py: ports without a place: %s" % " ".join(sorted(every - planned)))
    for name, side, *_ in pins:
        if side_of(name) != side:
            sys.exit("floorplan.py: %s planned on the %s edge" % (name, side))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ymir_hzb")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline", default="a0", choices=sorted(OUTLINES))
    args = parser.parse_args()
    use_outline(args.outline)

    sizes = read_lef_sizes(args.lef)
    ports = read_ports(args.netlist, args.top)
    macros = macro_plan(sizes)
    pins = pin_plan(ports, macros)

    # Expected utilization, before taps, scan and repair
    masters = read_masters(args.netlist, args.top)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in masters.values() if m in sizes and not m.startswith("fakeram"))
    macro_area = sum(w * h for *_, w, h in macros)
    core_area = CORE_WIDTH * CORE_HEIGHT

    with open(args.out, "w") as out:
        out.write("# Written by flow/floorplan.py\n")
        out.write("# Synthesized cells %.0f um2, macros %.0f um2, core %.0f um2: %.1f%% before taps, scan and repair\n\n"
                  % (cell_area, macro_area, core_area, 100 * (cell_area + macro_area) / core_area))
        out.write("set die_area  {0 0 %.3f %.3f}\n" % (DIE_WIDTH, DIE_HEIGHT))
        out.write("set core_area {%.3f %.3f %.3f %.3f}\n" % (CORE_MARGIN, CORE_MARGIN,
                  CORE_MARGIN + CORE_WIDTH, CORE_MARGIN + CORE_HEIGHT))
        out.write("set macro_halo %.3f\n\n" % HALO)
        out.write("set macro_plan {\n")
        for name, x, y, orient, *_ in macros:
            out.write("    {%-8s %8.3f %7.3f %s}\n" % (name, x, y, orient))
        out.write("}\n\n")
        out.write("set pin_plan {\n")
        for name, side, layer, x, y in pins:
            out.write("    {%-20s %s %9.3f %7.3f}\n" % (name, layer, x, y))
        out.write("}\n")
    print("floorplan.py: %d macros, %d pins, %.1f%% of the core before taps, scan and repair"
          % (len(macros), len(pins), 100 * (cell_area + macro_area) / core_area))


if __name__ == "__main__":
    main()
