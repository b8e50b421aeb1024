#!/usr/bin/env python3
# ----------------------------------------------------------------
# floorplan.py  Outline, macro row and pin plan of ymir_hzb
# ----------------------------------------------------------------
"""Writes the Tcl fragment that the floorplan stage sources.

Usage: floorplan.py --netlist NET.v --lef FILE... --out FRAGMENT.tcl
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
# Outline
# ================================================================
# Cells and taps of about 7,800 um2 (50,000 cells) and macros of
# 7,270 um2 at 47% utilization need a core of about 32,100 um2. As a
# 6:1 strip that is 440 x 73 um: 8148 sites by 270 rows.
UTILIZATION = 0.47
UTILIZATION_TOLERANCE = 0.04
CORE_SITES = 8148
CORE_ROWS = 270
CORE_MARGIN = 1.08              # die edge to core, four rows
CORE_WIDTH = round(CORE_SITES * SITE_WIDTH, 3)
CORE_HEIGHT = round(CORE_ROWS * ROW_HEIGHT, 3)
DIE_WIDTH = round(CORE_WIDTH + 2 * CORE_MARGIN, 3)
DIE_HEIGHT = round(CORE_HEIGHT + 2 * CORE_MARGIN, 3)

# ================================================================
# Macros
# ================================================================
# Keep-out around every macro, free of rows and cells
HALO = 2.0

# The south band holds the AXI4 registers, so the macro row starts above it.
# Macro edges lie on multiples of 2.16 um, where rows (0.27) and M4 tracks
# (0.048) meet, so the pins of a turned macro sit on M4 tracks.
MACRO_Y_STEP = 2.16
MACRO_ROW_Y = 16.2
LINE_CHANNEL = 4.0              # between line banks: halos only
TAG_SPACING = 4.0

# Turned so that the pins (west edge as drawn) face south. MXR90 puts the
# address pins at the east end, R90 at the west end, so both face the tags.
FACING_EAST = "MXR90"
FACING_WEST = "R90"

# ================================================================
# Pins
# ================================================================
PIN_CORNER_KEEP = 3.0           # no pin this close to a corner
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
    line_w, line_h = sizes["fakeram_256x128"][1], sizes["fakeram_256x128"][0]
    tag_w, tag_h = sizes["fakeram7_64x21"][1], sizes["fakeram7_64x21"][0]
    row_w, row_h = sizes["fakeram_256x64"][1], sizes["fakeram_256x64"][0]

    plan = []
    line_x = [0.0, line_w + LINE_CHANNEL,
              CORE_WIDTH - 2 * line_w - LINE_CHANNEL, CORE_WIDTH - line_w]
    for bank, x in enumerate(line_x):
        orient = FACING_EAST if bank < 2 else FACING_WEST
        plan.append(("u_line%d" % bank, x, MACRO_ROW_Y, orient, line_w, line_h))

    # Tag cluster in the middle of the row, bottoms level with the banks
    cluster = 4 * tag_w + 3 * TAG_SPACING
    tag_x = (line_x[1] + line_w + line_x[2]) / 2 - cluster / 2
    for way in range(4):
        orient = FACING_EAST if way < 2 else FACING_WEST
        plan.append(("u_tag%d" % way, tag_x + way * (tag_w + TAG_SPACING), MACRO_ROW_Y, orient, tag_w, tag_h))

    # Row store in the north band, flush with the core's north edge
    store_y = CORE_HEIGHT - row_h
    store_x = NORTH_PIN_SPAN[1] + 20.0
    for bank in range(2):
        plan.append(("u_row%d" % bank, store_x + bank * (row_w + LINE_CHANNEL), store_y, FACING_WEST, row_w, row_h))

    placed = []
    for name, x, y, orient, w, h in plan:
        x, y = CORE_MARGIN + x, CORE_MARGIN + y
        placed.append((name, on_track(x, orient, w), round(y - y % MACRO_Y_STEP, 3), orient, w, h))
    return placed


def on_track(x, orient, width):
    """Macro origin nearest x, inside the core, with the pin centres on M5 tracks.

    As drawn, every pin centre lies 0.012 um above a multiple of 0.048 um,
    as the M4 tracks do. MXR90 maps drawn y to x, and R90 to width - y.
    """
    _, offset, pitch = TRACKS["M5"]
    residue = 0.0 if orient == "MXR90" else (offset - (width - 0.012)) % pitch
    below = x - ((x - residue) % pitch)
    low, high = CORE_MARGIN, CORE_MARGIN + CORE_WIDTH
    inside = [c for c in (below, below + pitch) if c >= low - 1e-9 and c + width <= high + 1e-9]
    if not inside:
        sys.exit("floorplan.py: no track position for a macro at %.3f" % x)
    return round(min(inside, key=lambda c: abs(c - x)), 3)


def spread(names, start, end, layer):
    """Evenly spaced track positions from start to end, in order."""
    _, offset, pitch = TRACKS[layer]
    if len(names) == 1:
        return [(names[0], snap((start + end) / 2, pitch, offset))]
    step = (end - start) / (len(names) - 1)
    if step < 2 * pitch:
        sys.exit("floorplan.py: %d pins do not fit between %.1f and %.1f on %s" % (len(names), start, end, layer))
    return [(name, snap(start + i * step, pitch, offset)) for i, name in enumerate(names)]


def pin_plan(ports):
    widths = {name: width for name, _, width in ports}
    pins = []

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
    for name, x in spread(south, PIN_CORNER_KEEP, DIE_WIDTH - PIN_CORNER_KEEP, layer):
        pins.append((name, "south", layer, x, 0.0))

    layer = SIDE_LAYERS["north"][0]
    north = expand(NORTH_PORTS, ports)
    for name, x in spread(north, CORE_MARGIN + NORTH_PIN_SPAN[0], CORE_MARGIN + NORTH_PIN_SPAN[1], layer):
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
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    ports = read_ports(args.netlist, args.top)
    macros = macro_plan(sizes)
    pins = pin_plan(ports)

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
