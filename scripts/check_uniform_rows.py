#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "uniform_rows_tb.sv")
PACKAGE = os.path.join(ROOT, "tb", "jde_reference_pkg.sv")
TOP = "uniform_rows_tb"
KEY = "uniform_rows_pct"
LOWEST_PCT = 90.0
CASE_LINE = re.compile(r"CASE (\d+) of (\d+): L (\d+) M (\d+) (forward|backward)$")
RESULT_LINE = re.compile(r"UNIFORM L (\d+) M (\d+) (forward|backward) throughput (\d+\.\d)$")
FIGURE_LINE = re.compile(r"FIGURE uniform_lowest_pct (\d+\.\d)$")
CHECKED_LINE = re.compile(r"CHECKED (\d+) jobs, (\d+) errors$")
CASE_ITEM = re.compile(r"(\d+):(\d+):(f|b|forward|backward)$")


class Failure(Exception):
    pass


def design_files(config):
    with open(config) as handle:
        patterns = json.load(handle)["files"]
    base = os.path.dirname(os.path.abspath(config))
    files = sorted(name for pattern in patterns for name in glob.glob(os.path.join(base, pattern)))
    if not files:
        raise Failure("%s names no files that exist" % config)
    return files


def replace_files(rtl, replacements):
    rtl = list(rtl)
    for path in replacements:
        if not os.path.isfile(path):
            raise Failure("no replacement file %s" % path)
        name = os.path.basename(path)
        places = [index for index, design in enumerate(rtl) if os.path.basename(design) == name]
        if len(places) != 1:
            raise Failure("replacement %s matches %d design files, not one" % (path, len(places)))
        rtl[places[0]] = path
    return rtl


