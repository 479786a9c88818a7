#!/usr/bin/env python3
"""Setup endpoints of a sign-off timing run below an aim, grouped by unit and kind, for the run records."""

import argparse
import collections
import re
import sys

KINDS = [
    ("gating check", lambda start, end: end.endswith("/ENA")),
    ("register file", lambda start, end: ".g_macro.u_macro/" in start + end),
    ("port", lambda start, end: "/" not in start or "/" not in end),
    ("collector victim search", lambda start, end: re.match(r"u_collector\.(candidate|search|selected)", end)),
    ("collector lookup and count", lambda start, end: re.match(r"u_collector\.(entry|g_entry)", end)),
    ("compare array", lambda start, end: end.startswith("u_palette_encoder")),
]


def kind_of(start, end):
    for name, test in KINDS:
        if test(start, end):
            return name
    return "other"


def unit_of(pin):
    return pin.split(".")[0].split("/")[0] if "." in pin or "/" in pin else "port"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--aim", type=float, default=0.0, help="slack aim in ps")
    parser.add_argument("--worst", type=int, default=3, help="paths listed for each group")
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    read = 0
    with open(args.table) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                sys.exit(f"slack-groups: FAIL, unread line: {line.strip()}")
            read += 1
            slack = float(fields[4]) * 1000
            if slack >= args.aim:
                continue
            end, start = fields[5], fields[6]
            groups[(unit_of(end), kind_of(start, end))].append((slack, start, end))
    if read == 0:
        sys.exit(f"slack-groups: FAIL, no setup endpoint in {args.table}")

    print(f"{read} setup endpoints, {sum(map(len, groups.values()))} below {args.aim:+.1f} ps")
    print(f"{'unit':<20} {'kind':<28} {'endpoints':>9} {'worst (ps)':>11}")
    for key, paths in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        paths.sort()
        print(f"{key[0]:<20} {key[1]:<28} {len(paths):>9} {paths[0][0]:>11.1f}")
        for slack, start, end in paths[:args.worst]:
            print(f"    {slack:7.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
