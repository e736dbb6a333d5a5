#!/usr/bin/env python3
# ============================================================================
# port_constant.py : the constant on an output port of a Yosys JSON netlist
# ============================================================================
"""Usage: port_constant.py NETLIST.json MODULE PORT WIDTH

Prints the constant that drives output PORT of MODULE as a Verilog literal
(WIDTH'b...). Fails when the netlist cannot be read, the module or port is
missing, the port is not WIDTH bits wide, or any bit is not a constant 0 or 1.
"""

import json
import sys


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    path, module, port, width = argv[1], argv[2], argv[3], argv[4]
    try:
        with open(path) as f:
            netlist = json.load(f)
        width = int(width)
    except (OSError, ValueError) as error:
        sys.exit(f"port_constant: {error}")
    modules = netlist.get("modules", {})
    if module not in modules:
        sys.exit(f"port_constant: {path}: no module {module}")
    ports = modules[module].get("ports", {})
    if port not in ports:
        sys.exit(f"port_constant: {path}: module {module} has no port {port}")
    bits = ports[port].get("bits", [])
    if len(bits) != width:
        sys.exit(f"port_constant: {module}.{port} is {len(bits)} bits wide, {width} wanted")
    if any(bit not in ("0", "1") for bit in bits):
        sys.exit(f"port_constant: {module}.{port} is not a constant on every bit")
    print(f"{width}'b" + "".join(reversed(bits)))


if __name__ == "__main__":
    main(sys.argv)
