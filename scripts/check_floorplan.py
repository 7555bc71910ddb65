#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 0.5
FROZEN_CORE_UM = (201.312, 282.690)
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
CHANNEL_UM = (6.0, 10.0)
HALO_UM = 1.0
TOP_LAYER = 7
BANK = "fakeram_256x64"
BOUNDS_MEMORY = "fakeram7_256x32"
CHAINS = {"clk": 16, "reg_clk": 1}
CHAIN_SPREAD = 2
WEST = ("grad_out_", "len_in_", "jag_in_")
EAST = ("grad_in_", "tile_out_")


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.dbu for value in die]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
            self.components[name] = {
                "master": master,
                "placed": bool(place),
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.dbu for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            use = re.search(r"\+ USE (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INPUT",
                "layers": layers,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
            }
        self.nets = {}
        self.net_of = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            members = re.findall(r"\( (\S+) (\S+) \)", statement)
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name
        self.special_layers = set()
        for statement in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+|Pad)", statement))
        self.wire_layers = set()
        for statement in self.section(text, "NETS"):
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+|Pad)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


class Library:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.direction = collections.defaultdict(dict)
        self.pin_boxes = collections.defaultdict(list)
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
                name, body = macro.group(1), macro.group(2)
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                kind = re.search(r"CLASS (\S+)", body)
                self.size[name] = (float(size.group(1)), float(size.group(2)))
                self.kind[name] = kind.group(1) if kind else "CORE"
                for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                    pin_name, pin_body = pin.group(1), pin.group(2)
                    direction = re.search(r"DIRECTION (\S+)", pin_body)
                    use = re.search(r"USE (\S+)", pin_body)
                    if use and use.group(1) in ("POWER", "GROUND"):
                        continue
                    self.direction[name][pin_name] = direction.group(1) if direction else "INPUT"
                    for box in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin_body):
                        self.pin_boxes[name].append([float(value) for value in box])

    def pin_side(self, master):
        """The edge that carries the signal pins in orientation N."""
        width, height = self.size[master]
        boxes = self.pin_boxes[master]
        sides = {
            "W": all(box[0] <= 0.01 for box in boxes),
            "E": all(box[2] >= width - 0.01 for box in boxes),
            "S": all(box[1] <= 0.01 for box in boxes),
            "N": all(box[3] >= height - 0.01 for box in boxes),
        }
        found = [side for side, holds in sides.items() if holds]
        return found[0] if len(found) == 1 else None

    def inputs(self, master):
        return [pin for pin, direction in self.direction[master].items() if direction == "INPUT"]

    def outputs(self, master):
        return [pin for pin, direction in self.direction[master].items() if direction == "OUTPUT"]

    def passes_through(self, master):
        """A buffer or inverter: one input and one output."""
        return len(self.inputs(master)) == 1 and len(self.outputs(master)) == 1 and not self.is_register(master)

    @staticmethod
    def is_register(master):
        return bool(re.match(r"(S?DFF|SDF|DFF|DHL|DLL|ICG|fake)", master))


TURN = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "W": {"W": "S", "E": "N", "S": "E", "N": "W"},
    "E": {"W": "N", "E": "S", "S": "W", "N": "E"},
    "FW": {"W": "N", "E": "S", "S": "E", "N": "W"},
    "FE": {"W": "S", "E": "N", "S": "W", "N": "E"},
}


class Check:
    def __init__(self):
        self.results = []

    def hold(self, name, condition, detail=""):
        self.results.append((name, bool(condition), detail))
        return condition

    def report(self):
        width = max(len(name) for name, _, _ in self.results)
        for name, passed, detail in self.results:
            line = "%-*s  %s" % (width, name, "PASS" if passed else "FAIL")
            if detail:
                line += "  " + detail
            print(line)
        failed = sum(1 for _, passed, _ in self.results if not passed)
        print("floorplan check: %d passed, %d failed" % (len(self.results) - failed, failed))
        return failed


