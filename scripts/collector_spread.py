#!/usr/bin/env python3
# Register positions of the collector and its neighbours in a placed or routed DEF

import argparse
import math
import re
import statistics
import sys

from layout_reader import read_components, read_units, section_statements

# Groups in table order, each a pattern on the register's name
GROUPS = (
    ("entry_value", r"u_collector\.entry_value\b"),
    ("entry_count", r"u_collector\.entry_count\b"),
    ("entry_valid", r"u_collector\.entry_valid\b"),
    ("sample", r"u_collector\.sample_"),
    ("search", r"u_collector\.(candidate_|selected)"),
    ("ranker", r"u_collector\.(rank|load_pending|palette_load_)"),
    ("palette", r"u_palette_encoder\."),
    ("input", r"u_input\."),
)
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def register_positions(path):
    units = read_units(path)
    positions = {name: [] for name, _ in GROUPS}
    for instance, (master, place) in read_components(path).items():
        if place is None or not REGISTER.match(master):
            continue
        for name, pattern in GROUPS:
            if re.match(pattern, instance):
                positions[name].append((place[0] / units, place[1] / units))
                break
    return positions


def regions(path):
    units = read_units(path)
    found = []
    for words in section_statements(path, "REGIONS"):
        if words[0] != "-":
            continue
        numbers = [int(word) for word in words[2:] if word.lstrip("-").isdigit()]
        boxes = [tuple(value / units for value in numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
        found.append((words[1], boxes))
    return found


def centre(points):
    return statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points)


def main():
    parser = argparse.ArgumentParser(description="Register positions of the collector and its neighbours")
    parser.add_argument("def_file")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    positions = register_positions(arguments.def_file)
    label = arguments.label or arguments.def_file
    print(f"# {label}")
    print(f"{'group':12} {'regs':>5} {'mean x':>7} {'mean y':>7} {'sd x':>6} {'sd y':>6}"
          f" {'x from':>7} {'x to':>7} {'y from':>7} {'y to':>7}")
    for name, points in positions.items():
        if not points:
            print(f"{name:12} {0:5d}")
            continue
        x_mean, y_mean = centre(points)
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        # 5th to 95th percentile, so that a few strays do not set the extent
        low = int(0.05 * (len(xs) - 1))
        high = int(math.ceil(0.95 * (len(xs) - 1)))
        print(f"{name:12} {len(points):5d} {x_mean:7.1f} {y_mean:7.1f}"
              f" {statistics.pstdev(xs):6.1f} {statistics.pstdev(ys):6.1f}"
              f" {xs[low]:7.1f} {xs[high]:7.1f} {ys[low]:7.1f} {ys[high]:7.1f}")

    # Distance of the loop's two ends: table values against counts and search
    table = positions["entry_value"] + positions["entry_valid"]
    counts = positions["entry_count"] + positions["search"]
    if table and counts:
        (tx, ty), (cx, cy) = centre(table), centre(counts)
        print(f"table to counts and search: {math.hypot(cx - tx, cy - ty):.1f} um")
    collector = [point for name in ("entry_value", "entry_count", "entry_valid", "sample", "search", "ranker")
                 for point in positions[name]]
    if collector:
        x_mean, y_mean = centre(collector)
        print(f"collector: {len(collector)} registers, mean ({x_mean:.1f}, {y_mean:.1f}),"
              f" sd x {statistics.pstdev(x for x, _ in collector):.1f} um")
    for name, boxes in regions(arguments.def_file):
        text = " ".join(f"({x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f})" for x0, y0, x1, y1 in boxes)
        print(f"region {name}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
