#!/usr/bin/env python3
# ============================================================================
# run_tests.py : run the CI test suite and summarize it
# ============================================================================
"""Usage: run_tests.py SUITE [--jobs N] [--only NAME...]

SUITE lists one step a line: name, time limit in seconds, kind, lane and
command, separated by '|'. Kind 'test' must pass. Kind 'known-miss' is a
listed miss of the known issues: it runs, and its failure is reported but
does not fail the suite, while an unexpected pass is reported so the list
can be updated. A step that cannot start, crashes or runs past its limit
fails. The steps of one lane run in their order, because a later one can
use what an earlier one built, and up to N lanes run at once (default 3).
"""

import os
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

KINDS = ("test", "known-miss")


def load(path):
    steps = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [f.strip() for f in line.split("|")]
        if len(fields) != 5 or fields[2] not in KINDS or not fields[3] or not fields[1].isdigit():
            sys.exit(f"run_tests: {path}:{number}: unparsed line")
        steps.append({"name": fields[0], "limit": int(fields[1]), "kind": fields[2],
                      "lane": fields[3], "command": fields[4]})
    if not steps:
        sys.exit(f"run_tests: {path}: no steps")
    return steps


def option(name, default):
    if name in sys.argv:
        index = sys.argv.index(name)
        if index + 1 >= len(sys.argv) or not sys.argv[index + 1].isdigit():
            sys.exit(f"run_tests: {name} wants a number")
        return int(sys.argv[index + 1])
    return default


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    steps = load(sys.argv[1])
    jobs = option("--jobs", 3)
    if "--only" in sys.argv:
        wanted = set(sys.argv[sys.argv.index("--only") + 1:])
        steps = [s for s in steps if s["name"] in wanted]
    logs = os.path.join("build", "tests")
    os.makedirs(logs, exist_ok=True)
    printing = threading.Lock()
    results = {}

    def run(step):
        log = os.path.join(logs, f"{step['name']}.log")
        start = time.time()
        with open(log, "w") as handle:
            try:
                code = subprocess.run(step["command"], shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=step["limit"], executable="/bin/bash").returncode
                note = f"exit {code}"
            except subprocess.TimeoutExpired:
                code, note = -1, f"time-out after {step['limit']} s"
        seconds = time.time() - start
        ok = code == 0
        if step["kind"] == "known-miss":
            verdict = "KNOWN MISS" if not ok else "UNEXPECTED PASS"
        else:
            verdict = "PASS" if ok else "FAIL"
        results[step["name"]] = (ok, step["kind"])
        with printing:
            print(f"{verdict:<16} {step['name']:<28} {seconds:7.1f} s  ({note})", flush=True)
            if not ok and step["kind"] == "test":
                tail = open(log, errors="replace").read().splitlines()[-25:]
                print("\n".join("    " + line for line in tail), flush=True)

    # Lanes
    lanes = {}
    for step in steps:
        lanes.setdefault(step["lane"], []).append(step)

    def run_lane(lane_steps):
        for step in lane_steps:
            run(step)

    # the longest lanes start first
    order = sorted(lanes.values(), key=lambda lane_steps: -sum(s["limit"] for s in lane_steps))
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        for future in [pool.submit(run_lane, lane_steps) for lane_steps in order]:
            future.result()

    # Summary in suite order
    passed = [s["name"] for s in steps if s["kind"] == "test" and results[s["name"]][0]]
    failed = [s["name"] for s in steps if s["kind"] == "test" and not results[s["name"]][0]]
    misses = [s["name"] for s in steps if s["kind"] == "known-miss" and not results[s["name"]][0]]
    surprises = [s["name"] for s in steps if s["kind"] == "known-miss" and results[s["name"]][0]]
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