def planned_cases(text):
    cases = []
    for item in text.replace(" ", "").split(","):
        match = CASE_ITEM.match(item)
        if not match:
            raise Failure("cannot read case %r of --cases (L:M:f or L:M:b)" % item)
        cases.append((int(match.group(1)), int(match.group(2)),
                      "backward" if match.group(3).startswith("b") else "forward"))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Throughput of uniform-row jobs (every sample of length L, "
                                     "maximum length M), forward and backward, against 90%%, with every "
                                     "output beat checked.")
    parser.add_argument("rtl", nargs="*", help="RTL files in place of those that design.json lists")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a file in place of the design file of the same base name (repeatable)")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command, with {files} and {top} in place of the file list and top module")
    parser.add_argument("--build", default="build/checks/uniform_rows")
    parser.add_argument("--cases", default="",
                        help="cases L:M:f or L:M:b, comma-separated, in place of the bench's default list")
    parser.add_argument("--period-ns", type=float, default=None, help="clk period in place of 0.938 ns")
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds the simulation may take")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--memories", default=os.path.join(ROOT, "tb", "models"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        if not arguments.simulator:
            raise Failure("no simulator command (SIMULATOR or --simulator)")
        rtl = arguments.rtl or design_files(arguments.design)
        missing = [path for path in rtl if not os.path.isfile(path)]
        if missing:
            raise Failure("no file %s" % ", ".join(missing))
        rtl = replace_files(rtl, arguments.replace)
        expected = planned_cases(arguments.cases) if arguments.cases else None
        clock_gate_models = glob.glob(os.path.join(arguments.platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_*.v"))
        memory_models = sorted(glob.glob(os.path.join(arguments.memories, "*.sv")))
        if not clock_gate_models or not memory_models:
            raise Failure("no cell or memory models")
        if not os.path.isfile(BENCH) or not os.path.isfile(PACKAGE):
            raise Failure("no bench %s or package %s" % (BENCH, PACKAGE))

        os.makedirs(arguments.build, exist_ok=True)
        file_list = os.path.join(arguments.build, "files.f")
        with open(file_list, "w") as handle:
            for path in clock_gate_models:
                handle.write("-v %s\n" % path)
            for path in memory_models + rtl + [PACKAGE, BENCH]:
                handle.write("%s\n" % os.path.abspath(path))

        command = shlex.split(arguments.simulator.format(files=file_list, top=TOP))
        if arguments.cases:
            command.append("+cases=%s" % arguments.cases.replace(" ", ""))
        if arguments.period_ns is not None:
            command.append("+period_ns=%g" % arguments.period_ns)
        log = os.path.join(arguments.build, "uniform_rows.log")
        began = time.monotonic()
        with open(log, "w") as handle:
            try:
                status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                raise Failure("simulation took longer than %g s, see %s" % (arguments.timeout, log))
        wall = time.monotonic() - began

        with open(log, errors="replace") as handle:
            lines = [line.strip() for line in handle]
        lines = [line for line in lines if line]
        verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        if not verdicts:
            raise Failure("no BENCH PASS or BENCH FAIL line (simulation exited with %d), see %s" % (status, log))
        verdict = verdicts[-1]
        if verdict == "BENCH PASS" and (lines[-1] != "BENCH PASS" or status != 0):
            raise Failure("BENCH PASS is not the last line or the simulation exited with %d, see %s" % (status, log))

        plan = []
        results = []
        figure = None
        checked = None
        for line in lines:
            match = CASE_LINE.match(line)
            if match:
                plan.append((int(match.group(3)), int(match.group(4)), match.group(5)))
                continue
            match = RESULT_LINE.match(line)
            if match:
                results.append((int(match.group(1)), int(match.group(2)), match.group(3), float(match.group(4))))
                continue
            if line.startswith("UNIFORM") or line.startswith("CASE "):
                raise Failure("unparsed line %r in %s" % (line, log))
            match = FIGURE_LINE.match(line)
            if match:
                figure = float(match.group(1))
                continue
            match = CHECKED_LINE.match(line)
            if match:
                checked = (int(match.group(1)), int(match.group(2)))

        first_error = next((line for line in lines if line.startswith("ERROR")), None)
        if first_error and not results:
            raise Failure("the bench stopped: %s (%s), see %s" % (first_error, verdict, log))
        if not plan:
            raise Failure("the bench ran no case (%s), see %s" % (verdict, log))
        if expected is not None and plan != expected:
            raise Failure("the bench planned %d cases other than the %d given, see %s" % (len(plan), len(expected), log))
        if len(results) < len(plan):
            raise Failure("%d case lines for %d cases run (%s), see %s" % (len(results), len(plan), verdict, log))
        if [result[:3] for result in results] != plan:
            raise Failure("the case lines do not match the cases run, see %s" % log)
        if checked is None:
            raise Failure("no summary of the checks, see %s" % log)
        lowest = min(results, key=lambda result: result[3])
        if figure is None or abs(figure - lowest[3]) > 0.05:
            raise Failure("the bench's lowest figure %s is not the lowest case line %.1f, see %s"
                          % (figure, lowest[3], log))
    except (Failure, OSError, ValueError, KeyError) as error:
        print("%s: FAIL, %s" % (KEY, error))
        return 1

    for length, max_length, direction, pct in results:
        print("UNIFORM L %d M %d %s throughput %.1f%s" % (length, max_length, direction, pct,
                                                           "  (under %.1f)" % LOWEST_PCT if pct < LOWEST_PCT else ""))
    print("%d cases, %d jobs checked, %d errors, simulation %.1f s wall time" % (len(results), checked[0], checked[1], wall))
    under = [result for result in results if result[3] < LOWEST_PCT]
    problems = []
    if under:
        problems.append("%d of %d cases under %.1f%%" % (len(under), len(results), LOWEST_PCT))
    if checked[1]:
        problems.append("%d errors in the bench" % checked[1])
    if verdict != "BENCH PASS" and not problems:
        problems.append("the bench reports BENCH FAIL")
    if verdict == "BENCH PASS" and status != 0:
        problems.append("the simulation exited with %d" % status)
    print("%s: %s lowest %.1f%% (L %d, M %d, %s)%s" % (KEY, "FAIL" if problems else "PASS", lowest[3], lowest[0],
                                                       lowest[1], lowest[2], ", " + ", ".join(problems) if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
