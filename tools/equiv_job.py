#!/usr/bin/env python3
# ----------------------------------------------------------------
# equiv_job.py  Inputs and job file of the equivalence check
# ----------------------------------------------------------------
"""Usage: equiv_job.py --netlist NET.v (--stages DIR | --golden GOLD.v) --folder DIR [--reset]

Lays out the folder that eqcheck runs in: in/netlist.v (a copy of the
layout netlist without the scan outputs, which the RTL ties low), the
synthesis stages as hints, and job.yaml. The reference in/reference.v is
written beforehand by 'gatesyn ref --remove-port scan_out', and its box
file serves both sides. With --golden the golden is another layout
netlist, copied the same way, in place of the reference. With --reset
both designs start from the two resets held for three ticks (mode reset)
instead of any power-up of the candidate (mode replace).
"""

import argparse
import os
import re
import shutil
import sys

REMOVED_PORTS = ["scan_out"]
CLOCKS = ["core_clk", "ring_clk"]
CONSTANTS = {"scan_en": 0}
RESETS = ["core_rst_n", "ring_rst_n"]
WALL_SECONDS = 1800


def strip_ports(text, top):
    """The top module of text with the removed ports turned into wires."""
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not match:
        sys.exit("equiv_job.py: no module %s" % top)
    ports = [p.strip() for p in match.group(1).split(",")]
    kept = [p for p in ports if p not in REMOVED_PORTS]
    if len(kept) != len(ports) - len(REMOVED_PORTS):
        sys.exit("equiv_job.py: the netlist lacks a port of %s" % " ".join(REMOVED_PORTS))
    head = "module %s (%s);" % (top, ",\n    ".join(kept))
    text = text[:match.start()] + head + text[match.end():]
    for port in REMOVED_PORTS:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit("equiv_job.py: no output declaration of %s" % port)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--golden")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", default=os.environ.get("TOP", "ymir_hzb"))
    parser.add_argument("--threads", default=os.environ.get("THREADS", "8"))
    parser.add_argument("--reset", action="store_true")
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    if not os.path.isfile(os.path.join(inputs, "reference.v")):
        sys.exit("equiv_job.py: no reference in %s" % inputs)

    if (args.stages is None) == (args.golden is None):
        sys.exit("equiv_job.py: give exactly one of --stages and --golden")
    with open(args.netlist) as source, open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(strip_ports(source.read(), args.top))
    golden = "in/reference.v"
    if args.golden:
        golden = "in/golden.v"
        with open(args.golden) as source, open(os.path.join(folder, golden), "w") as copy:
            copy.write(strip_ports(source.read(), args.top))
    else:
        shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    libraries = os.environ["CELL_LIBS"].split() + os.environ["MACRO_LIBS"].split()
    quoted = lambda items: "[%s]" % ", ".join("'%s'" % item for item in items)
    lines = [
        "input_paths:",
        "  - ['%s', 'in/reference.v.boxes']" % golden,
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(libraries),
    ] + ([
        "mode: reset",
        "reset: {%s}" % ", ".join("%s: 0" % port for port in RESETS),
        "reset_cycles: 3",
    ] if args.reset else [
        "mode: replace",
    ]) + ([] if args.golden else [
        "golden_x: free",
        "coarse_cells: true",
    ]) + [
        "clock: %s" % quoted(CLOCKS),
        # Two clocks: glitches and crossings are left to the crossing check
        "control_rule: off",
        "constants: {%s}" % ", ".join("%s: %d" % item for item in CONSTANTS.items()),
    ] + ([] if args.golden else ["hints: ['in/stages']"]) + [
        "threads: %s" % args.threads,
        "budget_wall_s: %d" % WALL_SECONDS,
        "report_json: report.json",
        "log_file: check.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print("equiv_job.py: job in %s" % folder)


if __name__ == "__main__":
    main()
