#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

from check_floorplan import BANK, BOUNDS_MEMORY, Layout, Library

TARGET_PCT = 46.0
TOLERANCE_PCT = 1.0
# the core fixed at RTL freeze from 46% of the frozen RTL's cells and the SRAMs
FROZEN_CORE_UM = (201.312, 282.690)
SITE_UM = 0.054
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def utilization(def_path, settings_path, library):
    with open(settings_path) as handle:
        core = json.load(handle)["core"]
    if len(core) != 4 or not core[2] > core[0] or not core[3] > core[1]:
        raise ValueError("core %s in %s is not a box" % (core, settings_path))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    layout = Layout(def_path)
    with open(def_path) as handle:
        declared = re.search(r"^COMPONENTS (\d+) ;", handle.read(), re.M)
    if not declared or int(declared.group(1)) != len(layout.components):
        raise ValueError("%s declares %s components, %d read"
                         % (def_path, declared.group(1) if declared else "no", len(layout.components)))

    # cells as placed at the floorplan, after the scan swap, and the macros
    cell_area = 0.0
    macro_area = 0.0
    for component in layout.components.values():
        master = component["master"]
        if master.startswith(PHYSICAL):
            continue
        if master not in library.size:
            raise ValueError("no LEF size for %s" % master)
        width, height = library.size[master]
        if library.kind[master].startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    return cell_area, macro_area, core_area


def main():
    parser = argparse.ArgumentParser(description="Utilization at the floorplan against its target.")
    parser.add_argument("run", help="run folder with floorplan.def and settings.json")
    parser.add_argument("--def", dest="def_path", help="DEF in place of RUN/floorplan.def")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()
    def_path = arguments.def_path or os.path.join(arguments.run, "floorplan.def")

    try:
        lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(arguments.platform, "lef", name + ".lef") for name in (BANK, BOUNDS_MEMORY)]
        cell_area, macro_area, core_area = utilization(def_path, os.path.join(arguments.run, "settings.json"), Library(lefs))
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("utilization_pct: FAIL, cannot read the floorplan: %s" % error)
        return 1

    # the outline stays as fixed at RTL freeze, so later RTL may fill it above
    # the starting 46%, never below it
    with open(os.path.join(arguments.run, "settings.json")) as handle:
        core = json.load(handle)["core"]
    size = (core[2] - core[0], core[3] - core[1])
    frozen = all(abs(got - want) < SITE_UM / 2 for got, want in zip(size, FROZEN_CORE_UM))
    figure = 100.0 * (cell_area + macro_area) / core_area
    passed = frozen and figure >= TARGET_PCT - TOLERANCE_PCT
    print("utilization_pct: %s, %.2f%% (cells %.1f um2, macros %.1f um2, core %.3f x %.3f um), "
          "core fixed at RTL freeze %.3f x %.3f um for %.0f%%, at least %.0f%%"
          % ("PASS" if passed else "FAIL", figure, cell_area, macro_area, size[0], size[1],
             FROZEN_CORE_UM[0], FROZEN_CORE_UM[1], TARGET_PCT, TARGET_PCT - TOLERANCE_PCT))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
