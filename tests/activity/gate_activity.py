#!/usr/bin/env python3
"""Judge the clock gates of a gate-level workload run against the netlist and the RTL run."""

import argparse
import re
import sys

# Both runs start from random register state, and the first core edges come before the reset
# synchronizers settle, so an enable count may differ from the RTL's by those edges.
RESET_EDGES = 2

GATE_LINE = re.compile(r"^GATE fbc_tb\.dut\.(\S+)\.u_activity (\d+) (\d+) (\d+)$")
NETLIST_GATE = re.compile(r"^\s*(ICG\w+)\s+(\\\S+|\w+)\s*\(", re.M)

# The layout gives a gate at its largest size that is still over the slew aim a twin on the same
# enable, named after it, which must gate exactly the RTL gate's cycles
TWIN = re.compile(r"_twin\d+$")


def read_counts(path, suffix):
    counts = {}
    with open(path) as log:
        for line in log:
            match = GATE_LINE.match(line.rstrip())
            if match:
                name = match.group(1).replace("\\", "") + suffix
                counts[name] = tuple(int(value) for value in match.group(2, 3, 4))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("gate_log")
    parser.add_argument("rtl_log")
    parser.add_argument("table")
    parser.add_argument("--idle", nargs="*", default=[],
                        help="gates whose enable is never high on the workload")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        cells = {name.lstrip("\\"): cell for cell, name in NETLIST_GATE.findall(netlist.read())}
    gates = read_counts(arguments.gate_log, "")
    reference = read_counts(arguments.rtl_log, ".u_cell")

    faults = []
    names = sorted(set(cells) | set(gates) | set(reference))
    with open(arguments.table, "w") as table:
        table.write(f"{'gate':58} {'cell':22} {'cycles':>8} {'enabled':>8} {'edges':>8} "
                    f"{'duty':>8} {'RTL':>8}\n")
        for name in names:
            cell = cells.get(name, "-")
            cycles, enabled, edges = gates.get(name, (0, 0, 0))
            rtl_name = TWIN.sub("", name)
            rtl_enabled = reference[rtl_name][1] if rtl_name in reference else None
            duty = enabled / cycles * 100 if cycles else 0.0
            table.write(f"{name:58} {cell:22} {cycles:8d} {enabled:8d} {edges:8d} {duty:7.2f}% "
                        f"{'-' if rtl_enabled is None else rtl_enabled:>8}\n")

            if name not in cells:
                faults.append(f"{name}: a clock gate of the RTL with no gate cell in the netlist")
                continue
            if name not in gates:
                faults.append(f"{name}: {cell} in the netlist but missing from the run")
                continue
            if rtl_name not in reference:
                faults.append(f"{name}: no clock gate of that name in the RTL")
                continue
            if edges != enabled:
                faults.append(f"{name}: {edges} gated edges against {enabled} enabled cycles")
            if abs(enabled - rtl_enabled) > RESET_EDGES:
                faults.append(f"{name}: enabled in {enabled} cycles against {rtl_enabled} in the RTL")
            if edges == 0 and name not in arguments.idle:
                faults.append(f"{name}: no gated edge in the whole run")
            if name in arguments.idle and (edges or rtl_enabled):
                faults.append(f"{name}: listed as idle but enabled in {max(edges, rtl_enabled)} cycles")

    for name in arguments.idle:
        if name not in names:
            faults.append(f"{name}: listed as idle but no such gate")
    if not names:
        faults.append("no clock gate in the netlist, the run or the RTL")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"check-gated-activity: FAIL, {len(faults)} faults over {len(names)} gates")
        return 1
    print(f"check-gated-activity: PASS, {len(names)} gates, every gated edge count equal to its "
          f"enabled cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
