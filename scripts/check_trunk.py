#!/usr/bin/env python3
# Clock trunk nets of a routed DEF: wires on M6 and M7 only, and below M6 nothing but the via
# stacks that take each trunk net down to the pins of its own cells

import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

import layout_reader

TRUNK_METALS = (6, 7)
TREE_CELLS = re.compile(r"^(BUF|INV|HB|ICG)")
KINDS = ("via pad", "patch", "access step", "wire")


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def clock_tree(nets, pins, components, masters, clock_ports):
    net_of = {}
    for net in nets.values():
        for instance, pin in net.connections:
            net_of[(instance, pin)] = net.name
    trunk = []
    leaves = 0
    frontier = []
    for port in clock_ports:
        if port not in pins or pins[port][0] not in nets:
            raise ValueError(f"no net on the clock port {port}")
        frontier.append(pins[port][0])
    seen = set()
    while frontier:
        name = frontier.pop()
        if name in seen:
            continue
        seen.add(name)
        children = []
        for instance, pin in nets[name].connections:
            if instance == "PIN":
                continue
            master = masters[components[instance][0]]
            if TREE_CELLS.match(master.name) and pin in ("A", "CLK"):
                children.extend(net_of[(instance, out)] for out, facts in master.pins.items()
                                if facts["direction"] == "OUTPUT" and (instance, out) in net_of)
        if children:
            trunk.append(name)
            frontier.extend(children)
        else:
            leaves += 1
    return trunk, leaves


# Tolerances from the kit's layer rules and the routing tracks, in DEF units
def derive_limits(layers, tracks, units):
    limits = {}
    for name, layer in layers.items():
        index = metal_index(name)
        if index is None or index >= TRUNK_METALS[0]:
            continue
        width = round(layer["width"] * units)

        # A minimum-area patch at the least width is never longer than the whole minimum-area shape
        patch = math.ceil(layer["area"] / layer["width"] * units - 1e-6) if layer["area"] else width

        # A step on this layer runs from the via below to the via above, which stands on a track
        # of the layer above. Those tracks cross this layer, and the step may reach the nearest
        # one on either side but never pass one. M1 holds the pins and gets no step.
        axis = "X" if layer["direction"] == "HORIZONTAL" else "Y"
        above = tracks.get((f"M{index + 1}", axis), [])
        if len(above) < 2:
            raise ValueError(f"no {axis} tracks on M{index + 1}")
        pitch = max(second - first for first, second in zip(above, above[1:]))
        limits[index] = {"width": width, "patch": patch, "axis": 0 if axis == "X" else 1,
                         "tracks": above, "step": pitch}
    return limits


def tracks_passed(limit, start, end):
    low, high = sorted((start[limit["axis"]], end[limit["axis"]]))
    return bisect.bisect_left(limit["tracks"], high) - bisect.bisect_right(limit["tracks"], low)


def microns(point, units):
    return f"({point[0] / units:.3f}, {point[1] / units:.3f})"


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def on_segment(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
            and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
            and (start[0] == end[0] or start[1] == end[1]))


