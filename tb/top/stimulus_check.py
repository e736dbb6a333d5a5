#!/usr/bin/env python3
# ============================================================================
# stimulus_check.py : equal stimulus digests across top-level builds
# ============================================================================
"""Usage: stimulus_check.py [--scenarios NAME ...] LOG_DIR LOG_DIR [LOG_DIR ...]

Every scenario log of the first directory (or every named scenario) must
exist in each directory and print one stimulus digest line, and the digests
of one scenario must be equal in all of them. A missing log, a missing or
repeated digest line and a difference each fail.
"""

import argparse
import os
import re
import sys

DIGEST = re.compile(r"^top_tb: stimulus digest ([0-9a-f]{16}), (\d+) draws, (\d+) frames queued$")


def read_digest(path):
    if not os.path.isfile(path):
        return None, "no log"
    found = [DIGEST.match(line.strip()) for line in open(path, errors="replace")]
    found = [match for match in found if match]
    if len(found) != 1:
        return None, f"{len(found)} digest lines"
    match = found[0]
    return f"{match.group(1)} {int(match.group(2)):>9} {int(match.group(3)):>7}", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenarios", nargs="+")
    parser.add_argument("dirs", nargs="+")
    args = parser.parse_args()
    if len(args.dirs) < 2:
        print("stimulus_check: at least two log directories are needed")
        return 1

    scenarios = args.scenarios
    if not scenarios:
        if not os.path.isdir(args.dirs[0]):
            print(f"stimulus_check: no directory {args.dirs[0]}")
            return 1
        scenarios = sorted(name[:-4] for name in os.listdir(args.dirs[0]) if name.endswith(".log"))
    if not scenarios:
        print(f"stimulus_check: no scenario log in {args.dirs[0]}")
        return 1

    failed = 0
    print(f"{'scenario':22s} {'digest':16s} {'draws':>9s} {'frames':>7s}  directory")
    for scenario in scenarios:
        seen = []
        for directory in args.dirs:
            digest, problem = read_digest(os.path.join(directory, scenario + ".log"))
            seen.append(digest)
            print(f"{scenario:22s} {digest or problem:34s}  {directory}")
        if None in seen or len(set(seen)) != 1:
            print(f"FAIL {scenario}: stimulus differs or is missing")
            failed += 1
    print(f"{len(scenarios) - failed} equal, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
