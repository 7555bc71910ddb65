#!/usr/bin/env python3
"""Where the cells go: laid-out standard cells by kind, synthesized cells by unit.

Laid-out cells come from a run's final DEF. Kinds, in this order:
  taps and fill  TAPCELL*, FILLER* and DECAP* (physical only, not counted
                 among the standard cells)
  flops          DFF*, SDF*, ASYNC_DFF*, and the latches DHL* and DLL*
  clock gates    ICG*
  clock tree     buffers and inverters that drive a net of USE CLOCK
  hold cells     cells that the hold repair named hold*; the run's hold-cell
                 report splits them by the pins that they lead to (scan
                 inputs, SRAM inputs, data inputs, others)
  other buffers  the remaining BUF* and HB* cells (port buffers, repair
                 buffers)
  logic          every other cell: gates, inverters, adders, tie cells
Synthesized cells come from the synthesis netlist, which is flat: a cell
belongs to the unit in its own name (registers and clock gates keep
theirs), else to the unit of the net that it drives, else to the unit of the
nearest cell that it feeds. The unit is the top-level instance (u_scatter,
u_gather and so on); cells that reach no named net or cell this way (those
that feed only ports, say) count as chartres_jde. The SRAMs are left out.
"""
import argparse
import collections
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLOPS = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATES = re.compile(r"^ICG")
BUFFERS = re.compile(r"^(BUF|HB)")
DRIVERS = re.compile(r"^(BUF|INV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
HOLD_LINE = re.compile(r"^\s*in line with (\w+) pins: (\d+)$")


class Failure(Exception):
    pass


def def_statements(path, section):
    """Statements of one section of a DEF, each joined onto one line."""
    inside = False
    found = False
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if re.match(r"^%s\s+\d+\s*;" % section, text):
                    inside = True
                    found = True
                continue
            if text.startswith("END %s" % section):
                break
            statement.append(text)
            if text.endswith(";"):
                yield " ".join(statement)
                statement = []
    if not found:
        raise Failure("no %s section in %s" % (section, path))


def laid_out(def_path, hold_report):
    masters = {}
    for statement in def_statements(def_path, "COMPONENTS"):
        match = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Failure("unparsed component: %s" % statement[:80])
        masters[match.group(1)] = match.group(2)
    clock_drivers = set()
    for statement in def_statements(def_path, "NETS"):
        if "+ USE CLOCK" not in statement:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if pin == "Y" and instance in masters and DRIVERS.match(masters[instance]):
                clock_drivers.add(instance)
    counts = collections.Counter()
    for name, master in masters.items():
        if master.startswith(PHYSICAL):
            kind = "taps and fill"
        elif master.startswith("fakeram"):
            kind = "SRAMs"
        elif FLOPS.match(master):
            kind = "flops"
        elif CLOCK_GATES.match(master):
            kind = "clock gates"
        elif name in clock_drivers:
            kind = "clock tree"
        elif name.startswith("hold"):
            kind = "hold cells"
        elif BUFFERS.match(master):
            kind = "other buffers"
        else:
            kind = "logic"
        counts[kind] += 1
    hold_split = {}
    with open(hold_report) as handle:
        for line in handle:
            match = HOLD_LINE.match(line.rstrip())
            if match:
                hold_split[match.group(1)] = int(match.group(2))
    for kind in ("memory", "scan", "data", "other"):
        if kind not in hold_split:
            raise Failure("%s has no line for hold cells on %s pins" % (hold_report, kind))
    return counts, hold_split


def unit_of(name):
    name = name.lstrip("\\")
    if re.match(r"^_\d+_$", name) or "." not in name:
        return None
    return name.split(".", 1)[0]


def synthesized(netlist):
    with open(netlist) as handle:
        text = handle.read()
    cells = []
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
        cells.append((name, master, [(pin, net.strip()) for pin, net in pins]))
    if not cells:
        raise Failure("no cells in %s" % netlist)
    unit = {}
    loads = collections.defaultdict(list)
    outputs = {}
    for name, master, pins in cells:
        out = [net for pin, net in pins if pin in OUTPUT_PINS]
        outputs[name] = out
        for pin, net in pins:
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
        guess = unit_of(name)
        if guess is None:
            for net in out:
                guess = unit_of(net)
                if guess:
                    break
        if guess:
            unit[name] = guess
    # the rest take the unit of a cell that they feed, nearest first
    changed = True
    while changed:
        changed = False
        for name, master, pins in cells:
            if name in unit:
                continue
            for net in outputs[name]:
                for load in loads.get(net, []):
                    if load in unit:
                        unit[name] = unit[load]
                        changed = True
                        break
                if name in unit:
                    break
    counts = collections.Counter()
    flops = collections.Counter()
    for name, master, pins in cells:
        if master.startswith("fakeram"):
            continue
        owner = unit.get(name, "chartres_jde")
        counts[owner] += 1
        if FLOPS.match(master):
            flops[owner] += 1
    return counts, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="final DEF of the run")
    parser.add_argument("hold_report", help="the run's final_hold_cells.rpt")
    parser.add_argument("netlist", help="synthesis netlist")
    arguments = parser.parse_args()
    try:
        kinds, hold_split = laid_out(arguments.def_file, arguments.hold_report)
        units, flops = synthesized(arguments.netlist)
    except (Failure, OSError) as error:
        print("cell_report: FAIL, %s" % error)
        return 1
    standard = sum(count for kind, count in kinds.items() if kind not in ("taps and fill", "SRAMs"))
    print("Laid-out standard cells by kind (%s)" % arguments.def_file)
    for kind in ("logic", "flops", "clock gates", "clock tree", "hold cells", "other buffers"):
        print("  %-14s %7d  %5.1f%%" % (kind, kinds[kind], 100.0 * kinds[kind] / standard))
        if kind == "hold cells":
            for part, label in (("scan", "on scan inputs"), ("memory", "on SRAM inputs"),
                                ("data", "on data inputs"), ("other", "on other pins")):
                print("    %-12s %7d" % (label, hold_split[part]))
    print("  %-14s %7d" % ("total", standard))
    print("  %-14s %7d  (not counted)" % ("taps and fill", kinds["taps and fill"]))
    print("  %-14s %7d" % ("SRAMs", kinds["SRAMs"]))
    total = sum(units.values())
    print("Synthesized cells by unit (%s)" % arguments.netlist)
    for owner, count in sorted(units.items(), key=lambda item: -item[1]):
        print("  %-16s %7d  %5.1f%%  flops %6d" % (owner, count, 100.0 * count / total, flops[owner]))
    print("  %-16s %7d" % ("total", total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
