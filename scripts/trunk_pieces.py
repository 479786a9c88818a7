#!/usr/bin/env python3
# What stands around each clock trunk piece below M6 that the trunk check finds on a routed DEF:
# the pins of the piece's net nearest to it, and every wire, via and supply strap of any net on
# the layer above, in a window along that layer's direction at the nearest pin. A diagnosis aid
# for the trunk records; it judges nothing and its exit status is the check's.

import argparse
import re
import subprocess
import sys
from pathlib import Path

import layout_reader

HERE = Path(__file__).resolve().parent
ABOVE = {"M2": "M3", "M3": "M4", "M4": "M5", "M5": "M6"}
WIDTHS = {"M3": 18, "M4": 24, "M5": 32, "M6": 32, "M7": 32}
PIECE = re.compile(r"^FAIL: (\S+): (?:wire on (M\d) from \(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\)"
                   r"|via stack from (M\d) at \(([\d.]+), ([\d.]+)\))")


def special_segments(path):
    found = []
    for words in layout_reader.section_statements(path, "SPECIALNETS"):
        if words[0] != "-":
            continue
        name, index, layer, width, point = words[1], 2, None, 0, None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words):
                layer, width, point = words[index + 1], int(words[index + 2]), None
                index += 3
                continue
            if word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                new = (int(x) if x != "*" else point[0], int(y) if y != "*" else point[1])
                if point is not None and layer in WIDTHS:
                    half = width // 2
                    found.append((layer, name, min(point[0], new[0]) - half, min(point[1], new[1]) - half,
                                  max(point[0], new[0]) + half, max(point[1], new[1]) + half, "strap"))
                point = new
                index += 4
                continue
            index += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--clocks", default="core_clk,apb_clk")
    options = parser.parse_args()
    check = subprocess.run([sys.executable, str(HERE / "check_trunk.py"), options.def_path, *options.lef,
                            "--clocks", options.clocks, "--show", "100000"], capture_output=True, text=True)
    if not re.search(r"^check-trunk: (PASS|FAIL)", check.stdout, re.M):
        print(check.stdout + check.stderr)
        print("trunk-pieces: the trunk check gave no verdict")
        return 1
    pieces = [line for line in check.stdout.splitlines() if line.startswith("FAIL: ")]

    masters, lef_vias = layout_reader.read_lef(options.lef)
    units = layout_reader.read_units(options.def_path)
    vias = {name: [(layer, tuple(round(value * units) for value in rect)) for layer, rect in shapes]
            for name, shapes in lef_vias.items()}
    vias.update(layout_reader.read_vias(options.def_path))
    via_metals = {}
    for name, shapes in vias.items():
        metals = sorted({layer for layer, _ in shapes if re.fullmatch(r"M\d", layer)})
        if len(metals) == 2:
            via_metals[name] = tuple(metals)
    components = layout_reader.read_components(options.def_path)
    names = {layout_reader.unescape(words[1]) for words in layout_reader.section_statements(options.def_path, "NETS")
             if words[0] == "-"}
    nets = layout_reader.read_nets(options.def_path, names, via_metals)
    shapes = special_segments(options.def_path)
    for net in nets.values():
        for layer, start, end in net.wires:
            if layer in WIDTHS:
                half = WIDTHS[layer] // 2
                shapes.append((layer, net.name, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                               max(start[0], end[0]) + half, max(start[1], end[1]) + half, "wire"))
        for via, _, point in net.vias:
            for layer, rect in vias.get(via, []):
                if layer in WIDTHS:
                    shapes.append((layer, net.name, point[0] + rect[0], point[1] + rect[1],
                                   point[0] + rect[2], point[1] + rect[3], "via " + via))

    def microns(value):
        return f"{value / units:.3f}"

    for line in pieces:
        match = PIECE.match(line)
        if not match:
            print(line)
            continue
        if match.group(1) is None:
            continue
        name = match.group(1)
        if match.group(2):
            layer = match.group(2)
            x0, y0, x1, y1 = (round(float(match.group(index)) * units) for index in range(3, 7))
        else:
            layer = match.group(7)
            x0 = x1 = round(float(match.group(8)) * units)
            y0 = y1 = round(float(match.group(9)) * units)
        print(f"\n{line[6:]}")
        candidates = []
        for instance, pin in nets[name].connections:
            if instance == "PIN":
                continue
            for pin_layer, rect in layout_reader.pin_shapes(components, masters, instance, pin, units):
                centre = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
                distance = min(abs(centre[0] - x0) + abs(centre[1] - y0), abs(centre[0] - x1) + abs(centre[1] - y1))
                candidates.append((distance, instance, components[instance][0], pin, pin_layer, rect,
                                   components[instance][1][2]))
        candidates.sort()
        seen = []
        for distance, instance, master, pin, pin_layer, rect, orientation in candidates:
            if (instance, pin) in seen:
                continue
            seen.append((instance, pin))
            if len(seen) > 2:
                break
            print(f"  pin {instance} ({master}, {orientation}) {pin} on {pin_layer} ({microns(rect[0])}, "
                  f"{microns(rect[1])}) to ({microns(rect[2])}, {microns(rect[3])}), {microns(distance)} um away")
        rect = candidates[0][5]
        x, y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
        above = ABOVE[layer]
        # M6 runs across, M5 upright: the window runs along the layer above, 1.5 um each way
        if above in ("M6", "M4", "M2"):
            window = (x - 1500, y - 150, x + 1500, y + 150)
        else:
            window = (x - 150, y - 1500, x + 150, y + 1500)
        for shape in sorted(shapes, key=lambda item: (item[1], item[2], item[3])):
            if shape[0] == above and shape[2] <= window[2] and shape[4] >= window[0] \
                    and shape[3] <= window[3] and shape[5] >= window[1]:
                print(f"  {above} {shape[6]} {shape[1]} ({microns(shape[2])}, {microns(shape[3])}) to "
                      f"({microns(shape[4])}, {microns(shape[5])})")
    print(f"\ntrunk-pieces: {len(pieces)} findings of the trunk check")
    return check.returncode


if __name__ == "__main__":
    sys.exit(main())
