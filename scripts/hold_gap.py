#!/usr/bin/env python3
import argparse
import math
import os
import statistics
import sys

STAGES = ("cts", "groute", "routed", "final")
MODES = ("func", "shift")
SIGNOFF_CORNER = "FF"


class Failure(Exception):
    pass


def flow_ends(path):
    """Per mode, each end's flow slack in ps and the cell that drives it."""
    ends = {mode: {} for mode in MODES}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["mode", "role", "pin", "slack_ps"]:
            raise Failure("unexpected header in %s" % path)
        for line in handle:
            mode, role, pin, slack, driver, start = line.rstrip("\n").split("\t")
            slack = float(slack)
            known = ends[mode].get(pin)
            if known is None or slack < known[0]:
                ends[mode][pin] = (slack, driver, role)
    return ends


def signoff_ends(signoff_dir, mode):
    """Each end's sign-off hold slack in ps, from the timer's table of facts."""
    path = os.path.join(signoff_dir, "timing", mode, SIGNOFF_CORNER, "sta.tsv")
    if not os.path.exists(path):
        raise Failure("no sign-off timing table %s" % path)
    ends = {}
    closed = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                closed = True
            if fields[0] != "slack" or fields[1] != "min":
                continue
            slack = float(fields[4]) * 1000.0
            pin = fields[5]
            if pin not in ends or slack < ends[pin]:
                ends[pin] = slack
    if not closed or not ends:
        raise Failure("sign-off timing table %s is incomplete" % path)
    return ends


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


def summary(values):
    if not values:
        return "-"
    return "%+.1f / %+.1f / %+.1f / %+.1f" % (
        statistics.mean(values), statistics.median(values), percentile(values, 0.95), max(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir", help="layout run folder, with reports/STAGE_hold_ends.tsv")
    parser.add_argument("signoff_dir", help="sign-off folder of the same layout")
    parser.add_argument("--near", type=float, default=10.0,
                        help="sign-off hold slack in ps under which an end counts as near zero")
    parser.add_argument("--margin", action="append", default=[], metavar="STAGE=PS",
                        help="hold margin of a stage to check against the measured gap")
    arguments = parser.parse_args()

    try:
        margins = {}
        for text in arguments.margin:
            stage, _, value = text.partition("=")
            if stage not in STAGES or not value:
                raise Failure("margin %s is not STAGE=PS with a stage of %s" % (text, ", ".join(STAGES)))
            margins[stage] = float(value)

        reports = os.path.join(arguments.run_dir, "reports")
        tables = {}
        for stage in STAGES:
            path = os.path.join(reports, "%s_hold_ends.tsv" % stage)
            if os.path.exists(path):
                tables[stage] = flow_ends(path)
        for stage in ["final"] + list(margins):
            if stage not in tables:
                raise Failure("no table of hold ends for stage %s in %s" % (stage, reports))
        signoff = {mode: signoff_ends(arguments.signoff_dir, mode) for mode in MODES}
    except (Failure, OSError, ValueError) as error:
        print("hold_gap: FAIL: %s" % error)
        return 1

    # ends compared
    # a stage before routing is compared only where the end's driver is the
    # final layout's, since a later repair that adds a cell there changes the path
    lines = []
    rows = []
    largest = {}
    failed = False
    lines.append("hold slack at the fast corner (sign-off %s), flow minus sign-off, in ps" % SIGNOFF_CORNER)
    lines.append("near zero: sign-off slack under %+.1f ps" % arguments.near)
    lines.append("gap columns: mean / median / 95th percentile / largest")
    lines.append("")
    lines.append("%-7s %-6s %7s %34s %6s %34s %9s %9s  %s" % (
        "stage", "mode", "ends", "gap, all ends", "near", "gap, near zero", "flow", "sign-off", "largest gap near zero at"))
    final = tables["final"]
    for stage in STAGES:
        if stage not in tables:
            continue
        for mode in MODES:
            ends = tables[stage][mode]
            reference = final[mode]
            gaps = []
            near = []
            worst_pin = None
            worst_gap = None
            for pin, (slack, driver, role) in ends.items():
                if pin not in signoff[mode] or pin not in reference or reference[pin][1] != driver:
                    continue
                gap = slack - signoff[mode][pin]
                gaps.append(gap)
                rows.append((stage, mode, role, pin, slack, signoff[mode][pin], gap))
                if signoff[mode][pin] < arguments.near:
                    if worst_pin is None or gap > worst_gap:
                        worst_pin, worst_gap = pin, gap
                    near.append(gap)
            if not gaps:
                print("hold_gap: FAIL: no end of stage %s, mode %s matches the sign-off's" % (stage, mode))
                return 1
            flow_worst = min(slack for slack, _, _ in ends.values())
            signoff_worst = min(signoff[mode].values())
            if near:
                largest[stage] = max(largest.get(stage, -math.inf), max(near))
            lines.append("%-7s %-6s %7d %34s %6d %34s %+9.1f %+9.1f  %s" % (
                stage, mode, len(gaps), summary(gaps), len(near), summary(near), flow_worst, signoff_worst,
                worst_pin or "-"))
            if stage in margins:
                # compared at the 0.1 ps to which the figures are reported
                bound = round(flow_worst - margins[stage], 1)
                held = bound <= round(signoff_worst, 1) and (not near or round(max(near), 1) <= margins[stage])
                failed |= not held
                lines.append("        margin %.1f ps: flow minus margin %+.1f against sign-off %+.1f, "
                             "largest gap near zero %s: %s" % (
                                 margins[stage], bound, signoff_worst,
                                 "%+.1f" % max(near) if near else "-", "PASS" if held else "FAIL"))
    lines.append("")
    for stage, value in largest.items():
        lines.append("largest gap near zero, %s: %+.1f ps" % (stage, value))
    if margins:
        lines.append("hold_margin: %s" % ("FAIL" if failed else "PASS"))

    with open(os.path.join(reports, "hold_gap.tsv"), "w") as handle:
        handle.write("stage\tmode\trole\tpin\tflow_ps\tsignoff_ps\tgap_ps\n")
        for row in rows:
            handle.write("%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\n" % row)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(reports, "hold_gap.rpt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
