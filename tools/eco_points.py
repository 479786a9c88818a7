#!/usr/bin/env python3
"""Compare points of an eqcheck point sweep (search: points), one a line as 'differs NAME'.
Fails unless the run ended with every point decided."""

import json
import sys
from pathlib import Path


def main(report_path, output_path):
    report = json.loads(Path(report_path).read_text())
    reasons = report.get("reasons") or []
    if report.get("verdict") == "EQUIVALENT":
        print("compare points: the netlists are equal, so the patch changes nothing")
        return 1
    if len(reasons) != 1 or reasons[0].get("code") != "points-left":
        print(f"compare points: the run ended with {report.get('verdict')}: {report.get('why')}")
        return 1
    if "0 are not decided" not in reasons[0].get("detail", ""):
        print(f"compare points: some points are undecided: {reasons[0].get('detail')}")
        return 1
    points = reasons[0].get("objects") or []
    if len(points) != reasons[0].get("objects_count") or not points:
        print("compare points: the report lists fewer points than it counts")
        return 1
    for point in points:
        if not point.startswith("differs "):
            print(f"compare points: can't read '{point}'")
            return 1
    Path(output_path).write_text("\n".join(points) + "\n")
    print(f"compare points: {len(points)} differ or are new")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: eco_points.py REPORT.json OUTPUT")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
