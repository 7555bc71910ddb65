#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import BANK, BOUNDS_MEMORY, Layout

LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = (BANK, BOUNDS_MEMORY)
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")


def netlist_masters(path):
    """Masters of every instance in a flat structural netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    masters = []
    modules = 0
    ends = 0
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule" and not statement:
            ends += 1
            continue
        if token != ";":
            statement.append(token)
            continue
        head = statement[0] if statement else ""
        if head == "module":
            modules += 1
        elif head not in DECLARATIONS:
            if len(statement) < 4 or statement[2] != "(" or not re.match(r"[A-Za-z_]\w*$", head):
                raise ValueError("unparsed statement in %s: %s" % (path, " ".join(statement[:6])))
            masters.append(head)
        statement = []
    if statement:
        raise ValueError("%s ends inside a statement: %s" % (path, " ".join(statement[:6])))
    if modules != 1 or ends != 1:
        raise ValueError("%s holds %d modules and %d ends, expected one flat module" % (path, modules, ends))
    return masters


def def_masters(path):
    layout = Layout(path)
    with open(path) as handle:
        declared = re.search(r"^COMPONENTS (\d+) ;", handle.read(), re.M)
    if not declared or int(declared.group(1)) != len(layout.components):
        raise ValueError("%s declares %s components, %d read"
                         % (path, declared.group(1) if declared else "no", len(layout.components)))
    return [component["master"] for component in layout.components.values()]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    parser.add_argument("design", help="flat netlist (.v) or DEF (.def)")
    arguments = parser.parse_args()

    try:
        if arguments.design.endswith(".def"):
            masters = def_masters(arguments.design)
        else:
            masters = netlist_masters(arguments.design)
        flavours = {"R": 0, "L": 0, "SL": 0}
        for master in masters:
            match = FLAVOUR.search(master)
            if match and not master.startswith(PHYSICAL):
                flavours[match.group(1)] += 1
            elif not match and master not in MACROS:
                raise ValueError("%s is neither a standard cell nor a known macro" % master)
        cells = sum(flavours.values())
        if not cells:
            raise ValueError("no standard cells in %s" % arguments.design)
    except (OSError, ValueError, AttributeError) as error:
        print("slvt_pct: FAIL, cannot read the design: %s" % error)
        return 1

    figure = 100.0 * flavours["SL"] / cells
    passed = figure <= LIMIT_PCT
    print("slvt_pct: %s, %.1f%% SLVT (%d of %d standard cells, LVT %d, RVT %d), limit %.0f%%"
          % ("PASS" if passed else "FAIL", figure, flavours["SL"], cells, flavours["L"], flavours["R"], LIMIT_PCT))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
