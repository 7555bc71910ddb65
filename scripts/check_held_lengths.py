#!/usr/bin/env python3
"""Forward jobs whose length stream is held back, through tb/held_lengths_tb.sv
at each lane count: every job must end, with every output beat, register and
counter as the reference gives them."""
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

from check_cut_reset import Failure, design_files, lane_top, replace_files

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "held_lengths_tb.sv")
PACKAGE = os.path.join(ROOT, "tb", "jde_reference_pkg.sv")
TOP = "held_lengths_tb"
KEY = "held_lengths"
PLAN_LINE = re.compile(r"held_lengths_tb: .*, (\d+) cases$")
LANES_LINE = re.compile(r"ID 0x[0-9a-f]{8}, (\d+) lanes$")
CASE_LINE = re.compile(r"CASE (\d+) of (\d+): ")
CHECKED_LINE = re.compile(r"CHECKED (\d+) jobs, (\d+) errors$")
BENCH_ERROR = re.compile(r"ERROR [\d.]+ ns: (.*)")
SIMULATOR_ERROR = re.compile(r"ERROR: (?:\S+: )?(.*)")


def problems_of(lines):
    bench = [BENCH_ERROR.match(line).group(1) for line in lines if BENCH_ERROR.match(line)]
    simulator = [SIMULATOR_ERROR.match(line).group(1) for line in lines if SIMULATOR_ERROR.match(line)]
    simulator = [text for text in simulator if not text.startswith("held lengths bench failed")]
    problems = []
    unended = [text for text in bench if " did not end" in text]
    other = [text for text in bench if text not in unended]
    if unended:
        problems.append("%d jobs did not end (first: %s)" % (len(unended), unended[0].split("; ")[0]))
    if simulator:
        problems.append("%d assertion or simulator errors (first: %s)" % (len(simulator), simulator[0]))
    if other:
        problems.append("%d other errors (first: %s)" % (len(other), other[0]))
    return problems


def run_lanes(arguments, rtl, lanes, cell_models, memory_models):
    build = os.path.join(arguments.build, "lanes%d" % lanes)
    os.makedirs(build, exist_ok=True)
    rtl = lane_top(rtl, lanes, build)
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as handle:
        for path in cell_models:
            handle.write("-v %s\n" % path)
        for path in memory_models + rtl + [PACKAGE, BENCH]:
            handle.write("%s\n" % os.path.abspath(path))

    command = shlex.split(arguments.simulator.format(files=file_list, top=TOP))
    log = os.path.join(build, "held_lengths.log")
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
        first = next((line for line in lines if re.search(r"error", line, re.I)), None)
        raise Failure("no BENCH PASS or BENCH FAIL line (simulation exited with %d%s), see %s"
                      % (status, ", first error: " + first if first else "", log))
    plan = next((PLAN_LINE.match(line) for line in lines if PLAN_LINE.match(line)), None)
    seen_lanes = next((int(LANES_LINE.match(line).group(1)) for line in lines if LANES_LINE.match(line)), None)
    checked = next((CHECKED_LINE.match(line) for line in lines if CHECKED_LINE.match(line)), None)
    if plan is None or checked is None:
        raise Failure("no plan or no summary of the checks (%s), see %s" % (verdicts[-1], log))
    if seen_lanes != lanes:
        raise Failure("the design reports %s lanes, not %d, see %s" % (seen_lanes, lanes, log))
    cases = sum(1 for line in lines if CASE_LINE.match(line))
    planned = int(plan.group(1))
    jobs = int(checked.group(1))
    errors = int(checked.group(2))

    problems = problems_of(lines)
    if cases != planned or jobs != planned:
        problems.append("%d of %d cases ran, %d jobs checked" % (cases, planned, jobs))
    if errors and not problems:
        problems.append("%d errors in the bench" % errors)
    if verdicts[-1] != "BENCH PASS" and not problems:
        problems.append("the bench reports BENCH FAIL")
    if verdicts[-1] == "BENCH PASS" and lines[-1] != "BENCH PASS" and not problems:
        problems.append("BENCH PASS is not the last line")
    if status != 0 and not problems:
        problems.append("the simulation exited with %d" % status)
    summary = "%d cases, %d jobs checked, %d errors, simulation %.1f s" % (cases, jobs, errors, wall)
    return problems, summary, jobs, log


def main():
    parser = argparse.ArgumentParser(description="Forward jobs whose length stream is held back, so that the "
                                     "block waits for lengths with a row in hand, through tb/held_lengths_tb.sv "
                                     "at each lane count.")
    parser.add_argument("--lanes", type=int, choices=(8, 16), action="append", default=[],
                        help="lane count to run (repeatable); both when not given")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a file in place of the design file of the same base name (repeatable)")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command, with {files} and {top} in place of the file list and top module")
    parser.add_argument("--build", default="build/checks/held_lengths")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds each simulation may take")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--memories", default=os.path.join(ROOT, "tb", "models"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()
    lane_counts = sorted(set(arguments.lanes)) or [8, 16]

    failed = []
    total = 0
    for lanes in lane_counts:
        try:
            if not arguments.simulator:
                raise Failure("no simulator command (SIMULATOR or --simulator)")
            rtl = replace_files(design_files(arguments.design), arguments.replace)
            cell_models = glob.glob(os.path.join(arguments.platform, "verilog", "stdcell",
                                                 "asap7sc7p5t_SEQ_RVT_*.v"))
            memory_models = sorted(glob.glob(os.path.join(arguments.memories, "*.sv")))
            if not cell_models or not memory_models:
                raise Failure("no cell or memory models")
            if not os.path.isfile(BENCH) or not os.path.isfile(PACKAGE):
                raise Failure("no bench %s or package %s" % (BENCH, PACKAGE))
            problems, summary, jobs, log = run_lanes(arguments, rtl, lanes, cell_models, memory_models)
        except (Failure, OSError, ValueError, KeyError) as error:
            print("lanes %d: FAIL, %s" % (lanes, error))
            failed.append("lanes %d: %s" % (lanes, error))
            continue
        total += jobs
        if problems:
            print("lanes %d: FAIL, %s; %s, see %s" % (lanes, "; ".join(problems), summary, log))
            failed.append("lanes %d: %s" % (lanes, "; ".join(problems)))
        else:
            print("lanes %d: PASS, %s" % (lanes, summary))

    names = " and ".join(str(lanes) for lanes in lane_counts)
    if failed:
        print("%s: FAIL, %s" % (KEY, " | ".join(failed)))
        return 1
    print("%s: PASS, lanes %s, %d jobs checked, 0 errors" % (KEY, names, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
