#!/usr/bin/env python3
# ============================================================================
# stimulus_check.py : equal engine stimulus across testbench builds
# ============================================================================
"""Usage: stimulus_check.py FOLDER FOLDER [FOLDER...]

Each folder holds the logs of one build's runs. Every run must print one
STIMULUS line, and the lines of one scenario, seed and length must be equal
in every folder. A folder without logs, a log without its line and a run
missing from one folder all fail the check.
"""

import pathlib
import re
import sys

STIMULUS = re.compile(r"^STIMULUS (\S+) (\d+) (short|full) (\d+) ([0-9a-f]{16}) (\S+)$")


def read_folder(folder):
    runs = {}
    problems = []
    logs = sorted(pathlib.Path(folder).glob("*.log"))
    if not logs:
        problems.append("%s: no logs" % folder)
    for log in logs:
        lines = [STIMULUS.match(line.strip()) for line in open(log, errors="replace")]
        lines = [match for match in lines if match]
        if len(lines) != 1:
            problems.append("%s: %d STIMULUS lines" % (log, len(lines)))
            continue
        name, seed, length, changes, digest, draws = lines[0].groups()
        runs[(name, seed, length)] = (changes, digest, draws)
    return runs, problems


def main():
    folders = sys.argv[1:]
    if len(folders) < 2:
        sys.exit(__doc__)
    tables = []
    problems = []
    for folder in folders:
        runs, found = read_folder(folder)
        tables.append(runs)
        problems += found

    keys = sorted(set().union(*[set(runs) for runs in tables]))
    equal = 0
    for key in keys:
        values = [runs.get(key) for runs in tables]
        label = "%s seed %s %s" % key
        if any(value is None for value in values):
            missing = [folder for folder, value in zip(folders, values) if value is None]
            problems.append("%s: no run in %s" % (label, ", ".join(missing)))
        elif any(value != values[0] for value in values):
            problems.append("%s: differs: %s" % (label, "; ".join(
                "%s %s changes %s draws %s" % (folder, value[1], value[0], value[2])
                for folder, value in zip(folders, values))))
        else:
            equal += 1
            print("%-44s equal  %s changes %s" % (label, values[0][1], values[0][0]))

    for problem in problems:
        print("FAIL " + problem)
    print("%d runs equal in %d builds, %d problems" % (equal, len(folders), len(problems)))
    return 1 if problems or equal == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
