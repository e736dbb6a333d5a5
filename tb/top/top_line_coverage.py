#!/usr/bin/env python3
# ============================================================================
# top_line_coverage.py : RTL line coverage of the top-level runs
# ============================================================================
"""Usage: top_line_coverage.py INFO_FILE SOURCE_PREFIX [--target PERCENT]

Prints the lines hit per file under SOURCE_PREFIX and fails when the total
is below the target (90 unless given) or when no line of it was recorded.
"""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("prefix")
    parser.add_argument("--target", type=float, default=90.0)
    args = parser.parse_args()
    prefix = os.path.normpath(args.prefix)
    if not os.path.isfile(args.info):
        print(f"coverage file {args.info} missing")
        return 1

    files = {}
    current = None
    for line in open(args.info):
        line = line.strip()
        if line.startswith("SF:"):
            path = os.path.normpath(os.path.relpath(line[3:]))
            current = files.setdefault(path, {}) if path.startswith(prefix) else None
        elif line.startswith("DA:") and current is not None:
            number, hits = line[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(hits))
        elif line == "end_of_record":
            current = None

    if not files:
        print(f"no lines of {prefix} in {args.info}")
        return 1

    total_lines = total_hit = 0
    print(f"{'file':44s} {'lines':>7s} {'hit':>7s} {'percent':>8s}")
    for path in sorted(files):
        lines = len(files[path])
        hit = sum(1 for hits in files[path].values() if hits > 0)
        total_lines += lines
        total_hit += hit
        print(f"{path:44s} {lines:7d} {hit:7d} {100.0 * hit / max(lines, 1):7.1f}%")
    percent = 100.0 * total_hit / total_lines
    print(f"{'total':44s} {total_lines:7d} {total_hit:7d} {percent:7.1f}%")
    if percent < args.target:
        print(f"line coverage {percent:.1f}% is below the target of {args.target:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
