#!/usr/bin/env python3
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


def standard_cells(path):
    """Name to (master, x, y, orientation) of every standard cell in a DEF, fill and taps aside."""
    cells = {}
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
            if master.startswith(PHYSICAL) or master.startswith(MACROS):
                continue
            placed = PLACEMENT.search(rest)
            if not placed:
                raise Failure("%s has no placement in %s" % (name, path))
            cells[name] = (master, int(placed.group(2)), int(placed.group(3)), placed.group(4))
    if declared is None:
        raise Failure("no COMPONENTS section in %s" % path)
    if declared != 0 or statement:
        raise Failure("COMPONENTS of %s is cut short" % path)
    return cells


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("revised_def")
    arguments = parser.parse_args()
    try:
        base = standard_cells(arguments.base_def)
        revised = standard_cells(arguments.revised_def)
        if not base:
            raise Failure("no standard cells in %s" % arguments.base_def)
    except (Failure, OSError) as error:
        print("eco_cells_pct: FAIL, %s" % error)
        return 1
    added, removed, resized, moved = compare(base, revised)
    changed = added + removed + resized + moved
    percent = 100.0 * changed / len(base)
    verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
    print("eco_cells_pct: %s, %.2f%% (%d added, %d resized, %d moved, %d removed of %d standard cells), limit %g%%"
          % (verdict, percent, added, resized, moved, removed, len(base), LIMIT_PCT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
