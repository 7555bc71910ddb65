#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHAINS = 17
MARGIN = 16
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_bench.sv")
REPORT_LINE = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+\S+ \.\.\. \S+$")
SHIFT_LINE = re.compile(r"shift (\d+) ([01xzXZ]{%d}) ([01xzXZ]{%d})$" % (CHAINS, CHAINS))


class Failure(Exception):
    pass


def chain_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = REPORT_LINE.match(line.strip())
            if not match:
                raise Failure("unparsed line in %s: %s" % (path, line.strip()))
            lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(CHAINS)):
        raise Failure("%s lists chains %s, expected 0 to %d" % (path, sorted(lengths), CHAINS - 1))
    return lengths


def model_ports(model_files):
    """Port lists of the RVT cell models, by cell name without the threshold suffix."""
    ports = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"^module (\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?;(.*?)^endmodule", text, re.S | re.M):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", module.group(3), re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            order = [name.strip() for name in (module.group(2) or "").split(",") if name.strip()]
            ports[module.group(1)] = [(name, directions[name]) for name in order]
    return ports


def threshold_aliases(netlist, model_files, path):
    """LVT and SLVT cells mapped onto the RVT models, which behave the same.

    The kit ships RVT models only, so each LVT or SLVT cell of the netlist gets
    a wrapper that instantiates its RVT twin.
    """
    with open(netlist) as handle:
        used = sorted(set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", handle.read(), re.M)))
    ports = model_ports(model_files)
    missing = sorted("%s_ASAP7_75t_%s" % cell for cell in used if cell[0] not in ports)
    if missing:
        raise Failure("no model for %s" % ", ".join(missing[:4]))
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for cell, flavour in used:
            names = [name for name, _ in ports[cell]]
            handle.write("module %s_ASAP7_75t_%s (%s);\n" % (cell, flavour, ", ".join(names)))
            for name, kind in ports[cell]:
                handle.write("  %s %s;\n" % (kind, name))
            connections = ", ".join(".%s(%s)" % (name, name) for name in names)
            handle.write("  %s_ASAP7_75t_R twin (%s);\nendmodule\n\n" % (cell, connections))


def run_shift(arguments, lengths):
    os.makedirs(arguments.build, exist_ok=True)
    models = os.path.join(arguments.platform, "verilog", "stdcell")
    cell_models = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*_RVT_*.v")))
    if not cell_models:
        raise Failure("no cell models under %s" % arguments.platform)
    memory_models = sorted(glob.glob(os.path.join(arguments.memories, "*.sv")))
    if not memory_models:
        raise Failure("no memory models in %s" % arguments.memories)
    aliases = os.path.join(arguments.build, "threshold_cells.v")
    # the physical cells (fill, taps, decaps) of a routed netlist have their
    # RVT models in empty.v
    threshold_aliases(arguments.netlist, cell_models + [os.path.join(models, "empty.v")], aliases)

    file_list = os.path.join(arguments.build, "files.f")
    with open(file_list, "w") as handle:
        for path in cell_models + [os.path.join(models, "empty.v")]:
            handle.write("-v %s\n" % path)
        for path in [aliases] + memory_models + [arguments.netlist, BENCH]:
            handle.write("%s\n" % os.path.abspath(path))

    cycles = max(lengths.values()) + arguments.margin
    command = shlex.split(arguments.simulator.format(files=file_list, top="scan_shift_bench"))
    command.append("+cycles=%d" % cycles)
    log = os.path.join(arguments.build, "shift.log")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        raise Failure("simulation exited with %d, see %s" % (status, log))

    inputs, outputs = [], []
    done = False
    with open(log) as handle:
        for line in handle:
            match = SHIFT_LINE.match(line.strip())
            if match:
                if int(match.group(1)) != len(inputs):
                    raise Failure("shift cycle %s out of order in %s" % (match.group(1), log))
                # bit k of the printed vectors is chain k, the rightmost digit
                inputs.append(match.group(2)[::-1].lower())
                outputs.append(match.group(3)[::-1].lower())
            elif line.strip() == "shift done":
                done = True
    if not done or len(inputs) != cycles:
        raise Failure("simulation stopped after %d of %d cycles, see %s" % (len(inputs), cycles, log))
    return inputs, outputs


def compare(lengths, inputs, outputs):
    """Chains whose output is not the input delayed by the flop count.

    Every SDFH flop passes SI on to QN inverted, so an odd chain inverts.
    """
    faults = []
    for chain, length in sorted(lengths.items()):
        invert = length % 2
        bad = []
        for cycle in range(length, len(inputs)):
            expected = inputs[cycle - length][chain]
            if invert:
                expected = "1" if expected == "0" else "0"
            if outputs[cycle][chain] != expected:
                bad.append(cycle)
        if bad:
            faults.append("chain %d (%d flops): %d of %d bits wrong, first at cycle %d"
                          % (chain, length, len(bad), len(inputs) - length, bad[0]))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a placed netlist.")
    parser.add_argument("run", help="run folder with place.v and reports/scan_chains.rpt")
    parser.add_argument("--netlist", help="netlist in place of RUN/place.v")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command, with {files} and {top} in place of the file list and top module")
    parser.add_argument("--build", default="build/checks/scan_chains")
    parser.add_argument("--margin", type=int, default=MARGIN, help="cycles beyond the longest chain")
    parser.add_argument("--memories", default="tb/models")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()
    arguments.netlist = arguments.netlist or os.path.join(arguments.run, "place.v")

    try:
        if not arguments.simulator:
            raise Failure("no simulator command (SIMULATOR or --simulator)")
        if not os.path.isfile(arguments.netlist):
            raise Failure("no netlist at %s" % arguments.netlist)
        lengths = chain_lengths(os.path.join(arguments.run, "reports", "scan_chains.rpt"))
        inputs, outputs = run_shift(arguments, lengths)
        faults = compare(lengths, inputs, outputs)
    except (Failure, OSError, KeyError) as error:
        print("scan_chains: FAIL, %s" % error)
        return 1

    for fault in faults:
        print(fault)
    print("scan_chains: %s, %d of %d chains shift %d cycles intact (%d to %d flops)"
          % ("FAIL" if faults else "PASS", CHAINS - len(faults), CHAINS, len(inputs),
             min(lengths.values()), max(lengths.values())))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
