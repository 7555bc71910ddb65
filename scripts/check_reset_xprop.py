#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_bench.sv")
OUTPUTS = ["len_in_tready", "jag_in_tready", "grad_in_tready", "tile_out_tvalid", "tile_out_tlast",
           "grad_out_tvalid", "grad_out_tlast", "reg_ack", "reg_rdata", "scan_out"]
RESULT_LINE = re.compile(r"xprop (\w+) (known|unknown in (\d+) samples from (\S+))$")


class Failure(Exception):
    pass


def design_files(config):
    with open(config) as handle:
        patterns = json.load(handle)["files"]
    files = sorted(name for pattern in patterns for name in glob.glob(pattern))
    if not files:
        raise Failure("%s names no files that exist" % config)
    return files


def main():
    parser = argparse.ArgumentParser(description="Control outputs known after both resets, with every register unknown.")
    parser.add_argument("rtl", nargs="*", help="RTL files in place of those that design.json lists")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="four-state simulator command, with {files} and {top} in place of the file list and top module")
    parser.add_argument("--build", default="build/checks/reset_xprop")
    parser.add_argument("--cycles", type=int, default=64, help="reg_clk cycles watched after the release")
    parser.add_argument("--memories", default="tb/models")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        if not arguments.simulator:
            raise Failure("no simulator command (SIMULATOR or --simulator)")
        rtl = arguments.rtl or design_files("design.json")
        missing = [path for path in rtl if not os.path.isfile(path)]
        if missing:
            raise Failure("no file %s" % ", ".join(missing))
        clock_gate_models = glob.glob(os.path.join(arguments.platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_*.v"))
        memory_models = sorted(glob.glob(os.path.join(arguments.memories, "*.sv")))
        if not clock_gate_models or not memory_models:
            raise Failure("no cell or memory models")

        os.makedirs(arguments.build, exist_ok=True)
        file_list = os.path.join(arguments.build, "files.f")
        with open(file_list, "w") as handle:
            for path in clock_gate_models:
                handle.write("-v %s\n" % path)
            for path in memory_models + rtl + [BENCH]:
                handle.write("%s\n" % os.path.abspath(path))

        command = shlex.split(arguments.simulator.format(files=file_list, top="reset_bench"))
        command.append("+cycles=%d" % arguments.cycles)
        log = os.path.join(arguments.build, "reset.log")
        with open(log, "w") as handle:
            status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
        if status != 0:
            raise Failure("simulation exited with %d, see %s" % (status, log))

        unknown = {}
        samples = None
        with open(log) as handle:
            for line in handle:
                line = line.strip()
                match = RESULT_LINE.match(line)
                if match:
                    unknown[match.group(1)] = (int(match.group(3)), match.group(4)) if match.group(3) else None
                elif line.startswith("xprop samples "):
                    samples = int(line.split()[2])
        if sorted(unknown) != sorted(OUTPUTS) or not samples:
            raise Failure("incomplete results in %s" % log)
    except (Failure, OSError, ValueError, KeyError) as error:
        print("reset_xprop: FAIL, %s" % error)
        return 1

    faults = [name for name in OUTPUTS if unknown[name]]
    for name in faults:
        count, first = unknown[name]
        print("%s unknown in %d of %d samples, first at %s ns" % (name, count, samples, first))
    print("reset_xprop: %s, %d of %d control outputs unknown after both resets (%d samples)"
          % ("FAIL" if faults else "PASS", len(faults), len(OUTPUTS), samples))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
