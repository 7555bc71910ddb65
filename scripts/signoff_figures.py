#!/usr/bin/env python3
"""Figures of one or more whole sign-off runs, side by side, from each run's
report.json: verdict, setup and hold in both modes at SS and FF, the worst
slew at SS, power and leakage at TT on the workload run, wire length, cell
area, IR drop and DRC. A figure or item that a report lacks prints as
'missing', never as a number. Used for the before/after tables in runs/.
"""
import argparse
import json
import re
import sys

ITEMS = [
    ("setup func SS", "slack", "setup/func/SS"),
    ("setup func FF", "slack", "setup/func/FF"),
    ("setup shift SS", "slack", "setup/shift/SS"),
    ("setup shift FF", "slack", "setup/shift/FF"),
    ("hold func SS", "slack", "hold/func/SS"),
    ("hold func FF", "slack", "hold/func/FF"),
    ("hold shift SS", "slack", "hold/shift/SS"),
    ("hold shift FF", "slack", "hold/shift/FF"),
    ("slew func SS", "electrical", "slew/func/SS"),
    ("slew shift SS", "electrical", "slew/shift/SS"),
]
FIGURES = ["power_mw", "leakage_power_mw", "wire_length_um", "cell_area_um2", "setup_slack_ns", "hold_slack_ns"]


def item_text(report, check, name):
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name") == name:
            return "%s: %s" % (item.get("status"), item.get("text"))
    return "missing"


def check_line(report, check):
    entry = report.get("checks", {}).get(check)
    if entry is None:
        return "missing"
    items = entry.get("items", [])
    failed = [item["name"] for item in items if item.get("status") == "fail"]
    return "%s, %d items%s" % (entry.get("status"), len(items), (", failed: " + ", ".join(failed)) if failed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="report.json of each run")
    arguments = parser.parse_args()
    reports = []
    for path in arguments.reports:
        try:
            with open(path) as handle:
                reports.append((path, json.load(handle)))
        except (OSError, ValueError) as error:
            print("cannot read %s: %s" % (path, error))
            return 1
    for path, report in reports:
        print("== %s" % path)
        print("verdict: %s %s" % (report.get("verdict", "missing"), report.get("name", "")))
        for label, check, name in ITEMS:
            print("%-16s %s" % (label, item_text(report, check, name)))
        figures = report.get("figures", {})
        for name in FIGURES:
            value = figures.get(name)
            print("%-16s %s" % (name, "missing" if value is None else "%.6g" % value))
        for check in ("ir", "drc", "routing", "record"):
            print("%-16s %s" % (check, check_line(report, check)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
