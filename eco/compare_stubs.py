#!/usr/bin/env python3
"""Copy of the release's netlist with a stub flop for each register that only the patched
synthesis has, on the same clock and with nothing on its output, so that the two netlists pair
register by register and the new registers' data pins show up as compare points that differ."""

import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^\s*((?:DFF|SDF)\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def registers(text):
    return {match.group(2): (match.group(1), match.group(3)) for match in REGISTER.finditer(text)}


def main(release_path, patched_path, output_path):
    release = Path(release_path).read_text()
    patched = Path(patched_path).read_text()
    known = registers(release)
    stubs = []
    for name, (master, pins) in registers(patched).items():
        if name in known:
            continue
        clock = re.search(r"\.CLK\(\s*([^)\s]+)\s*\)", pins)
        if not clock:
            raise ValueError(f"new register {name} has no clock connection")
        stubs.append(f"  {master} {name} (\n    .CLK({clock.group(1)}),\n    .D(1'b0),\n    .QN()\n  );\n")
    end = release.rindex("endmodule")
    Path(output_path).write_text(release[:end] + "".join(stubs) + release[end:])
    print(f"compare stubs: {len(stubs)} registers of the patched synthesis are new")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: compare_stubs.py RELEASE.v PATCHED.v OUTPUT.v")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
