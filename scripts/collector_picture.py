#!/usr/bin/env python3
# Picture of a placed DEF: cells in grey, macros and regions outlined, the collector's registers and
# its neighbours in colour

import argparse
import glob
import os
import re
import struct
import sys
import zlib

import numpy

from collector_spread import GROUPS, REGISTER, regions
from layout_reader import read_components, read_lef, read_units

COLOURS = {
    "entry_value": (0, 110, 255),
    "entry_count": (230, 0, 0),
    "entry_valid": (255, 140, 0),
    "sample": (0, 190, 220),
    "search": (200, 0, 200),
    "ranker": (120, 60, 0),
    "palette": (0, 160, 0),
    "input": (230, 200, 0),
}
PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP")


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Placement picture with the collector's registers in colour")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(f"{platform}/lef/fakeregfile_*.lef")
    masters, _ = read_lef(lefs)
    units = read_units(arguments.def_file)
    components = read_components(arguments.def_file)

    with open(arguments.def_file) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in line.split() if word.lstrip("-").isdigit()]
                die_width, die_height = numbers[2] / units, numbers[3] / units
                break
    scale = arguments.scale
    image = numpy.full((int(die_height * scale) + 1, int(die_width * scale) + 1, 3), 255, numpy.uint8)

    def box(x0, y0, x1, y1, colour, outline=False):
        # Rows of the image run from north to south
        left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
        top, bottom = image.shape[0] - max(int(y0 * scale) + 1, int(y1 * scale)), image.shape[0] - int(y0 * scale)
        if outline:
            image[top:bottom, left:left + 2] = colour
            image[top:bottom, right - 2:right] = colour
            image[top:top + 2, left:right] = colour
            image[bottom - 2:bottom, left:right] = colour
        else:
            image[top:bottom, left:right] = colour

    highlighted = []
    for name, (master_name, place) in components.items():
        master = masters.get(master_name)
        if place is None or master is None or PHYSICAL.search(master_name):
            continue
        x, y = place[0] / units, place[1] / units
        width, height = (master.height, master.width) if place[2] in ("E", "W", "FE", "FW") else (master.width, master.height)
        if master.kind.startswith("BLOCK"):
            box(x, y, x + width, y + height, (90, 90, 90))
            continue
        colour = (200, 200, 200)
        if REGISTER.match(master_name):
            for group, pattern in GROUPS:
                if re.match(pattern, name):
                    highlighted.append((x, y, x + width, y + height, COLOURS[group]))
                    break
        box(x, y, x + width, y + height, colour)
    for x0, y0, x1, y1, colour in highlighted:
        box(x0, y0, x1, y1, colour)
    for _, boxes in regions(arguments.def_file):
        for x0, y0, x1, y1 in boxes:
            box(x0, y0, x1, y1, (0, 0, 0), outline=True)

    write_png(arguments.png_file, image)
    legend = ", ".join(f"{group} {colour}" for group, colour in COLOURS.items())
    print(f"wrote {arguments.png_file}: {legend}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
