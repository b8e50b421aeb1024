#!/usr/bin/env python3
# ----------------------------------------------------------------
# signoff_reports.py  Timing, IR-drop and power reports for hand-off
# ----------------------------------------------------------------
"""Write a level's timing, IR-drop and power reports from the folder of
its whole sign-off run."""

import argparse
import json
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent


def fail(text):
    sys.exit(f"signoff_reports: {text}")


def items_table(title, items):
    width = max(len(item["name"]) for item in items)
    lines = [title, "", f"{'item'.ljust(width)}  status  result", f"{'-' * width}  ------  ------"]
    for item in items:
        lines.append(f"{item['name'].ljust(width)}  {item['status'].ljust(6)}  {item['text']}")
    return "\n".join(lines) + "\n"


def check_of(report, name):
    check = report["checks"].get(name)
    if not check or not check.get("items"):
        fail(f"the sign-off report has no {name} check with items")
    if check.get("status") != "pass":
        fail(f"the sign-off's {name} check did not pass ({check.get('status')})")
    return check


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.signoff)
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"no readable report.json in {folder}: {error}")
    if report.get("verdict") != "PASS" or report.get("not_run"):
        fail(f"{folder} holds no whole sign-off that passed (verdict {report.get('verdict')}, not run {report.get('not_run')})")
    figures = report["figures"]
    head = f"{report['name']}: SIGNOFF {report['verdict']}, sign-off {report['version']}, from {folder}\n\n"
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Timing
    slack = check_of(report, "slack")
    clocks = check_of(report, "clocks")
    text = head + items_table("Setup, hold and other timing checks by mode and corner", slack["items"])
    text += "\n" + items_table("Clock tree: port skew and clock-pin slew", clocks["items"])
    (out / "timing.rpt").write_text(text)

    # IR drop
    ir = check_of(report, "ir")
    text = head + items_table("Static IR drop by rail", ir["items"])
    text += "".join(f"\nnote: {note}" for note in ir.get("notes", [])) + "\n"
    (out / "ir.rpt").write_text(text)

    # Power, with its breakdown by class and the largest units
    power = check_of(report, "power")
    text = head + items_table("Workload power", power["items"])
    text += "\nFigures (mW)\n\n" + "".join(
        f"{name:<28} {figures[name]:9.3f}\n" for name in sorted(figures) if name.endswith("_power_mw") or name == "power_mw")
    text += "".join(f"\nnote: {note}" for note in power.get("notes", [])) + "\n\n"
    run = subprocess.run([sys.executable, str(HERE / "power_breakdown.py"),
                          "--instances", str(folder / "power/instances.tsv"),
                          "--activity", str(folder / "activity/activity.tcl"),
                          "--def", str(folder / "layout/final.def"),
                          "--limits", arguments.limits, "--expect-mw", f"{figures['power_mw']:.4f}", "--groups", "10"],
                         capture_output=True, text=True)
    if run.returncode:
        fail(f"the power breakdown failed: {run.stderr.strip()}")
    (out / "power.rpt").write_text(text + run.stdout)
    print(f"signoff_reports: timing.rpt, ir.rpt and power.rpt in {out}")


if __name__ == "__main__":
    main()
