#!/usr/bin/env python3
# ============================================================================
# run_tests.py : run the CI test suite and summarize it
# ============================================================================
"""Usage: run_tests.py SUITE [--only NAME...]

SUITE lists one step a line: name, time limit in seconds, kind and command,
separated by '|'. Kind 'test' must pass. Kind 'known-miss' is a listed miss
of the known issues: it runs, and its failure is reported but does not fail
the suite, while an unexpected pass is reported so the list can be updated.
A step that cannot start, crashes or runs past its limit fails.
"""

import os
import subprocess
import sys
import time


def load(path):
    steps = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [f.strip() for f in line.split("|")]
        if len(fields) != 4 or fields[2] not in ("test", "known-miss"):
            sys.exit(f"run_tests: {path}:{number}: unparsed line")
        steps.append((fields[0], int(fields[1]), fields[2], fields[3]))
    if not steps:
        sys.exit(f"run_tests: {path}: no steps")
    return steps


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    steps = load(sys.argv[1])
    if "--only" in sys.argv:
        wanted = set(sys.argv[sys.argv.index("--only") + 1:])
        steps = [s for s in steps if s[0] in wanted]
    logs = os.path.join("build", "tests")
    os.makedirs(logs, exist_ok=True)

    passed, failed, misses, surprises = [], [], [], []
    for name, limit, kind, command in steps:
        log = os.path.join(logs, f"{name}.log")
        start = time.time()
        with open(log, "w") as handle:
            try:
                code = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=limit, executable="/bin/bash").returncode
                note = f"exit {code}"
            except subprocess.TimeoutExpired:
                code, note = -1, f"time-out after {limit} s"
        seconds = time.time() - start
        ok = code == 0
        if kind == "known-miss":
            verdict = "KNOWN MISS" if not ok else "UNEXPECTED PASS"
            (misses if not ok else surprises).append(name)
        else:
            verdict = "PASS" if ok else "FAIL"
            (passed if ok else failed).append(name)
        print(f"{verdict:<16} {name:<28} {seconds:7.1f} s  ({note})", flush=True)
        if not ok and kind == "test":
            tail = open(log, errors="replace").read().splitlines()[-25:]
            print("\n".join("    " + line for line in tail), flush=True)

    if misses:
        print(f"known misses (listed in the README known issues): {', '.join(misses)}")
    if surprises:
        print(f"listed misses that passed, to be taken off the list: {', '.join(surprises)}")
    if failed:
        print(f"failed: {', '.join(failed)}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed or surprises else 0


if __name__ == "__main__":
    sys.exit(main())
