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
BENCH = os.path.join(ROOT, "tb", "cut_reset_tb.sv")
PACKAGE = os.path.join(ROOT, "tb", "jde_reference_pkg.sv")
TOP = "cut_reset_tb"
KEY = "cut_reset"
PLAN_LINE = re.compile(r"cut_reset_tb: .*, (\d+) cut cases, (\d+) counter reads$")
LANES_LINE = re.compile(r"ID 0x[0-9a-f]{8}, (\d+) lanes$")
CUT_LINE = re.compile(r"CUT case (\d+) of (\d+): ")
READ_LINE = re.compile(r"COUNTER read (\d+) of (\d+): ")
CHECKED_LINE = re.compile(r"CHECKED (\d+) jobs, (\d+) errors$")
BENCH_ERROR = re.compile(r"ERROR [\d.]+ ns: (.*)")
SIMULATOR_ERROR = re.compile(r"ERROR: (?:\S+: )?(.*)")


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


def lane_top(rtl, lanes, build):
    # the configuration is a parameter of the top, so each lane count runs from a copy
    places = [index for index, path in enumerate(rtl) if os.path.basename(path) == "chartres_jde.sv"]
    if len(places) != 1:
        raise Failure("no single chartres_jde.sv among the design files")
    with open(rtl[places[0]]) as handle:
        text = handle.read()
    changed, count = re.subn(r"(parameter\s+int\s+XBAR_LANES\s*=\s*)\d+", r"\g<1>%d" % lanes, text, count=1)
    if count != 1:
        raise Failure("no XBAR_LANES parameter in %s" % rtl[places[0]])
    path = os.path.join(build, "chartres_jde.sv")
    with open(path, "w") as handle:
        handle.write(changed)
    rtl = list(rtl)
    rtl[places[0]] = path
    return rtl


def problems_of(lines):
    bench = [BENCH_ERROR.match(line).group(1) for line in lines if BENCH_ERROR.match(line)]
    simulator = [SIMULATOR_ERROR.match(line).group(1) for line in lines if SIMULATOR_ERROR.match(line)]
    simulator = [text for text in simulator if not text.startswith("cut and reset bench failed")]
    problems = []
    unended = [text for text in bench if " did not end" in text]
    unsteady = [text for text in bench if text.startswith("counter value changed")]
    other = [text for text in bench if text not in unended and text not in unsteady]
    if unended:
        problems.append("%d jobs did not end (first: %s)" % (len(unended), unended[0].split(", ")[0]))
    if unsteady:
        problems.append("%d counter captures of a changing value (first: %s)" % (len(unsteady), unsteady[0]))
    if simulator:
        problems.append("%d assertion or simulator errors (first: %s)" % (len(simulator), simulator[0]))
    if other:
        problems.append("%d other errors (first: %s)" % (len(other), other[0]))
    return problems


def run_lanes(arguments, rtl, lanes, clock_gate_models, memory_models):
    build = os.path.join(arguments.build, "lanes%d" % lanes)
    os.makedirs(build, exist_ok=True)
    rtl = lane_top(rtl, lanes, build)
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as handle:
        for path in clock_gate_models:
            handle.write("-v %s\n" % path)
        for path in memory_models + rtl + [PACKAGE, BENCH]:
            handle.write("%s\n" % os.path.abspath(path))

    command = shlex.split(arguments.simulator.format(files=file_list, top=TOP))
    log = os.path.join(build, "cut_reset.log")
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
    cuts = sum(1 for line in lines if CUT_LINE.match(line))
    reads = sum(1 for line in lines if READ_LINE.match(line))
    planned_cuts = int(plan.group(1))
    planned_reads = int(plan.group(2))
    jobs = int(checked.group(1))
    errors = int(checked.group(2))

    problems = problems_of(lines)
    if cuts != planned_cuts or reads != planned_reads:
        problems.append("%d of %d cut cases and %d of %d counter reads ran" % (cuts, planned_cuts, reads,
                                                                                 planned_reads))
    if errors and not problems:
        problems.append("%d errors in the bench" % errors)
    if verdicts[-1] != "BENCH PASS" and not problems:
        problems.append("the bench reports BENCH FAIL")
    if verdicts[-1] == "BENCH PASS" and lines[-1] != "BENCH PASS" and not problems:
        problems.append("BENCH PASS is not the last line")
    if status != 0 and not problems:
        problems.append("the simulation exited with %d" % status)
    summary = "%d cut cases, %d counter reads, %d jobs checked, %d errors, simulation %.1f s" % (
        cuts, reads, jobs, errors, wall)
    return problems, summary, jobs, log


def main():
    parser = argparse.ArgumentParser(description="Backward jobs whose gradient stream ends early in a late tile, "
                                     "and counter reads with a short core reset on their way back, through "
                                     "tb/cut_reset_tb.sv at each lane count.")
    parser.add_argument("--lanes", type=int, choices=(8, 16), action="append", default=[],
                        help="lane count to run (repeatable); both when not given")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a file in place of the design file of the same base name (repeatable)")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command, with {files} and {top} in place of the file list and top module")
    parser.add_argument("--build", default="build/checks/cut_reset")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds each simulation may take")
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
            clock_gate_models = glob.glob(os.path.join(arguments.platform, "verilog", "stdcell",
                                                       "asap7sc7p5t_SEQ_RVT_*.v"))
            memory_models = sorted(glob.glob(os.path.join(arguments.memories, "*.sv")))
            if not clock_gate_models or not memory_models:
                raise Failure("no cell or memory models")
            if not os.path.isfile(BENCH) or not os.path.isfile(PACKAGE):
                raise Failure("no bench %s or package %s" % (BENCH, PACKAGE))
            problems, summary, jobs, log = run_lanes(arguments, rtl, lanes, clock_gate_models, memory_models)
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