class Groups:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--clocks", default="core_clk,apb_clk")
    parser.add_argument("--show", type=int, default=30, help="failures to print")
    options = parser.parse_args()
    def_path = options.def_path
    clock_ports = options.clocks.split(",")

    try:
        layers = {}
        for path in options.lef:
            layers.update(layout_reader.read_layers(path))
        if not layers:
            raise ValueError("no routing layers in the LEF files")
        masters, lef_vias = layout_reader.read_lef(options.lef)
        units = layout_reader.read_units(def_path)
        vias = {name: [(layer, tuple(round(value * units) for value in rect)) for layer, rect in shapes]
                for name, shapes in lef_vias.items()}
        vias.update(layout_reader.read_vias(def_path))
        via_metals = {}
        for name, shapes in vias.items():
            metals = sorted({layer for layer, _ in shapes if metal_index(layer)}, key=metal_index)
            if len(metals) == 2:
                via_metals[name] = tuple(metals)
        limits = derive_limits(layers, layout_reader.read_tracks(def_path), units)
        components = layout_reader.read_components(def_path)
        pins = layout_reader.read_pins(def_path)
        nets = layout_reader.read_nets(def_path)
        missing = {master for master, _ in components.values() if master not in masters}
        if missing:
            raise ValueError(f"masters missing from the LEF: {' '.join(sorted(missing)[:5])}")
        trunk, leaves = clock_tree(nets, pins, components, masters, clock_ports)
        nets = layout_reader.read_nets(def_path, set(trunk), via_metals)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check-trunk: FAIL, {error}")
        return 1
    print(f"layout {def_path}: {len(trunk)} trunk nets and {leaves} leaf nets under {' and '.join(clock_ports)}")

    failures = []
    counts = defaultdict(int)
    longest = defaultdict(int)
    stacks = 0

    def count(kind, index, length):
        counts[(kind, index)] += 1
        longest[(kind, index)] = max(longest[(kind, index)], length)

    for name in sorted(trunk):
        net = nets[name]
        if not net.wires and not net.vias:
            failures.append(f"{name} is not routed")
            continue

        # Pin shapes of the cells and ports that the net connects
        pin_shapes = defaultdict(list)
        for instance, pin in net.connections:
            if instance == "PIN":
                box = pins.get(pin, (None, None))[1]
                if box:
                    pin_shapes[None].append(box)
            else:
                for layer, rect in layout_reader.pin_shapes(components, masters, instance, pin, units):
                    pin_shapes[metal_index(layer)].append(rect)

        # Pieces below M6, joined into groups where they touch on one layer
        groups = Groups()
        wires = []
        for layer, start, end in net.wires:
            index = metal_index(layer)
            if index is None or index > TRUNK_METALS[-1]:
                failures.append(f"{name}: wire on {layer} from {microns(start, units)} to {microns(end, units)}")
            elif index < TRUNK_METALS[0]:
                wires.append((index, start, end))
                groups.join((index, start), (index, end))
        cuts = []
        for via, _, point in net.vias:
            if via not in via_metals:
                failures.append(f"{name}: via {via} at {microns(point, units)} has no known metals")
                continue
            bottom, top = (metal_index(layer) for layer in via_metals[via])
            if top > TRUNK_METALS[-1]:
                failures.append(f"{name}: via {via} at {microns(point, units)} reaches {via_metals[via][1]}")
            elif bottom < TRUNK_METALS[0]:
                cuts.append((via, bottom, top, point))
                groups.join((bottom, point), (top, point))
        patches = []
        for layer, point, rect in net.patches:
            index = metal_index(layer)
            if index is not None and index < TRUNK_METALS[0]:
                patches.append((index, point, rect))
                groups.find((index, point))
        for _, bottom, top, point in cuts:
            for index, start, end in wires:
                if index in (bottom, top) and on_segment(point, start, end):
                    groups.join((index, point), (index, start))

        # Each group is one stack, which must land on a pin of the net and reach M6
        landing = {}
        reaches = set()
        for key in list(groups.parent):
            index, point = key
            if any(inside(point, rect) for rect in pin_shapes.get(index, [])):
                landing[groups.find(key)] = key
        for _, _, top, point in cuts:
            if top == TRUNK_METALS[0]:
                reaches.add(groups.find((top, point)))
        lowest = {}
        for key in groups.parent:
            root = groups.find(key)
            if key[0] < TRUNK_METALS[0] and (root not in lowest or key < lowest[root]):
                lowest[root] = key
        stacks += len(lowest)
        for root, (index, point) in sorted(lowest.items(), key=lambda item: item[1]):
            where = f"M{index} at {microns(point, units)}"
            if root not in landing:
                failures.append(f"{name}: via stack from {where} stands on no pin of the net")
            if root not in reaches:
                failures.append(f"{name}: via stack from {where} does not reach M{TRUNK_METALS[0]}")

        # Vias: one cut, counted as a pad on each metal below M6
        arrivals = defaultdict(set)
        departures = defaultdict(set)
        for via, bottom, top, point in cuts:
            shapes = vias[via]
            if sum(1 for layer, _ in shapes if metal_index(layer) is None) != 1:
                failures.append(f"{name}: via {via} at {microns(point, units)} has more than one cut")
            for layer, rect in shapes:
                index = metal_index(layer)
                if index is not None and index < TRUNK_METALS[0]:
                    count("via pad", index, max(rect[2] - rect[0], rect[3] - rect[1]))
            arrivals[(top, point)].add(bottom)
            departures[(bottom, point)].add(top)

        # Patches: no longer than the minimum area needs, and no wider than the least width
        for index, point, rect in patches:
            limit = limits[index]
            along = rect[2 + limit["axis"]] - rect[limit["axis"]]
            across = rect[3 - limit["axis"]] - rect[1 - limit["axis"]]
            if along > limit["patch"] or across > limit["width"]:
                over = (f"over the {limit['patch'] / units:.3f} um that the minimum area needs"
                        if along > limit["patch"] else f"wider than the least width of {limit['width'] / units:.3f} um")
                failures.append(f"{name}: patch on M{index} at {microns(point, units)}, "
                                f"{along / units:.3f} um along and {across / units:.3f} um across, {over}")
            count("patch", index, along)

        # Wires: only the step from the via below to the via above, passing no track above. The
        # router may write one step as two segments where the trunk rule's taper ends, so
        # touching segments on one line are taken as one run.
        lines = defaultdict(list)
        for index, start, end in wires:
            axis = 0 if start[1] == end[1] else 1
            lines[(index, axis, start[1 - axis])].append(sorted((start[axis], end[axis])))
        runs = []
        for (index, axis, line), spans in lines.items():
            spans.sort()
            merged = [spans[0]]
            for low, high in spans[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            for low, high in merged:
                ends = [(low, line), (high, line)] if axis == 0 else [(line, low), (line, high)]
                runs.append((index, axis, ends[0], ends[1]))
        for index, axis, start, end in sorted(runs):
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            limit = limits[index]
            passed = tracks_passed(limit, start, end)
            between = any(
                (arrivals.get((index, low)) or any(inside(low, rect) for rect in pin_shapes.get(index, [])))
                and departures.get((index, high)) for low, high in ((start, end), (end, start)))
            if index > 1 and axis == limit["axis"] and passed == 0 and between:
                count("access step", index, length)
                continue
            count("wire", index, length)
            tracks = "track" if passed == 1 else "tracks"
            if axis != limit["axis"]:
                how = "across the layer"
            elif not between:
                how = f"past {passed} M{index + 1} {tracks}, not from a via below to a via above"
            else:
                how = f"past {passed} M{index + 1} {tracks}"
            failures.append(f"{name}: wire on M{index} from {microns(start, units)} to {microns(end, units)}, "
                            f"{length / units:.3f} um, {how}")

    if not trunk:
        failures.append("no trunk net was found")

    # Pieces below M6 by layer and kind
    print(f"{stacks} via stacks below M{TRUNK_METALS[0]}, pieces by layer and kind (count, longest um):")
    print("  layer  " + "".join(f"{kind:>20}" for kind in KINDS))
    for index in sorted(limits):
        cells = [f"{counts[(kind, index)]}, {longest[(kind, index)] / units:.3f}" if counts[(kind, index)]
                 else "0" for kind in KINDS]
        print(f"  M{index:<5} " + "".join(f"{cell:>20}" for cell in cells))
    print("longest patch and access step allowed (um): " + ", ".join(
        f"M{index} {limit['patch'] / units:.3f} and {limit['step'] / units:.3f}"
        for index, limit in sorted(limits.items()) if index > 1))

    for failure in failures[:options.show]:
        print(f"FAIL: {failure}")
    if len(failures) > options.show:
        print(f"FAIL: and {len(failures) - options.show} more")
    print(f"check-trunk: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
