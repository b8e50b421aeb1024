#!/usr/bin/env python3
# ----------------------------------------------------------------
# b0_constraints.py  B0 constraint files written from A0's
# ----------------------------------------------------------------
"""Usage: b0_constraints.py --out DIR A0.sdc [A0.sdc ...]

Writes DIR/NAME for each A0 file with the hold uncertainty raised from
5 to 10 ps and the maximum transition lowered from 150 to 110 ps, and
nothing else changed. Fails without writing anything if a file sets an
uncertainty without -setup or -hold or between clock pairs, or states
either value other than exactly once.
"""

import argparse
import os
import re
import sys

HOLD_A0, HOLD_B0 = "5", "10"
TRANSITION_A0, TRANSITION_B0 = "150", "110"

PAIR_OPTIONS = {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"}
NUMBER = r"[0-9]+(?:\.[0-9]*)?"


class Refused(Exception):
    pass


def commands(lines):
    """Logical commands as (first line index, last line index, text)."""
    start, parts = None, []
    for index, line in enumerate(lines):
        if start is None:
            start = index
        body = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
        if body.rstrip().endswith("\\"):
            parts.append(body.rstrip()[:-1])
            continue
        parts.append(body)
        yield start, index, " ".join(parts).strip()
        start, parts = None, []
    if start is not None:
        yield start, len(lines) - 1, " ".join(parts).strip()


def same(old, value):
    return float(old) == float(value)


def variable_site(lines, name, value, what, path):
    """Line index of the one `set NAME VALUE` that a command refers to."""
    pattern = re.compile(r"^(\s*set\s+%s\s+)(%s)(\s*(?:#.*)?)$" % (re.escape(name), NUMBER))
    sites = [index for index, line in enumerate(lines) if re.match(r"^\s*set\s+%s\s" % re.escape(name), line)]
    if len(sites) != 1:
        raise Refused("%s: %s is set through $%s, which is set %d times (exactly once expected)"
                      % (path, what, name, len(sites)))
    found = pattern.match(lines[sites[0]])
    if not found:
        raise Refused("%s:%d: %s: $%s is not set to a plain number" % (path, sites[0] + 1, what, name))
    if not same(found.group(2), value):
        raise Refused("%s:%d: %s is %s, A0's value %s expected" % (path, sites[0] + 1, what, found.group(2), value))
    return sites[0], pattern


def rewrite(path):
    lines = open(path).read().splitlines()
    hold_sites, transition_sites = [], []

    for first, last, text in commands(lines):
        words = text.split()
        if not words:
            continue
        where = "%s:%d" % (path, first + 1)

        if words[0] == "set_clock_uncertainty":
            options = set(words[1:])
            if options & PAIR_OPTIONS:
                raise Refused("%s: uncertainty between clock pairs: %s" % (where, text))
            sides = options & {"-setup", "-hold"}
            if len(sides) != 1:
                raise Refused("%s: uncertainty without exactly one of -setup and -hold: %s" % (where, text))
            if "-hold" in sides:
                values = [word for word in words[1:] if re.fullmatch(NUMBER, word) or word.startswith("$")]
                if len(values) != 1 or first != last:
                    raise Refused("%s: hold uncertainty without one plain value on one line: %s" % (where, text))
                hold_sites.append((first, values[0]))

        elif words[0] == "set_max_transition":
            values = [word for word in words[1:] if re.fullmatch(NUMBER, word) or word.startswith("$")]
            if len(values) != 1 or first != last or "[current_design]" not in text:
                raise Refused("%s: maximum transition not one value on the whole design: %s" % (where, text))
            transition_sites.append((first, values[0]))

    if len(hold_sites) != 1:
        raise Refused("%s: hold uncertainty is set %d times (exactly once expected)" % (path, len(hold_sites)))
    if len(transition_sites) != 1:
        raise Refused("%s: maximum transition is set %d times (exactly once expected)" % (path, len(transition_sites)))

    out = list(lines)
    for (index, value), old, new, what in ((hold_sites[0], HOLD_A0, HOLD_B0, "hold uncertainty"),
                                           (transition_sites[0], TRANSITION_A0, TRANSITION_B0, "maximum transition")):
        if value.startswith("$"):
            site, pattern = variable_site(lines, value[1:], old, what, path)
            out[site] = pattern.sub(lambda m: m.group(1) + new.ljust(len(m.group(2))) + m.group(3), lines[site]).rstrip()
        else:
            if not same(value, old):
                raise Refused("%s:%d: %s is %s, A0's value %s expected" % (path, index + 1, what, value, old))
            words = re.split(r"(\s+)", lines[index])
            position = [i for i, word in enumerate(words) if word == value][-1]
            words[position] = new
            # keep the columns of the lines around it
            if position + 1 < len(words) and words[position + 1].isspace():
                spare = len(words[position + 1]) - (len(new) - len(value))
                words[position + 1] = " " * max(1, spare)
            out[index] = "".join(words)

    source = os.path.relpath(path)
    header = "# Generated by eco/b0_constraints.py from %s (A0); do not edit, run the generator again." % source
    return "\n".join([header] + out) + "\n"


def write_all(out, texts, program):
    """Each text to OUT/NAME, through a temporary file."""
    os.makedirs(out, exist_ok=True)
    for name, text in texts.items():
        target = os.path.join(out, name)
        with open(target + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(target + ".tmp", target)
        print("%s: wrote %s" % (program, target))


def main():
    parser = argparse.ArgumentParser(description="B0 constraint files written from A0's")
    parser.add_argument("--out", required=True)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    texts = {}
    try:
        for path in args.sdc:
            texts[os.path.basename(path)] = rewrite(path)
    except (OSError, Refused) as error:
        sys.exit("b0_constraints.py: %s" % error)
    if len(texts) != len(args.sdc):
        sys.exit("b0_constraints.py: two A0 files of the same name")

    write_all(args.out, texts, "b0_constraints.py")


if __name__ == "__main__":
    main()
