#!/usr/bin/env python3
# ----------------------------------------------------------------
# signoff_excerpt.py  Short excerpt of a whole sign-off run
# ----------------------------------------------------------------
"""Usage: signoff_excerpt.py REPORT.json LOG TITLE > EXCERPT.txt

Writes the verdict lines of the run's log and, from its report, the worst
setup and hold paths of each mode at SS and FF, the slew summary, the IR
drop of each rail with its worst point, and the power.
"""
import json
import re
import sys

SLACK = [f"{kind}/{mode}/{corner}" for mode in ("func", "shift") for corner in ("SS", "FF")
         for kind in ("setup", "hold")]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report, log, title = sys.argv[1:]
    checks = json.load(open(report))["checks"]
    lines = open(log, errors="replace").read().splitlines()
    verdict = [line for line in lines if re.match(r"(PASS|FAIL|ERROR|N/A|SIGNOFF|figures:) ", line)]
    if not any(line.startswith("SIGNOFF") for line in verdict):
        sys.exit(f"signoff_excerpt.py: no verdict in {log}")

    print(title)
    print()
    for line in verdict:
        print(re.sub(r"; logs in \S+", "", line))
    print()
    wanted = [("slack", SLACK), ("electrical", ["slew/"]), ("clocks", ["port_skew/func/SS/core_clk", "slew/func/TT"]),
              ("ir", ["drop/"]), ("power", ["total"])]
    for check, names in wanted:
        items = {item["name"]: item for item in checks[check]["items"]}
        for name in names:
            found = [item for key, item in items.items() if key == name or (name.endswith("/") and key.startswith(name))]
            if not found:
                sys.exit(f"signoff_excerpt.py: no item {name} in the {check} check")
            for item in found:
                print(f"  {check:<11} {item['name']:<28} {item['status']:<5} {item['text'][:150]}")


if __name__ == "__main__":
    main()
