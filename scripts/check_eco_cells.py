#!/usr/bin/env python3
"""Own check of the top-level revision against the base run, from their DEFs.

eco_cells_pct: standard cells added, removed, resized or moved, as a share of
the base's standard cells (fill and taps aside), within LIMIT_PCT.
eco_macros: the SRAMs keep their masters, places and orientations.
eco_grid: the supply nets keep every special wire and via of the base.
"""
import argparse
import re
import sys

LIMIT_PCT = 5.0
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
MACROS = ("fakeram",)
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Failure(Exception):
    pass


def components(path):
    """Standard cells and macros of a DEF: two maps of name to (master, x, y, orientation)."""
    cells = {}
    macros = {}
    declared = None
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            match = COMPONENT.match(whole)
            if not match:
                raise Failure("unparsed component in %s: %s" % (path, whole[:80]))
            name, master, rest = match.groups()
            declared -= 1
            if master.startswith(PHYSICAL):
                continue
            placed = PLACEMENT.search(rest)
            if not placed:
                raise Failure("%s has no placement in %s" % (name, path))
            place = (master, int(placed.group(2)), int(placed.group(3)), placed.group(4))
            if master.startswith(MACROS):
                macros[name] = place
            else:
                cells[name] = place
    if declared is None:
        raise Failure("no COMPONENTS section in %s" % path)
    if declared != 0 or statement:
        raise Failure("COMPONENTS of %s is cut short" % path)
    return cells, macros


def special_wiring(path):
    """Supply net name to the sorted list of its special wires and vias in a DEF.

    The connection list of each net is left out, since cells added by the
    revision join the supplies there; the wiring is all that follows
    + ROUTED, + FIXED or + COVER, one entry for each segment.
    """
    nets = {}
    declared = None
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                match = re.match(r"^SPECIALNETS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END SPECIALNETS"):
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            match = re.match(r"^-\s+(\S+)\s+(.*);$", whole)
            if not match:
                raise Failure("unparsed special net in %s: %s" % (path, whole[:80]))
            name, rest = match.groups()
            declared -= 1
            wiring = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\s+", rest, maxsplit=1)
            if len(wiring) < 2:
                raise Failure("special net %s has no wiring in %s" % (name, path))
            segments = [" ".join(segment.split()) for segment in re.split(r"\bNEW\b", wiring[1])]
            nets[name] = sorted(segment for segment in segments if segment)
    if declared is None:
        raise Failure("no SPECIALNETS section in %s" % path)
    if declared != 0 or statement:
        raise Failure("SPECIALNETS of %s is cut short" % path)
    return nets


def compare(base, revised):
    added = sum(1 for name in revised if name not in base)
    removed = sum(1 for name in base if name not in revised)
    resized = 0
    moved = 0
    for name, (master, x, y, orientation) in base.items():
        if name not in revised:
            continue
        new_master, new_x, new_y, new_orientation = revised[name]
        if new_master != master:
            resized += 1
        elif (new_x, new_y, new_orientation) != (x, y, orientation):
            moved += 1
    return added, removed, resized, moved


def compare_macros(base, revised):
    """Failures of the macros: missing, added, or with another master, place or orientation."""
    failures = []
    for name, place in sorted(base.items()):
        if name not in revised:
            failures.append("%s is missing" % name)
        elif revised[name] != place:
            failures.append("%s %s at (%d, %d) %s, base %s at (%d, %d) %s" % ((name,) + revised[name] + place))
    for name in sorted(set(revised) - set(base)):
        failures.append("%s is new" % name)
    return failures


def compare_grid(base, revised):
    """Failures of the supply nets: missing or added nets, changed wiring."""
    failures = []
    for name, segments in sorted(base.items()):
        if name not in revised:
            failures.append("supply net %s is missing" % name)
            continue
        if revised[name] != segments:
            lost = len(set(segments) - set(revised[name]))
            gained = len(set(revised[name]) - set(segments))
            failures.append("%s: %d of %d special wires and vias differ (%d gone, %d new)"
                            % (name, max(lost, gained), len(segments), lost, gained))
    for name in sorted(set(revised) - set(base)):
        failures.append("supply net %s is new" % name)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("revised_def")
    arguments = parser.parse_args()
    try:
        base, base_macros = components(arguments.base_def)
        revised, revised_macros = components(arguments.revised_def)
        if not base:
            raise Failure("no standard cells in %s" % arguments.base_def)
        if not base_macros:
            raise Failure("no SRAM in %s" % arguments.base_def)
        base_grid = special_wiring(arguments.base_def)
        revised_grid = special_wiring(arguments.revised_def)
        if not base_grid:
            raise Failure("no supply net in %s" % arguments.base_def)
    except (Failure, OSError) as error:
        print("eco_cells_pct: FAIL, %s" % error)
        return 1
    added, removed, resized, moved = compare(base, revised)
    changed = added + removed + resized + moved
    percent = 100.0 * changed / len(base)
    verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
    print("eco_cells_pct: %s, %.2f%% (%d added, %d resized, %d moved, %d removed of %d standard cells), limit %g%%"
          % (verdict, percent, added, resized, moved, removed, len(base), LIMIT_PCT))
    macro_failures = compare_macros(base_macros, revised_macros)
    if macro_failures:
        print("eco_macros: FAIL, %d of %d SRAMs changed" % (len(macro_failures), len(base_macros)))
        for failure in macro_failures:
            print("  " + failure)
    else:
        print("eco_macros: PASS, %d SRAMs with the base's masters, places and orientations" % len(base_macros))
    grid_failures = compare_grid(base_grid, revised_grid)
    if grid_failures:
        print("eco_grid: FAIL")
        for failure in grid_failures:
            print("  " + failure)
    else:
        print("eco_grid: PASS, %s with the base's %d special wires and vias"
              % (", ".join(sorted(base_grid)), sum(len(segments) for segments in base_grid.values())))
    passed = verdict == "PASS" and not macro_failures and not grid_failures
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
