#!/usr/bin/env python3
"""Registers behind clock gates, and the four-state checks of their reset."""

import argparse
import json
import re
import sys
from collections import defaultdict

GATE = "fbc_clock_gate"
RESET_SYNC = "fbc_reset_sync"
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
SYNC_RESET_FLOPS = {"$sdff", "$sdffe", "$sdffce"}
ASYNC_RESET_FLOPS = {"$adff", "$adffe", "$dffsr", "$dffsre"}
INTEGRAL = re.compile(r"^(?:logic|reg|bit|wire)((?:\[-?\d+:-?\d+\])*)(?:\$\[(-?\d+):(-?\d+)\])?$")
RANGE = re.compile(r"\[(-?\d+):(-?\d+)\]")


def fail(message):
    print(f"gated_registers: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# Declared types and enclosing modules by hierarchical path, from the elaborated syntax tree
def collect_types(members, path, module, types):
    for member in members or []:
        kind = member.get("kind")
        name = member.get("name", "")
        if kind in ("Variable", "Net"):
            types[path + (name,)] = (member.get("type", ""), module)
        elif kind == "Instance":
            body = member.get("body", {})
            collect_types(body.get("members"), path + (name,), body.get("name"), types)
        elif kind == "GenerateBlock":
            if member.get("isUninstantiated"):
                continue
            label = name or f"genblk{member.get('constructIndex', 0)}"
            collect_types(member.get("members"), path + (label,), module, types)
        elif kind == "GenerateBlockArray":
            for block in member.get("members") or []:
                if block.get("kind") != "GenerateBlock" or block.get("isUninstantiated"):
                    continue
                index = next((item.get("value") for item in block.get("members") or []
                              if item.get("kind") == "Parameter"), None)
                if index is None:
                    continue
                collect_types(block.get("members"), path + (f"{name}[{index}]",), module, types)


def top_members(tree, top):
    for member in tree.get("members", []):
        if member.get("kind") == "Instance" and member.get("name") == top:
            return member["body"]["members"]
    fail(f"no instance of {top} in the syntax tree")


def select(left, right, position):
    """Index of the position-th element, counted from the right, of a range [left:right]."""
    return right + position if left >= right else right - position


def size(bounds):
    return abs(bounds[0] - bounds[1]) + 1


class Reference:
    """How the bits of one named net are written in SystemVerilog."""

    def __init__(self, path, module, width, packed=None, unpacked=None, integral=True):
        self.path = path
        self.module = module
        self.width = width
        self.packed = packed or []
        self.unpacked = unpacked
        self.integral = integral

    def name(self):
        return ".".join(self.path)

    def element_width(self):
        width = 1
        for bounds in self.packed:
            width *= size(bounds)
        return width

    def bit(self, position):
        """Indices that select the position-th bit: all but the last, and the last (or None)."""
        element_width = self.element_width()
        indices = []
        if self.unpacked:
            indices.append(select(self.unpacked[0], self.unpacked[1], position // element_width))
        remainder = position % element_width
        packed = []
        for bounds in reversed(self.packed):
            packed.append(select(bounds[0], bounds[1], remainder % size(bounds)))
            remainder //= size(bounds)
        packed.reverse()
        if packed:
            return tuple(indices + packed[:-1]), packed[-1]
        return tuple(indices), None


def reference_for(netname, net, types):
    path = tuple(net.get("attributes", {}).get("hdlname", netname).split(" "))
    if path not in types:
        return None
    declared, module = types[path]
    width = len(net["bits"])
    match = INTEGRAL.match(declared)
    if match is None:
        return Reference(path, module, width, integral=False)
    packed = [(int(left), int(right)) for left, right in RANGE.findall(match.group(1))]
    unpacked = (int(match.group(2)), int(match.group(3))) if match.group(2) is not None else None
    reference = Reference(path, module, width, packed, unpacked)
    if reference.element_width() * (size(unpacked) if unpacked else 1) != width:
        return None
    return reference


SOURCE = re.compile(r"^(.*):(\d+)\.\d+")
TARGET = re.compile(r"\b([A-Za-z_]\w*)\s*(?:\[[^]]*\]\s*)*<=")


def assigned_in(source):
    """Names that the process starting at a source location assigns without blocking."""
    match = SOURCE.match(source)
    if match is None:
        return set()
    try:
        with open(match.group(1)) as handle:
            lines = handle.readlines()
    except OSError:
        return set()
    first = int(match.group(2)) - 1
    if first >= len(lines):
        return set()
    indent = len(lines[first]) - len(lines[first].lstrip())
    block = [lines[first]]
    for line in lines[first + 1:]:
        block.append(line)
        stripped = line.strip()
        if stripped and len(line) - len(line.lstrip()) <= indent:
            break
    return set(TARGET.findall("".join(block).replace("<=", " <=")))


def ranges(indices):
    """Runs of consecutive indices, highest first, as (high, low) pairs."""
    runs = []
    for index in sorted(set(indices), reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return [tuple(run) for run in runs]


def part(high, low):
    return f"[{high}]" if high == low else f"[{high}:{low}]"


def expressions(reference, positions):
    """SystemVerilog expressions that together hold the given bits of one named net."""
    name = reference.name()
    whole = len(set(positions)) == reference.width
    if not reference.integral or (whole and not reference.unpacked):
        return [name] if whole else None
    by_prefix = defaultdict(list)
    for position in positions:
        prefix, last = reference.bit(position)
        by_prefix[prefix].append(last)
    last_size = size(reference.packed[-1]) if reference.packed else 1
    result = []
    for prefix in sorted(by_prefix):
        text = name + "".join(f"[{index}]" for index in prefix)
        selected = by_prefix[prefix]
        if None in selected or len(set(selected)) == last_size:
            result.append(text)
        else:
            result.extend(text + part(high, low) for high, low in ranges(selected))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flattened design as JSON")
    parser.add_argument("--tree", required=True, help="elaborated syntax tree as JSON")
    parser.add_argument("--top", default="fbc")
    parser.add_argument("--scope", required=True, help="hierarchical path of the design in the bench")
    parser.add_argument("--module", default="fbc_xprop_registers")
    parser.add_argument("--settle", default="0.1", help="delay in ns from a reset's end to its checks")
    parser.add_argument("--sv", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)["modules"][args.top]
    with open(args.tree) as handle:
        types = {}
        collect_types(top_members(json.load(handle), args.top), (), args.top, types)

    # Drivers of every net bit
    port_of_bit = {}
    for port, data in design["ports"].items():
        if data["direction"] == "input":
            for bit in data["bits"]:
                port_of_bit[bit] = port
    driver = {}
    for cell_name, cell in design["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for position, bit in enumerate(cell["connections"][port]):
                    driver[bit] = (cell_name, port, position)

    def gate_of(bit):
        source = driver.get(bit)
        if source and design["cells"][source[0]]["type"] == GATE and source[1] == "gated_clk":
            return source[0]
        return None

    def clock_root(bit):
        seen = set()
        while bit not in port_of_bit:
            gate = gate_of(bit)
            if gate is None or gate in seen:
                return None
            seen.add(gate)
            bit = design["cells"][gate]["connections"]["clk"][0]
        return port_of_bit[bit]

    # Reset synchronizers and clock gates
    cells = design["cells"]
    syncs = {}
    sync_of_bit = {}
    for name, cell in cells.items():
        if cell["type"] == RESET_SYNC:
            root = clock_root(cell["connections"]["clk"][0])
            if root is None:
                fail(f"reset synchronizer {name} has no clock from a port")
            syncs[name] = root
            sync_of_bit[cell["connections"]["sync_rst_n"][0]] = name
    if not syncs:
        fail("no reset synchronizer")
    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE:
            root = clock_root(cell["connections"]["clk"][0])
            if root is None:
                fail(f"clock gate {name} has no clock from a port")
            gates[name] = root

    # Reset synchronizers in the combinational fan-in of a bit
    def resets_behind(bits):
        found = set()
        seen = set()
        pending = [bit for bit in bits if isinstance(bit, int)]
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in sync_of_bit:
                found.add(sync_of_bit[bit])
                continue
            source = driver.get(bit)
            if source is None:
                continue
            cell = cells[source[0]]
            if cell["type"] in FLOPS or not cell["type"].startswith("$"):
                continue
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    pending.extend(bit for bit in cell["connections"][port] if isinstance(bit, int))
        return found

    # Names of every bit
    names_of_bit = defaultdict(list)
    for netname, net in design["netnames"].items():
        if net.get("hide_name"):
            continue
        reference = reference_for(netname, net, types)
        if reference is None:
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names_of_bit[bit].append((reference, position))

    # A flop is named, where it can be, by a variable that its own process assigns
    def preference(candidate, assigned, modules):
        reference, _ = candidate
        return (reference.path[-1] not in assigned, reference.module not in modules, not reference.integral,
                reference.unpacked is not None, len(reference.packed) > 1, -len(reference.path),
                reference.width, reference.name())

    # Gated flops, by clock gate and by the domain of their reset
    groups = defaultdict(list)
    unnamed = defaultdict(int)
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in FLOPS:
            continue
        gate = gate_of(cell["connections"]["CLK"][0])
        if gate is None:
            continue
        if kind in SYNC_RESET_FLOPS:
            resets = resets_behind(cell["connections"]["SRST"])
        elif kind in ASYNC_RESET_FLOPS:
            resets = resets_behind(cell["connections"].get("ARST", []) + cell["connections"].get("CLR", []))
        else:
            resets = None
        if resets:
            status = "checked"
            domain = syncs[sorted(resets)[0]]
        else:
            status = "exempt, no reset" if resets is None else "exempt, clear without reset"
            domain = gates[gate]
        sources = [source for source in cell.get("attributes", {}).get("src", "").split("|") if source]
        modules = {source.split(":")[0].rsplit("/", 1)[-1].removesuffix(".sv") for source in sources}
        assigned = set().union(*(assigned_in(source) for source in sources)) if sources else set()
        for bit in cell["connections"]["Q"]:
            candidates = sorted(names_of_bit.get(bit, []),
                                key=lambda candidate: preference(candidate, assigned, modules))
            if not candidates:
                if status == "checked":
                    fail(f"bit {bit} of gated flop {name} has no name that a bench can reference")
                unnamed[(domain, status)] += 1
                continue
            reference, position = candidates[0]
            groups[(domain, status, gate, reference.name())].append((reference, position))

    # Table and checks by domain
    rows = []
    checks = defaultdict(list)
    counts = defaultdict(lambda: [0, 0])
    for (domain, status, gate, name), bits in sorted(groups.items()):
        reference = bits[0][0]
        positions = sorted({position for _, position in bits})
        counts[(domain, status)][0] += 1
        counts[(domain, status)][1] += len(positions)
        if status == "checked":
            parts = expressions(reference, positions)
            if parts is None:
                fail(f"{name} is only partly a gated register and its type cannot be split")
            checks[domain].append((name, parts))
        else:
            parts = [name]
        rows.append((domain, status, len(positions), " ".join(parts), gate))

    if not any(checks.values()):
        fail("no gated register with a reset was found")
    reset_gates = {gate for (_, status, gate, _) in groups if status == "checked"}

    with open(args.table, "w") as handle:
        handle.write(f"{'domain':<10} {'status':<28} {'bits':>5}  {'register':<64} gate\n")
        for domain, status, width, name, gate in rows:
            handle.write(f"{domain:<10} {status:<28} {width:>5}  {name:<64} {gate}\n")
        handle.write("\n")
        for name, domain in sorted(gates.items()):
            role = "open in reset" if name in reset_gates else "latch known"
            handle.write(f"{domain:<10} clock gate, {role:<16} {name}\n")

    summary = [f"{domain} {status}: {registers} registers, {bits} bits"
               for (domain, status), (registers, bits) in sorted(counts.items())]
    summary += [f"{domain} {status}: {bits} bits without a name" for (domain, status), bits in sorted(unnamed.items())]
    gate_count = defaultdict(lambda: [0, 0])
    for gate, domain in gates.items():
        gate_count[domain][0] += 1
        gate_count[domain][1] += gate in reset_gates
    summary += [f"{domain} clock gates: {total}, {opened} of them clocking registers with a reset"
                for domain, (total, opened) in sorted(gate_count.items())]

    # Bench module
    scope = args.scope
    domains = sorted(set(syncs.values()))
    gate_list = sorted(gates)
    lines = [
        f"// Gated registers and clock gates of {args.top} at each reset's end, generated by gated_registers.py",
        "",
        "`timescale 1ns/1ps",
        "",
        f"module {args.module};",
        "",
        "  int errors = 0;",
        f"  int releases [{len(domains)}] = '{{default: 0}};",
        f"  bit gate_seen [{len(gate_list)}] = '{{default: 1'b0}};",
        "",
    ]
    for index, domain in enumerate(domains):
        members = sorted(sync for sync, sync_domain in syncs.items() if sync_domain == domain)
        released = " & ".join(f"{scope}.{sync}.sync_rst_n" for sync in members)
        lines += [
            f"  // {domain}, out of reset once {', '.join(members)} release",
            f"  wire {domain}_released = {released};",
            "",
            f"  always @(posedge {domain}_released) begin",
            f"    #{args.settle};",
            f"    releases[{index}]++;",
        ]
        # A gate whose enable is unknown in reset passes edges from x, which reset its registers
        # in simulation as no gate would in silicon. A gate in front of registers with a reset
        # must therefore be open at the edge that ends the reset, and any other gate known.
        for number, gate in enumerate(gate_list):
            if gates[gate] != domain:
                continue
            gated_clk = f"{scope}.{gate}.gated_clk"
            if gate in reset_gates:
                test = f"{gated_clk} !== 1'b1"
                message = f"clock gate {gate} is %b at the edge that ends the reset, not open"
            else:
                test = f"$isunknown({gated_clk})"
                message = f"the latch of clock gate {gate} is unknown at the end of reset, %b"
            lines += [
                f"    if ({scope}.{gate}.clk === 1'b1) begin",
                f"      gate_seen[{number}] = 1'b1;",
                f"      if ({test}) begin",
                f"        $error(\"%t: {message}\", $realtime, {gated_clk});",
                "        errors++;",
                "      end",
                "    end",
            ]
        for name, parts in checks.get(domain, []):
            value = ", ".join(f"{scope}.{part}" for part in parts)
            value = value if len(parts) == 1 else "{" + value + "}"
            lines += [
                f"    if ($isunknown({value})) begin",
                f"      $error(\"%t: {', '.join(parts)} is %b at the end of reset\", $realtime, {value});",
                "      errors++;",
                "    end",
            ]
        lines += ["  end", ""]

    lines += ["  task automatic summarize(output int failures);"]
    lines += [f"    $display(\"XPROP gated {text}\");" for text in summary]
    for index, domain in enumerate(domains):
        lines += [
            f"    if (releases[{index}] == 0) begin",
            f"      $error(\"{domain} never left reset, so its gated registers were not checked\");",
            "      errors++;",
            "    end",
        ]
    for number, gate in enumerate(gate_list):
        lines += [
            f"    if (!gate_seen[{number}]) begin",
            f"      $error(\"clock gate {gate} never had its clock high at the end of a reset\");",
            "      errors++;",
            "    end",
        ]
    lines += [
        "    failures = errors;",
        "  endtask",
        "",
        "endmodule",
    ]
    with open(args.sv, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for text in summary:
        print(text)


if __name__ == "__main__":
    main()
