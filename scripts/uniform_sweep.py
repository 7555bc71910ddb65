#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_uniform_rows.py")
RESULT_LINE = re.compile(r"UNIFORM L (\d+) M (\d+) (forward|backward) throughput (\d+\.\d)")
VERDICT_LINE = re.compile(r"uniform_rows_pct: (PASS|FAIL) lowest")
CHUNK = 60
TARGET = 90.0


def cases(lanes):
    step = 4 if lanes == 8 else 2
    return [(length, max_length, direction) for length in range(32, 129, step)
            for max_length in range(length, 129, step) for direction in ("f", "b")]


def lane_top(lanes, build, top):
    # the configuration is a parameter of the top, so the other lane count runs from a copy
    with open(top) as handle:
        text = handle.read()
    changed, count = re.subn(r"(parameter\s+int\s+XBAR_LANES\s*=\s*)\d+", r"\g<1>%d" % lanes, text, count=1)
    if count != 1:
        raise SystemExit("uniform sweep: no XBAR_LANES parameter in %s" % top)
    path = os.path.join(build, os.path.basename(top))
    with open(path, "w") as handle:
        handle.write(changed)
    return path


def run_chunk(arguments, index, chunk, replacements):
    build = os.path.join(arguments.build, "chunk%02d" % index)
    command = [sys.executable, CHECK, "--build", build,
               "--cases", ",".join("%d:%d:%s" % case for case in chunk)]
    for path in replacements:
        command += ["--replace", path]
    result = subprocess.run(command, capture_output=True, text=True)
    return chunk, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Every uniform-row job with rows of 32 elements or more, "
                                     "through the uniform-row bench, with the lowest figure for each M.")
    parser.add_argument("--lanes", type=int, choices=(8, 16), default=8)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--build", default="build/checks/uniform_sweep")
    parser.add_argument("--top", default=os.path.join(ROOT, "rtl", "chartres_jde.sv"))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    replacements = list(arguments.replace)
    replacements.append(lane_top(arguments.lanes, arguments.build, arguments.top))
    planned = cases(arguments.lanes)
    chunks = [planned[start:start + CHUNK] for start in range(0, len(planned), CHUNK)]

    results = {}
    broken = []
    with ThreadPoolExecutor(arguments.jobs) as pool:
        for chunk, output in pool.map(lambda item: run_chunk(arguments, item[0], item[1], replacements),
                                      enumerate(chunks)):
            if not any(VERDICT_LINE.match(line) for line in output.splitlines()):
                broken.append(output.strip().splitlines()[-1] if output.strip() else "no output")
                continue
            for line in output.splitlines():
                match = RESULT_LINE.match(line)
                if match:
                    case = (int(match.group(1)), int(match.group(2)), match.group(3)[0])
                    results[case] = float(match.group(4))
    missing = [case for case in planned if case not in results]
    if broken or missing:
        for line in broken:
            print(line)
        print("uniform sweep: FAIL, %d of %d jobs measured" % (len(planned) - len(missing), len(planned)))
        return 1

    rows = []
    for max_length in sorted({case[1] for case in planned}):
        figure, length, direction = min((results[case], case[0], case[2]) for case in planned if case[1] == max_length)
        rows.append((max_length, figure, length, "forward" if direction == "f" else "backward"))
    print(".. list-table:: Uniform rows at %d lanes on the RTL, lowest over L and direction" % arguments.lanes)
    print("   :header-rows: 1\n")
    print("   * - M\n     - Lowest\n     - L\n     - Direction")
    for max_length, figure, length, direction in rows:
        print("   * - %d\n     - %.1f\n     - %d\n     - %s" % (max_length, figure, length, direction))
    print()
    below = sorted((figure, case) for case, figure in results.items() if figure < TARGET)
    lowest = min((figure, case) for case, figure in results.items())
    for figure, (length, max_length, direction) in below:
        print("below %.0f%%: L %d, M %d, %s: %.1f" % (TARGET, length, max_length,
                                                     "forward" if direction == "f" else "backward", figure))
    print("uniform sweep: %d jobs at %d lanes, %d below %.0f%%, lowest %.1f (L %d, M %d, %s)"
          % (len(results), arguments.lanes, len(below), TARGET, lowest[0], lowest[1][0], lowest[1][1],
             "forward" if lowest[1][2] == "f" else "backward"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
