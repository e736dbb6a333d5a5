#!/usr/bin/env python3
# ============================================================================
# reset_copy_check.py : local reset copies kept apart in a netlist
# ============================================================================
"""Usage: reset_copy_check.py NETLIST.json SOURCE.sv REGISTER=N[:R] [REGISTER=N[:R] ...] [--sole REGISTER]

Counts the flip-flops of a Yosys JSON netlist that come from the always_ff
block of SOURCE.sv that assigns REGISTER[c], or REGISTER alone inside a
generate loop, and requires N of them, each driving a net of its own, fed
from R root nets (one if R is left out). The root of a copy is the net on
its data input, or for a copy set to a constant, the net that clears it. Synthesis renames these flops, so they are found
by the source line that Yosys records on every cell. The fanout of every
copy and of the root net that feeds the copies is printed, counted through
the reset inverters that synthesis adds. With --sole, each
root of REGISTER must drive nothing but its copies. The check fails when the
netlist or the source cannot be read, a block is not found, a count differs
(which is what merged copies give) or a sole root drives anything else.
"""

import json
import os
import re
import sys

FLOPS = ("TRELLIS_FF",)


def copy_block_line(lines, path, register):
    """Line of the always_ff that assigns one bit of the copy register."""
    starts = [i for i, line in enumerate(lines) if re.match(r"^\s*always_ff\b", line)]
    for n, start in enumerate(starts):
        end = starts[n + 1] if n + 1 < len(starts) else len(lines)
        if re.search(rf"\b{register}(\[\w+\])?\s*<=", "\n".join(lines[start:end])):
            return start + 1
    sys.exit(f"reset_copy_check: {path}: no always_ff block assigns {register}")


def sinks(module):
    """Number of cell inputs and output ports on each net bit.

    Synthesis puts one LUT inverter between an active-low reset and the LSR
    inputs it clears, so a net feeding such an inverter is credited with the
    inverter's sinks in place of the inverter itself.
    """
    count = {}
    for cell in module.get("cells", {}).values():
        directions = cell.get("port_directions", {})
        connections = cell.get("connections", {})
        for port, bits in connections.items():
            if directions.get(port) == "input":
                for bit in bits:
                    count[bit] = count.get(bit, 0) + 1
    for port in module.get("ports", {}).values():
        if port.get("direction") == "output":
            for bit in port.get("bits", []):
                count[bit] = count.get(bit, 0) + 1
    direct = dict(count)
    for output, source in inverter_inputs(module).items():
        count[source] = count.get(source, 0) - 1 + direct.get(output, 0)
    return count


def inverter_inputs(module):
    """Input of each LUT inverter, by its output bit."""
    inputs = {}
    for cell in module.get("cells", {}).values():
        connections = cell.get("connections", {})
        if cell.get("type") == "LUT4" and all(connections.get(pin) == ["0"] for pin in "ABC"):
            inputs[connections["Z"][0]] = connections["D"][0]
    return inputs


def main():
    args = sys.argv[1:]
    sole = set()
    while "--sole" in args:
        index = args.index("--sole")
        if index + 1 >= len(args):
            sys.exit(__doc__)
        sole.add(args[index + 1])
        del args[index:index + 2]
    if len(args) < 3 or any(arg.startswith("-") for arg in args):
        sys.exit(__doc__)
    netlist_path, source_path = args[0], args[1]
    expected = {}
    for arg in args[2:]:
        match = re.fullmatch(r"(\w+)=(\d+)(?::(\d+))?", arg)
        if not match:
            sys.exit(f"reset_copy_check: bad copy count {arg!r}\n{__doc__}")
        expected[match.group(1)] = (int(match.group(2)), int(match.group(3) or 1))
    if not sole <= set(expected):
        sys.exit(f"reset_copy_check: --sole names a register with no count: {sorted(sole - set(expected))}")

    try:
        lines = open(source_path).read().splitlines()
    except OSError as error:
        sys.exit(f"reset_copy_check: cannot read {source_path}: {error}")
    try:
        with open(netlist_path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"reset_copy_check: cannot read {netlist_path}: {error}")

    name = os.path.basename(source_path)
    failed = False
    for register, (count, root_count) in expected.items():
        line = copy_block_line(lines, source_path, register)
        tag = re.compile(rf"(^|[|/]){re.escape(name)}:{line}\.")
        copies = []
        for module in netlist.get("modules", {}).values():
            fanout = sinks(module)
            inverted = inverter_inputs(module)
            for cell in module.get("cells", {}).values():
                if cell.get("type") in FLOPS and tag.search(str(cell.get("attributes", {}).get("src", ""))):
                    connections = cell.get("connections", {})
                    root = connections.get("DI", [None])[0]
                    if isinstance(root, str):
                        # a copy set to a constant is cleared by its root
                        clear = connections.get("LSR", [None])[0]
                        root = inverted.get(clear, clear)
                    copies.append((connections.get("Q", [None])[0], root, fanout))

        outputs = {q for q, _, _ in copies}
        roots = {d for _, d, _ in copies}
        loads = sorted(fanout.get(q, 0) for q, _, fanout in copies)
        root_loads = {d: copies[0][2].get(d, 0) for d in roots} if copies else {}
        print(f"reset_copy_check: {register}: {len(copies)} copies on {len(outputs)} nets "
              f"(line {line}), fanout {loads}, root fanout {list(root_loads.values())}")

        if len(copies) != count or len(outputs) != count or None in outputs:
            print(f"reset_copy_check: {register}: expected {count} copies on {count} nets: copies merged or lost")
            failed = True
        if len(roots) != root_count or None in roots:
            print(f"reset_copy_check: {register}: the copies are fed from {len(roots)} root nets, "
                  f"not {root_count}")
            failed = True
        elif register in sole:
            for root, driven in root_loads.items():
                fed = sum(1 for _, d, _ in copies if d == root)
                if driven != fed:
                    print(f"reset_copy_check: {register}: a root drives {driven} inputs, "
                          f"not only its {fed} copies")
                    failed = True

    if failed:
        print(f"reset_copy_check: FAIL, {netlist_path}")
        return 1
    print("reset_copy_check: every copy kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
