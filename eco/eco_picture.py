#!/usr/bin/env python3
# Picture of an ECO's routed DEF against its start: cells in grey, macros dark, the cells that the
# ECO added in red and the places of the cells that it removed in blue

import argparse
import glob
import os
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

from collector_picture import write_png  # noqa: E402
from layout_reader import read_components, read_lef, read_units  # noqa: E402

PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP")
ADDED = (230, 0, 0)
REMOVED = (0, 90, 255)


def die_size(path, units):
    with open(path) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in line.split() if word.lstrip("-").isdigit()]
                return numbers[2] / units, numbers[3] / units
    raise ValueError(f"{path} has no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description="ECO picture: added cells in red, removed ones in blue")
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("png_file")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per micron")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(f"{platform}/lef/fakeregfile_*.lef")
    masters, _ = read_lef(lefs)
    units = read_units(arguments.eco_def)
    start = read_components(arguments.start_def)
    final = read_components(arguments.eco_def)
    die_width, die_height = die_size(arguments.eco_def, units)
    scale = arguments.scale
    image = numpy.full((int(die_height * scale) + 1, int(die_width * scale) + 1, 3), 255, numpy.uint8)

    def cell_box(master_name, place):
        master = masters[master_name]
        x, y = place[0] / units, place[1] / units
        width, height = (master.height, master.width) if place[2] in ("E", "W", "FE", "FW") else (master.width, master.height)
        return x, y, x + width, y + height

    def paint(x0, y0, x1, y1, colour, grow=0.0):
        x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
        left, right = max(0, int(x0 * scale)), max(int(x0 * scale) + 1, int(x1 * scale))
        top = image.shape[0] - max(int(y0 * scale) + 1, int(y1 * scale))
        bottom = image.shape[0] - int(y0 * scale)
        image[max(0, top):bottom, left:right] = colour

    marks = []
    for name, (master_name, place) in final.items():
        if place is None or master_name not in masters or PHYSICAL.search(master_name):
            continue
        box = cell_box(master_name, place)
        paint(*box, (90, 90, 90) if masters[master_name].kind.startswith("BLOCK") else (205, 205, 205))
        if name not in start:
            marks.append((box, ADDED))
    removed = 0
    for name, (master_name, place) in start.items():
        if name in final or place is None or master_name not in masters or PHYSICAL.search(master_name):
            continue
        marks.append((cell_box(master_name, place), REMOVED))
        removed += 1
    for box, colour in marks:
        paint(*box, colour, grow=0.3)

    write_png(arguments.png_file, image)
    added = sum(1 for _, colour in marks if colour == ADDED)
    print(f"wrote {arguments.png_file}: {added} added logic cells in red, {removed} removed in blue")
    return 0


if __name__ == "__main__":
    sys.exit(main())
