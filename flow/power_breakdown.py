#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_breakdown.py  Workload power by class, unit and clock gate
# ----------------------------------------------------------------
"""Sum the sign-off's instance power by cell class and by unit, and
measure clock-gate coverage from the workload's activity."""

import argparse
import collections
import re
import sys
import tomllib

REGISTER = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")


class BadInput(Exception):
    pass


# ================================================================
# Readers
# ================================================================
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BadInput(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BadInput(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise BadInput(f"{path}:{number}: not a number") from None
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise BadInput(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            found = ACTIVITY.match(line)
            if not found:
                raise BadInput(f"{path}:{number}: unparsed activity line")
            name = re.sub(r"\\(.)", r"\1", found[1])
            activity[name] = (float(found[2]), float(found[3]))
    if not activity:
        raise BadInput(f"{path}: no activity")
    return activity


def read_def(path):
    masters = {}
    nets = {}
    clock_nets = set()
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                current = None
                continue
            if section == "components" and text.startswith("- "):
                fields = text.split()
                masters[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    current = nets.setdefault(name, [])
                    text = text[2 + len(text.split()[1]):]
                    in_pins = True
                if current is None:
                    continue
                pins, plus, _ = text.partition("+ ")
                if in_pins:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins):
                        if inst != "PIN":
                            current.append((inst.replace("\\", ""), pin))
                if plus:
                    in_pins = False
                if re.search(r"\+ USE CLOCK\b", text):
                    clock_nets.add(name)
                if text.endswith(";"):
                    current = None
    if not masters or not nets:
        raise BadInput(f"{path}: no COMPONENTS or NETS section")
    return masters, nets, clock_nets


# ================================================================
# Classes and units
# ================================================================
def vt_of(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return "other"


def unit_of(name):
    if "." not in name:
        return None
    return name.split(".")[0]


def clock_structure(masters, nets, clock_nets):
    """Drivers, sinks and gate of every register on core_clk's tree."""
    driver = {}
    sinks = collections.defaultdict(list)
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net
    for net in clock_nets:
        for inst, pin in nets[net]:
            if pin in ("Y", "GCLK"):
                driver[net] = inst
            else:
                sinks[net].append((inst, pin))
    gate_of = {}
    for inst, pins in pins_of.items():
        master = masters.get(inst, "")
        if not (REGISTER.match(master) or GATE.match(master) or master.startswith("fakeram")):
            continue
        net = pins.get("CLK", pins.get("clk"))
        seen = 0
        gate = None
        while net in driver and seen < 64:
            source = driver[net]
            if GATE.match(masters.get(source, "")):
                gate = source
                break
            net = pins_of[source].get("A")
            seen += 1
        gate_of[inst] = gate
    return driver, sinks, pins_of, gate_of


def classify(name, cell, clock_drivers, gate_of):
    if cell.startswith("fakeram"):
        return "macro"
    if GATE.match(cell):
        return "clock gate"
    if name in clock_drivers:
        return "clock buffer"
    if REGISTER.match(cell):
        return "flip-flop, gated" if gate_of.get(name) else "flip-flop, free"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP", "TIE")):
        return "filler, tap, tie"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(("rebuffer", "load_slew", "input", "output", "split", "scan", "eco_slew")):
        return "repair buffer " + vt_of(cell)
    return "logic " + vt_of(cell)


def attribute_units(rows, nets, pins_of, clock_nets, clock_drivers, sinks):
    unit = {name: unit_of(name) for name in rows}
    unit = {name: (value if value != "hold" else None) for name, value in unit.items()}

    # Clock buffers take the unit that most of their sinks belong to
    def clock_unit(inst, depth=0):
        if unit.get(inst) or depth > 64:
            return unit.get(inst)
        votes = collections.Counter()
        for pin, net in pins_of[inst].items():
            if pin in ("Y", "GCLK") and net in clock_nets:
                for sink, _ in sinks[net]:
                    found = clock_unit(sink, depth + 1)
                    if found:
                        votes[found] += 1
        unit[inst] = votes.most_common(1)[0][0] if votes else None
        return unit[inst]

    for inst in clock_drivers:
        clock_unit(inst)

    # Other cells take the most common unit among their neighbours
    for _ in range(12):
        changed = 0
        for name in rows:
            if unit.get(name):
                continue
            votes = collections.Counter()
            for pin, net in pins_of.get(name, {}).items():
                if net in clock_nets or len(nets[net]) > 40:
                    continue
                for other, _ in nets[net]:
                    if other != name and unit.get(other):
                        votes[unit[other]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return {name: unit.get(name) or "(no signal neighbour)" for name in rows}


# ================================================================
# Report
# ================================================================
def table(title, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(header))))
    lines += [rule, ""]
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--expect-mw", type=float, help="sign-off total to reproduce")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--groups", type=int, default=25)
    arguments = parser.parse_args()

    try:
        rows = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        masters, nets, clock_nets = read_def(arguments.def_file)
        with open(arguments.limits, "rb") as handle:
            fixed = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, BadInput, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power_breakdown: {error}")

    if set(rows) - set(masters):
        sys.exit(f"power_breakdown: {len(set(rows) - set(masters))} instances of the power table are not in the DEF")
    if arguments.clock not in activity:
        sys.exit(f"power_breakdown: no activity for the clock {arguments.clock}")
    clock_rate = activity[arguments.clock][0]

    driver, sinks, pins_of, gate_of = clock_structure(masters, nets, clock_nets)
    clock_drivers = set(driver.values())
    classes = {name: classify(name, row[0], clock_drivers, gate_of) for name, row in rows.items()}
    units = attribute_units(rows, nets, pins_of, clock_nets, clock_drivers, sinks)
    units = {name: "(fill, taps, ties)" if classes[name] == "filler, tap, tie" else unit for name, unit in units.items()}

    # Fixed macro power is added per instance, as the sign-off does
    extra = {name: fixed[row[0]] / 1e3 for name, row in rows.items() if row[0] in fixed}
    total = sum(row[4] for row in rows.values()) + sum(extra.values())
    out = []
    out.append(f"Total {total * 1e3:.3f} mW: instance power {sum(row[4] for row in rows.values()) * 1e3:.3f} mW "
               f"and fixed macro power {sum(extra.values()) * 1e3:.3f} mW; clock {clock_rate / 2e9:.4g} GHz\n")
    if arguments.expect_mw is not None and abs(total * 1e3 - arguments.expect_mw) > 0.01:
        sys.exit(f"power_breakdown: total {total * 1e3:.3f} mW differs from the sign-off's {arguments.expect_mw} mW")

    # By class
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, row in rows.items():
        entry = sums[classes[name]]
        entry[0] += 1
        for k in range(4):
            entry[1 + k] += row[1 + k]
        entry[5] += extra.get(name, 0.0)
    ordered = sorted(sums.items(), key=lambda item: -(item[1][4] + item[1][5]))
    out.append(table("Power by cell class (mW)", ["class", "cells", "internal", "switching", "leakage", "fixed", "total", "share"],
                     [[key, value[0], mw(value[1]), mw(value[2]), mw(value[3]), mw(value[5]), mw(value[4] + value[5]),
                       f"{100 * (value[4] + value[5]) / total:.1f}%"] for key, value in ordered]))

    # By unit, split into macros, clock, registers and logic
    split = collections.defaultdict(lambda: collections.Counter())
    for name, row in rows.items():
        kind = classes[name]
        part = ("macro" if kind == "macro" else "clock" if kind in ("clock buffer", "clock gate")
                else "registers" if kind.startswith("flip-flop") else "logic")
        split[units[name]][part] += row[4] + extra.get(name, 0.0)
        split[units[name]]["cells"] += 1
    ordered = sorted(split.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "cells"))
    out.append(table("Power by unit (mW); flow-inserted cells go to the unit of their neighbours",
                     ["unit", "cells", "macro", "clock", "registers", "logic", "total"],
                     [[key, int(value["cells"]), mw(value["macro"]), mw(value["clock"]), mw(value["registers"]),
                       mw(value["logic"]), mw(sum(v for k, v in value.items() if k != "cells"))] for key, value in ordered]))

    # Macros: clock duty against access duty
    macro_rows = []
    for name, row in sorted(rows.items()):
        if classes[name] != "macro":
            continue
        clock = activity.get(name + ".clk")
        enable = activity.get(name + ".ce_in")
        if clock is None or enable is None:
            sys.exit(f"power_breakdown: no activity for the clock or enable of {name}")
        macro_rows.append([name, row[0], f"{clock[0] / clock_rate:.3f}", f"{enable[1]:.3f}", mw(row[1]), mw(extra.get(name, 0.0)),
                           mw(row[4] + extra.get(name, 0.0))])
    out.append(table("Macros: clock edges per core cycle, enable duty and power (mW)",
                     ["instance", "cell", "clock", "enable", "internal", "fixed", "total"], macro_rows))

    # Clock gates: registers behind each and their enable duty
    registers = [name for name, kind in classes.items() if kind.startswith("flip-flop")]
    gated = [name for name in registers if gate_of.get(name)]
    power_of = lambda names: sum(rows[name][4] for name in names)
    out.append(f"Registers: {len(registers)}, behind a clock gate {len(gated)} ({100 * len(gated) / len(registers):.1f}%); "
               f"power {mw(power_of(gated))} mW gated, {mw(power_of(set(registers) - set(gated)))} mW free\n")
    by_gate = collections.defaultdict(list)
    for name in gated:
        by_gate[re.sub(r"_leaf\d+$", "", gate_of[name])].append(name)
    gate_rows = []
    for gate, members in sorted(by_gate.items(), key=lambda item: -len(item[1])):
        copies = [name for name in rows if re.sub(r"_leaf\d+$", "", name) == gate and classes[name] == "clock gate"]
        edges = [activity.get(name + ".GCLK", (None,))[0] for name in copies]
        if None in edges or not edges:
            sys.exit(f"power_breakdown: no activity at the output of {gate}")
        gate_rows.append([gate, len(copies), len(members), f"{max(edges) / clock_rate:.4f}",
                          mw(power_of(members) + power_of(copies))])
    out.append(table("Clock gates: copies, registers, enable duty (clock edges per core cycle) and power of gate and registers (mW)",
                     ["gate", "copies", "registers", "duty", "power"], gate_rows[:arguments.groups]))
    if len(gate_rows) > arguments.groups:
        out.append(f"... and {len(gate_rows) - arguments.groups} more gates of "
                   f"{sum(row[2] for row in gate_rows[arguments.groups:])} registers\n")

    # Register groups whose clock runs while their data holds
    groups = collections.defaultdict(list)
    for name in registers:
        groups[re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_[A-Z_]+_$", "", name))].append(name)
    group_rows = []
    for group, members in groups.items():
        clocked = []
        changes = []
        for name in members:
            clock = activity.get(name + ".CLK")
            output = activity.get(name + ".QN", activity.get(name + ".Q"))
            if clock is None or output is None:
                sys.exit(f"power_breakdown: no activity for the clock or output of {name}")
            clocked.append(clock[0] / clock_rate)
            changes.append(output[0] / clock_rate / 2)
        clock_share = sum(clocked) / len(clocked)
        change = sum(changes) / len(changes)
        idle = 1 - change / clock_share if clock_share else 1.0
        group_rows.append([group, len(members), f"{clock_share:.3f}", f"{change:.4f}", f"{100 * idle:.1f}%",
                           mw(power_of(members)), power_of(members) * idle])
    group_rows.sort(key=lambda row: -row[6])
    out.append(table("Register groups by power clocked while their data holds (clocked share and changes per core cycle, mW)",
                     ["group", "bits", "clocked", "changes", "holding", "power", "idle power"],
                     [row[:6] + [mw(row[6])] for row in group_rows[:arguments.groups]]))
    print("\n".join(out))


if __name__ == "__main__":
    main()
