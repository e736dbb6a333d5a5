#!/usr/bin/env python3
# ============================================================================
# line_coverage.py : line coverage of one source tree from an info file
# ============================================================================

import os
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: line_coverage.py INFO_FILE SOURCE_PREFIX")
        return 2
    info_path, prefix = sys.argv[1], sys.argv[2]
    prefix = os.path.normpath(prefix)
    if not os.path.isfile(info_path):
        print("coverage file %s missing" % info_path)
        return 1

    files = {}
    current = None
    with open(info_path) as info:
        for line in info:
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
        print("no lines of %s in %s" % (prefix, info_path))
        return 1

    total_lines = 0
    total_hit = 0
    print("%-44s %7s %7s %7s" % ("file", "lines", "hit", "percent"))
    for path in sorted(files):
        lines = len(files[path])
        hit = sum(1 for hits in files[path].values() if hits > 0)
        total_lines += lines
        total_hit += hit
        print("%-44s %7d %7d %6.1f%%" % (path, lines, hit, 100.0 * hit / lines if lines else 0.0))
    print("%-44s %7d %7d %6.1f%%" % ("total", total_lines, total_hit, 100.0 * total_hit / total_lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
