#!/usr/bin/env python3
import argparse
import os
import re
import struct
import zlib

import numpy

UNITS = [
    ("u_scatter", (230, 80, 60)),
    ("u_gather", (60, 160, 230)),
    ("u_readout", (240, 200, 40)),
    ("u_grad_write", (150, 90, 220)),
    ("u_offset", (40, 200, 120)),
    ("u_arbiter", (250, 130, 200)),
    ("u_bank_array", (200, 200, 200)),
    ("u_ctrl", (255, 255, 255)),
    ("u_regs", (120, 120, 60)),
]
OTHER = (90, 90, 90)
MACRO = (70, 110, 70)
PIN = (255, 60, 60)


def cell_sizes(platform):
    sizes = {}
    lef_dir = os.path.join(platform, "lef")
    names = [name for name in os.listdir(lef_dir) if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeram")]
    for name in names:
        with open(os.path.join(lef_dir, name)) as handle:
            text = handle.read()
        for macro, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of a placed layout with each unit in its own colour.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--pixel", type=float, default=0.25, help="microns a pixel")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.platform)
    with open(arguments.def_file) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = 1.0 / arguments.pixel
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def paint(x, y, cell_width, cell_height, colour):
        left, right = int(x * scale), max(int((x + cell_width) * scale), int(x * scale) + 1)
        top, bottom = height - int((y + cell_height) * scale), height - int(y * scale)
        image[max(top, 0):max(bottom, top + 1), max(left, 0):right] = colour

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master.startswith("TAPCELL"):
            continue
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith("fakeram"):
            colour = MACRO
        else:
            colour = next((colour for unit, colour in UNITS if name.startswith(unit + ".")), OTHER)
        paint(int(x) / dbu, int(y) / dbu, cell_width, cell_height, colour)

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for x, y in re.findall(r"\+ PLACED \( (-?\d+) (-?\d+) \)", pins):
        paint(int(x) / dbu - 0.5, int(y) / dbu - 0.5, 1.0, 1.0, PIN)

    legend_y = 4
    for unit, colour in UNITS:
        image[legend_y:legend_y + 8, 4:16] = colour
        legend_y += 12
    write_png(arguments.png_file, image)
    print("legend, top down: " + ", ".join(unit for unit, _ in UNITS))


if __name__ == "__main__":
    main()