def box_of(component, library):
    width, height = library.size[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 99


def check_outline(check, layout, floorplan, library, settings):
    left, bottom, right, top = layout.die
    ratio = (top - bottom) / (right - left)
    check.hold("outline ratio", abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
               "height/width %.4f, target %.2f" % (ratio, ASPECT))
    check.hold("utilization setting", abs(100.0 * float(settings["utilization"]) - UTILIZATION_PCT) < 1e-6,
               "flow sets %s" % settings["utilization"])
    check.hold("aspect setting", abs(float(settings["aspect"]) - ASPECT) < 1e-6, "flow sets %s" % settings["aspect"])

    core = settings["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in floorplan.components.values():
        master = component["master"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = library.size[master]
        area += width * height
    utilization = 100.0 * area / core_area
    # the core fixed at RTL freeze for 46%; later RTL fills it further
    check.hold("core fixed at RTL freeze", all(abs(got - want) < 0.027 for got, want in
                                                zip((core[2] - core[0], core[3] - core[1]), FROZEN_CORE_UM)),
               "core %.3f x %.3f um, fixed %.3f x %.3f um" % (core[2] - core[0], core[3] - core[1], *FROZEN_CORE_UM))
    check.hold("utilization at the floorplan", utilization >= UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT,
               "%.2f%% of the core, at least the %.0f%% of RTL freeze" % (utilization, UTILIZATION_PCT))


def check_macros(check, layout, library, settings):
    core = settings["core"]
    macros = {name: component for name, component in layout.components.items()
              if library.kind.get(component["master"], "").startswith("BLOCK")}
    boxes = {name: box_of(component, library) for name, component in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    check.hold("macros inside the core", not outside, ", ".join(sorted(outside)[:4]))
    names = sorted(boxes)
    overlapping = ["%s/%s" % (first, second) for index, first in enumerate(names)
                   for second in names[index + 1:] if overlap(boxes[first], boxes[second])]
    check.hold("macros apart", not overlapping, ", ".join(overlapping[:4]))

    small = [name for name, component in macros.items()
             if not component["halo"] or min(component["halo"]) < HALO_UM]
    check.hold("macro halos", not small, "%d without a halo of %.0f um" % (len(small), HALO_UM) if small else "")
    kept_out = []
    for name, component in layout.components.items():
        if name in macros or not component["placed"] or component["x"] is None:
            continue
        box = box_of(component, library)
        for macro, macro_box in boxes.items():
            halo = macros[macro]["halo"] or [0.0] * 4
            zone = [macro_box[0] - halo[0], macro_box[1] - halo[1], macro_box[2] + halo[2], macro_box[3] + halo[3]]
            if overlap(box, zone):
                kept_out.append(name)
                break
    check.hold("cells outside macro keep-outs", not kept_out, ", ".join(kept_out[:4]))

    banks = sorted((name for name, component in macros.items() if component["master"] == BANK),
                   key=lambda name: (boxes[name][1], boxes[name][0]))
    if not check.hold("staging banks", len(banks) == 16, "%d found" % len(banks)):
        return
    side = library.pin_side(BANK)
    middle = (core[1] + core[3]) / 2.0
    rows = {
        "south": sorted((name for name in banks if boxes[name][1] < middle), key=lambda name: boxes[name][0]),
        "north": sorted((name for name in banks if boxes[name][1] >= middle), key=lambda name: boxes[name][0]),
    }
    for row, members in rows.items():
        if not check.hold("%s bank row" % row, len(members) == 8, "%d banks" % len(members)):
            continue
        flush = all(boxes[name][3] >= core[3] - 1.0 for name in members) if row == "north" else \
            all(boxes[name][1] <= core[1] + 1.0 for name in members)
        check.hold("%s row along its edge" % row, flush)
        faults = []
        for pair in range(4):
            left, right = members[2 * pair], members[2 * pair + 1]
            left_side = TURN[macros[left]["orient"]].get(side)
            right_side = TURN[macros[right]["orient"]].get(side)
            channel = boxes[right][0] - boxes[left][2]
            if left_side != "E" or right_side != "W":
                faults.append("pair %d pins face %s and %s" % (pair, left_side, right_side))
            elif not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
                faults.append("pair %d channel %.2f um" % (pair, channel))
        check.hold("%s row mirrored pairs facing channels" % row, not faults, "; ".join(faults))

    memories = [name for name, component in macros.items() if component["master"] == BOUNDS_MEMORY]
    if not check.hold("row-bounds memories", len(memories) == 2, "%d found" % len(memories)):
        return
    offset_cells = [component for name, component in layout.components.items()
                    if name.startswith("u_offset.") and name not in macros and component["placed"]]
    west = all(boxes[name][2] <= (core[0] + core[2]) / 2.0 for name in memories)
    check.hold("row-bounds memories in the west part", west)
    if offset_cells:
        centre = sum(cell["x"] for cell in offset_cells) / len(offset_cells)
        memory_side = library.pin_side(BOUNDS_MEMORY)
        facing = []
        for name in memories:
            pins = TURN[macros[name]["orient"]].get(memory_side)
            facing.append((pins == "W" and centre < boxes[name][0]) or (pins == "E" and centre > boxes[name][2]))
        check.hold("row-bounds memory pins toward the offset unit", all(facing),
                   "offset unit centre at x %.1f um" % centre)


def check_pins(check, layout, library):
    left, bottom, right, top = layout.die
    banks = [box_of(component, library) for component in layout.components.values() if component["master"] == BANK]
    middle = (bottom + top) / 2.0
    span_bottom = max([box[3] for box in banks if box[1] < middle] or [bottom])
    span_top = min([box[1] for box in banks if box[1] >= middle] or [top])
    span_middle = (span_bottom + span_top) / 2.0
    sides = collections.defaultdict(list)
    wrong = []
    beside_banks = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        distances = {"W": pin["x"] - left, "E": right - pin["x"], "S": pin["y"] - bottom, "N": top - pin["y"]}
        side = min(distances, key=distances.get)
        prefix = next((prefix for prefix in WEST + EAST if name.startswith(prefix)), "south")
        expected = "W" if prefix in WEST else "E" if prefix in EAST else "S"
        if side != expected:
            wrong.append("%s on %s" % (name, side))
        if side in ("W", "E") and not span_bottom < pin["y"] < span_top:
            beside_banks.append(name)
        sides[prefix].append(pin["y"])
    check.hold("pin sides by prefix", not wrong, ", ".join(wrong[:4]) + (" and %d more" % (len(wrong) - 4) if len(wrong) > 4 else ""))
    check.hold("pins off the bank rows' spans", not beside_banks, ", ".join(beside_banks[:4]))
    order = []
    if sides["grad_out_"] and min(sides["grad_out_"]) < span_middle:
        order.append("grad_out_ reaches the south half")
    if sides["jag_in_"] and max(sides["jag_in_"]) > span_middle:
        order.append("jag_in_ reaches the north half")
    if sides["len_in_"] and sides["grad_out_"] and sides["jag_in_"]:
        if not max(sides["jag_in_"]) < min(sides["len_in_"]) <= max(sides["len_in_"]) < min(sides["grad_out_"]):
            order.append("len_in_ not between jag_in_ and grad_out_")
    if sides["grad_in_"] and min(sides["grad_in_"]) < span_middle:
        order.append("grad_in_ reaches the south half")
    if sides["tile_out_"] and max(sides["tile_out_"]) > span_middle:
        order.append("tile_out_ reaches the north half")
    check.hold("pin order along the side edges", not order, "; ".join(order))


def trace_forward(layout, library, start_net, targets):
    """Pins in targets reached from a net through buffers and inverters."""
    found = []
    nets = [start_net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for component, pin in layout.nets.get(net, []):
            if component == "PIN":
                if "PIN" in targets and layout.pins[pin]["direction"] == "OUTPUT":
                    found.append(("PIN", pin))
                continue
            master = layout.components[component]["master"]
            if library.direction[master].get(pin) != "INPUT":
                continue
            if pin in targets and master.startswith("SDF"):
                found.append((component, pin))
            elif library.passes_through(master):
                output = library.outputs(master)[0]
                nets.append(layout.net_of.get((component, output)))
    return found


def driver_of(layout, library, net):
    for component, pin in layout.nets.get(net, []):
        if component == "PIN":
            if layout.pins.get(pin, {}).get("use") != "POWER":
                return ("PIN", pin)
            continue
        if library.direction[layout.components[component]["master"]].get(pin) == "OUTPUT":
            return (component, pin)
    return None


def clock_of(layout, library, component):
    net = layout.net_of.get((component, "CLK"))
    for _ in range(64):
        driver = driver_of(layout, library, net)
        if driver is None:
            return None
        name, pin = driver
        if name == "PIN":
            return pin
        master = layout.components[name]["master"]
        if pin == "GCLK":
            net = layout.net_of.get((name, "CLK"))
        elif library.passes_through(master):
            net = layout.net_of.get((name, library.inputs(master)[0]))
        else:
            return None
    return None


def register_behind(layout, library, net):
    for _ in range(64):
        driver = driver_of(layout, library, net)
        if driver is None or driver[0] == "PIN":
            return None
        name, _ = driver
        master = layout.components[name]["master"]
        if library.is_register(master):
            return name
        if not library.passes_through(master):
            return None
        net = layout.net_of.get((name, library.inputs(master)[0]))
    return None


def check_chains(check, layout, library):
    scan_flops = [name for name, component in layout.components.items() if component["master"].startswith("SDF")]
    domains = {name: clock_of(layout, library, name) for name in scan_flops}
    chains = {}
    faults = []
    for index in range(sum(CHAINS.values())):
        port_net = layout.net_of.get(("PIN", "scan_in[%d]" % index))
        chain = []
        net = port_net
        for _ in range(len(scan_flops) + 1):
            reached = trace_forward(layout, library, net, {"SI", "PIN"})
            flops = [component for component, pin in reached if pin == "SI"]
            ports = [pin for component, pin in reached if component == "PIN" and pin.startswith("scan_out")]
            if ports and not flops:
                if ports != ["scan_out[%d]" % index]:
                    faults.append("chain %d ends at %s" % (index, ", ".join(ports)))
                break
            if len(flops) != 1 or ports:
                faults.append("chain %d forks or breaks after %d flops" % (index, len(chain)))
                break
            chain.append(flops[0])
            net = layout.net_of.get((flops[0], "QN"))
        chains[index] = chain
    check.hold("scan chains traced", not faults, "; ".join(faults[:4]))

    expected = [domain for domain, count in CHAINS.items() for _ in range(count)]
    mixed = []
    lengths = collections.defaultdict(list)
    for index, chain in chains.items():
        found = {domains.get(name) for name in chain}
        if found != {expected[index]}:
            mixed.append("chain %d: %s" % (index, ", ".join(sorted(str(domain) for domain in found))))
        lengths[expected[index]].append(len(chain))
    check.hold("one clock domain a chain", not mixed, "; ".join(mixed[:4]))
    spread = {domain: max(values) - min(values) for domain, values in lengths.items() if values}
    check.hold("chain lengths balanced", all(value <= CHAIN_SPREAD for value in spread.values()),
               ", ".join("%s %d to %d" % (domain, min(lengths[domain]), max(lengths[domain])) for domain in lengths))
    stitched = collections.Counter(name for chain in chains.values() for name in chain)
    missing = [name for name in scan_flops if stitched[name] != 1]
    check.hold("every scan flop on one chain", not missing, "%d off or twice" % len(missing) if missing else "")

    endings = []
    for index, chain in chains.items():
        for position, name in enumerate(chain):
            source = register_behind(layout, library, layout.net_of.get((name, "D")))
            if source is None:
                continue
            source_domain = domains.get(source) or clock_of(layout, library, source)
            if source_domain is None or source_domain == domains.get(name):
                continue
            followers = set()
            for component, pin in trace_forward(layout, library, layout.net_of.get((name, "QN")), {"D"}):
                followers.add(component)
            if len(followers) != 1:
                continue
            if position == len(chain) - 1:
                endings.append("chain %d ends on %s" % (index, name))
            elif chain[position + 1] not in followers:
                endings.append("chain %d leaves %s for another flop" % (index, name))
    check.hold("synchronisers whole on their chains", not endings, "; ".join(endings[:4]))


def check_layers(check, layout, settings):
    signal = settings["signal_layers"].split("-")
    clock = settings["clock_layers"].split("-")
    check.hold("routing layers set within M1..M7",
               all(1 <= layer_number(layer) <= TOP_LAYER for layer in signal + clock) and layer_number(signal[1]) == TOP_LAYER,
               "signals %s, clocks %s" % (settings["signal_layers"], settings["clock_layers"]))
    used = set(layout.special_layers) | set(layout.wire_layers)
    for pin in layout.pins.values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if layer_number(layer) > TOP_LAYER)
    check.hold("nothing above M7", not above, ", ".join(above))
    supply = {layer for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    check.hold("supply pins on M7", supply == {"M%d" % TOP_LAYER}, ", ".join(sorted(supply)))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of a placed layout.")
    parser.add_argument("run", help="folder with place.def, settings.json and, if present, floorplan.def")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(arguments.platform, "lef", name + ".lef") for name in (BANK, BOUNDS_MEMORY)]
    library = Library(lefs)
    with open(os.path.join(arguments.run, "settings.json")) as handle:
        settings = json.load(handle)
    layout = Layout(os.path.join(arguments.run, "place.def"))
    floorplan_def = os.path.join(arguments.run, "floorplan.def")
    floorplan = Layout(floorplan_def) if os.path.exists(floorplan_def) else layout

    check = Check()
    check_outline(check, layout, floorplan, library, settings)
    check_macros(check, layout, library, settings)
    check_pins(check, layout, library)
    check_chains(check, layout, library)
    check_layers(check, layout, settings)
    return 1 if check.report() else 0


if __name__ == "__main__":
    sys.exit(main())
