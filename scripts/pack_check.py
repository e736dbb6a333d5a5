#!/usr/bin/env python3
# ============================================================================
# pack_check.py : utilization and multiplier check on a nextpnr log
# ============================================================================
"""Usage: pack_check.py LOG [--expect-ram N]

Reads the device utilisation table of a nextpnr-ecp5 log and fails when the
table is missing, a line of it cannot be read, the run did not finish, a
resource is over its count, or any multiplier block is used.
"""

import re
import sys

ROW = re.compile(r"^Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+(\d+)%\s*$")


def read_utilisation(path):
    lines = open(path, errors="replace").read().splitlines()
    if not any("Program finished normally" in line for line in lines):
        sys.exit(f"pack_check: {path}: nextpnr did not finish normally")
    starts = [i for i, line in enumerate(lines) if "Device utilisation:" in line]
    if not starts:
        sys.exit(f"pack_check: {path}: no utilisation table")
    table = {}
    for line in lines[starts[-1] + 1:]:
        if not line.strip() or line.strip() == "Info:":
            break
        match = ROW.match(line.replace("\t", " "))
        if not match:
            sys.exit(f"pack_check: {path}: unparsed line: {line!r}")
        table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if "TRELLIS_COMB" not in table or "DP16KD" not in table:
        sys.exit(f"pack_check: {path}: table lacks TRELLIS_COMB or DP16KD")
    return table


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    expect_ram = None
    if "--expect-ram" in sys.argv:
        expect_ram = int(sys.argv[sys.argv.index("--expect-ram") + 1])

    table = read_utilisation(path)
    faults = []
    for name, (used, available) in sorted(table.items()):
        if used:
            print(f"{name:<16} {used:>7} / {available:<7} {100.0 * used / available:5.1f} %")
        if used > available:
            faults.append(f"{name} over its count ({used} of {available})")
    for name in ("MULT18X18D", "ALU54B"):
        if table.get(name, (0, 0))[0]:
            faults.append(f"{name} used, the design uses no multiplier")
    if expect_ram is not None and table["DP16KD"][0] != expect_ram:
        faults.append(f"DP16KD {table['DP16KD'][0]}, expected {expect_ram}")

    for fault in faults:
        print(f"pack_check: FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
