#!/usr/bin/env python3
# ============================================================================
# top_line_coverage.py : RTL line coverage of the top-level runs
# ============================================================================
"""Usage: top_line_coverage.py INFO_FILE SOURCE_PREFIX [--target PERCENT]

Prints the lines hit per file under SOURCE_PREFIX and fails when the total
is below the target (90 unless given) or when no line of it was recorded.
Lines of functions evaluated only at elaboration are left out of the count
and shown in their own column (line_coverage.py).
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "engine"))
from line_coverage import read_info, report  # noqa: E402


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

    files = read_info(args.info, prefix)
    if not files:
        print(f"no lines of {prefix} in {args.info}")
        return 1

    percent = report(files, prefix)
    if percent is None:
        print(f"no counted line of {prefix} in {args.info}")
        return 1
    if percent < args.target:
        print(f"line coverage {percent:.1f}% is below the target of {args.target:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
