#!/usr/bin/env python3
# ============================================================================
# lane_check.py : lane and cfg bus stage copies kept in a netlist
# ============================================================================
"""Usage: lane_check.py NETLIST.json READER.sv [--readers N] [--cfg-stage BLOCK.sv ...]

Counts the flip-flops of a Yosys JSON netlist that come from the lane copy
block of the egress reader, the always_ff block of READER.sv that steps
lane_ready, lane_rd, lane_full, lane_end and lane_credit. Each of the N
readers (8 by default) must keep five copies of four lanes, so the count
must be 20 N. Synthesis renames the nets of these registers, so they are
found by the source line that Yosys records on every cell.

Each BLOCK.sv given after --cfg-stage holds one copy of the cfg bus stage,
the always_ff blocks marked keep that register the cfg bus. Every bit that
they assign must remain a flip-flop of its own, so the count of each block
is the sum of the declared widths of the registers it assigns.

The check fails when the netlist or a source cannot be read, a block is not
found, a width cannot be read, or a count differs, which is what merged
copies give.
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


def stage_blocks(path):
    """Lines of the keep always_ff blocks of the cfg bus stage, and their flops."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"lane_check: cannot read {path}: {error}")
    widths = {}
    for line in lines:
        match = re.match(r"^\s*logic\s*(?:\[(\d+):(\d+)\])?\s+(\w+)\s*;", line)
        if match:
            high, low, name = match.groups()
            widths[name] = abs(int(high) - int(low)) + 1 if high else 1
    starts = [i for i, line in enumerate(lines) if re.match(r"^\s*always_ff\b", line)]
    blocks = {}
    for n, start in enumerate(starts):
        if start == 0 or not re.match(r"^\s*\(\*\s*keep\s*\*\)\s*$", lines[start - 1]):
            continue
        end = starts[n + 1] if n + 1 < len(starts) else len(lines)
        body = "\n".join(lines[start:end])
        if not re.search(r"\bcfg_\w+\b", body):
            continue
        names = sorted(set(re.findall(r"\b(\w+)\s*<=", body)))
        missing = [name for name in names if name not in widths]
        if missing:
            sys.exit(f"lane_check: {path}: no plain declaration of {', '.join(missing)}")
        blocks[start + 1] = (names, sum(widths[name] for name in names))
    if not blocks:
        sys.exit(f"lane_check: {path}: no keep always_ff block of the cfg bus stage")
    return blocks


def flop_sources(netlist_path):
    try:
        with open(netlist_path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"lane_check: cannot read {netlist_path}: {error}")
    return [str(cell.get("attributes", {}).get("src", ""))
            for module in netlist.get("modules", {}).values()
            for cell in module.get("cells", {}).values() if cell.get("type") in FLOPS]


def count_tag(sources, path, line):
    tag = re.compile(rf"(^|[|/]){re.escape(os.path.basename(path))}:{line}\.")
    return sum(1 for source in sources if tag.search(source))


def main():
    args = sys.argv[1:]
    if len(args) < 2 or args[0].startswith("-"):
        sys.exit(__doc__)
    netlist_path, reader_path = args[0], args[1]
    readers = 8
    if "--readers" in args:
        readers = int(args[args.index("--readers") + 1])
    stage_files = []
    if "--cfg-stage" in args:
        stage_files = [arg for arg in args[args.index("--cfg-stage") + 1:] if not arg.startswith("--")]
        if not stage_files:
            sys.exit("lane_check: --cfg-stage names no block")

    line = lane_block_line(reader_path)
    stages = {path: stage_blocks(path) for path in stage_files}
    sources = flop_sources(netlist_path)
    status = 0

    found = count_tag(sources, reader_path, line)
    expected = readers * len(COPIES) * LANES
    if found != expected:
        print(f"lane_check: {found} flip-flops from the lane copy block "
              f"({os.path.basename(reader_path)} line {line}), expected {expected}: lane copies merged or lost")
        status = 1
    else:
        print(f"lane_check: {found} lane copy flip-flops, {len(COPIES)} copies of {LANES} lanes "
              f"in each of {readers} readers")

    for path, blocks in stages.items():
        for block_line, (names, flops) in sorted(blocks.items()):
            found = count_tag(sources, path, block_line)
            text = f"{os.path.basename(path)} line {block_line} ({', '.join(names)})"
            if found != flops:
                print(f"lane_check: {found} flip-flops from the cfg bus stage {text}, expected {flops}: "
                      f"stage copy merged or lost")
                status = 1
            else:
                print(f"lane_check: {found} cfg bus stage flip-flops in {text}")

    if status:
        print(f"lane_check: FAIL, {netlist_path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
