#!/usr/bin/env python3
# ============================================================================
# lane_check.py : egress lane copies kept apart in a netlist
# ============================================================================
"""Usage: lane_check.py NETLIST.json READER.sv [--readers N]

Counts the flip-flops of a Yosys JSON netlist that come from the lane copy
block of the egress reader, the always_ff block of READER.sv that steps
lane_ready, lane_rd, lane_full, lane_end and lane_credit. Each of the N
readers (8 by default) must keep five copies of four lanes, so the count
must be 20 N. Synthesis renames the nets of these registers, so they are
found by the source line that Yosys records on every cell. The check fails
when the netlist or the source cannot be read, the block is not found, or
the count differs, which is what merged copies give.
"""

import json
import os
import re
import sys

COPIES = ("lane_ready", "lane_rd", "lane_full", "lane_end", "lane_credit")
LANES = 4
FLOPS = ("TRELLIS_FF",)


def lane_block_line(path):
    """Line of the always_ff that assigns every lane copy."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"lane_check: cannot read {path}: {error}")
    starts = [i for i, line in enumerate(lines) if re.match(r"^\s*always_ff\b", line)]
    for n, start in enumerate(starts):
        end = starts[n + 1] if n + 1 < len(starts) else len(lines)
        body = "\n".join(lines[start:end])
        if all(re.search(rf"\b{copy}\[g\]\s*<=", body) for copy in COPIES):
            return start + 1
    sys.exit(f"lane_check: {path}: no always_ff block assigns every lane copy")


def main():
    args = sys.argv[1:]
    if len(args) < 2 or args[0].startswith("-"):
        sys.exit(__doc__)
    netlist_path, reader_path = args[0], args[1]
    readers = 8
    if "--readers" in args:
        readers = int(args[args.index("--readers") + 1])

    line = lane_block_line(reader_path)
    tag = re.compile(rf"(^|[|/]){re.escape(os.path.basename(reader_path))}:{line}\.")

    try:
        with open(netlist_path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"lane_check: cannot read {netlist_path}: {error}")

    found = 0
    for module in netlist.get("modules", {}).values():
        for cell in module.get("cells", {}).values():
            if cell.get("type") in FLOPS and tag.search(str(cell.get("attributes", {}).get("src", ""))):
                found += 1

    expected = readers * len(COPIES) * LANES
    if found != expected:
        print(f"lane_check: {found} flip-flops from the lane copy block "
              f"({os.path.basename(reader_path)} line {line}), expected {expected}: lane copies merged or lost")
        print(f"lane_check: FAIL, {netlist_path}")
        return 1
    print(f"lane_check: {found} lane copy flip-flops, {len(COPIES)} copies of {LANES} lanes "
          f"in each of {readers} readers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
