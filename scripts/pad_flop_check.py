#!/usr/bin/env python3
# ============================================================================
# pad_flop_check.py : pad pins driven by output registers of their I/O cells
# ============================================================================
"""Usage: pad_flop_check.py NETLIST.json PAD_REGEX PIN COUNT

Finds the TRELLIS_IO cells of a Yosys JSON netlist whose names match
PAD_REGEX and requires COUNT of them; with PIN "port", it finds the top-level
output ports instead, whose pads the place-and-route tool adds. Each one's PIN
(or port) must be driven by the Q
of a TRELLIS_FF, with no LUT between, that Yosys marks for an I/O cell as an
output register (syn_useioff, ioff_dir "output"), and that net must have no
other load. The check fails on a missing or unreadable netlist, a count that
differs, a pin that is not connected, a driver that is not a flop, a flop
that is not an output register or a flop that drives anything else.
"""

import json
import re
import sys


def main(argv):
    if len(argv) != 4 or not argv[3].isdigit():
        sys.exit(__doc__)
    path, pattern, pin, count = argv[0], re.compile(argv[1] + "$"), argv[2], int(argv[3])
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"pad_flop_check: cannot read {path}: {error}")
    tops = [module for module in netlist.get("modules", {}).values()
            if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
    if len(tops) != 1:
        sys.exit(f"pad_flop_check: {path} has {len(tops)} top modules")
    cells = tops[0]["cells"]

    # Driver and loads of every net bit
    driver = {}
    loads = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if cell["port_directions"][port] == "output":
                    driver[bit] = (name, cell["type"], port)
                else:
                    loads[bit] = loads.get(bit, 0) + 1
    for port in tops[0].get("ports", {}).values():
        if port.get("direction") == "output":
            for bit in port["bits"]:
                loads[bit] = loads.get(bit, 0) + 1

    if pin == "port":
        ports = tops[0].get("ports", {})
        pads = sorted(name for name, port in ports.items()
                      if port.get("direction") == "output" and pattern.match(name))
        pad_bits = {name: ports[name]["bits"] for name in pads}
    else:
        pads = sorted(name for name, cell in cells.items()
                      if cell["type"] == "TRELLIS_IO" and pattern.match(name))
        pad_bits = {name: cells[name]["connections"].get(pin, []) for name in pads}
    errors = []
    if len(pads) != count:
        errors.append(f"{len(pads)} pads match {argv[1]}, expected {count}")
    for pad in pads:
        bits = pad_bits[pad]
        if len(bits) != 1 or isinstance(bits[0], str):
            errors.append(f"{pad}.{pin} is not connected to a net")
            continue
        name, kind, port = driver.get(bits[0], ("none", "none", "none"))
        attributes = cells[name]["attributes"] if name in cells else {}
        if kind != "TRELLIS_FF" or port != "Q":
            errors.append(f"{pad}.{pin} is driven by {kind} {name}, not by a flop")
        elif (attributes.get("syn_useioff") in (None, 0, "0", "00000000000000000000000000000000")
              or attributes.get("ioff_dir") != "output"):
            errors.append(f"{pad}.{pin} is driven by flop {name}, which is not an output register")
        elif loads.get(bits[0], 0) != 1:
            errors.append(f"{pad}.{pin} shares flop {name} with {loads[bits[0]] - 1} other loads")
        else:
            print(f"pad_flop_check: {pad}.{pin} <- {name}")
    for error in errors:
        print(f"pad_flop_check: {error}")
    print(f"pad_flop_check: {'FAIL' if errors else 'pass'}, {len(pads)} pads, {path}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
