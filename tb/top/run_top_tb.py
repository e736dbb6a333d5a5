#!/usr/bin/env python3
# ============================================================================
# run_top_tb.py : run top-level scenarios side by side and count them
# ============================================================================
"""Usage: run_top_tb.py --binary BIN --log-dir DIR [--full] [--jobs N]
                        [--timeout S] [--coverage-dir DIR] [--cases DIR]
                        [--plusarg A=B ...] SCENARIO|case:NAME ...

A scenario passes only when its run exits normally and prints its PASS line.
A crash, a time-out, a missing binary or a missing PASS line is a failure.
A case names a file NAME.txt in the cases folder that gives a scenario and
the plusargs of one draw, which replace those of the command line.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def read_case(args, name):
    """Scenario and plusargs of a case file: 'scenario NAME' and 'plusarg A=B' lines."""
    scenario, plusargs = None, []
    with open(os.path.join(args.cases, name + ".txt")) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "scenario" and len(words) == 2:
                scenario = words[1]
            elif words[0] == "plusarg" and len(words) == 2:
                plusargs.append(words[1])
            else:
                raise ValueError(f"{name}.txt line {number}: cannot read '{line.strip()}'")
    if scenario is None:
        raise ValueError(f"{name}.txt names no scenario")
    return scenario, plusargs


def run_one(args, name):
    log = os.path.join(args.log_dir, f"{name.replace(':', '_')}.log")
    scenario, plusargs = name, list(args.plusarg)
    if name.startswith("case:"):
        try:
            scenario, own = read_case(args, name[5:])
        except (OSError, ValueError) as error:
            with open(log, "w") as handle:
                handle.write(f"run_top_tb: {error}\n")
            return name, False, f"bad case: {error}", 0.0, [], [], log
        keys = {p.split("=", 1)[0] for p in own}
        plusargs = [p for p in plusargs if p.split("=", 1)[0] not in keys] + own
    command = [args.binary, f"+scenario={scenario}", "+verilator+error+limit+1000000"]
    command += [f"+{p}" for p in plusargs]
    if args.full:
        command.append("+full")
    if args.coverage_dir:
        command.append(f"+verilator+coverage+file+{os.path.join(args.coverage_dir, name.replace(':', '_') + '.dat')}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
            note = f"exit {code}"
        except subprocess.TimeoutExpired:
            code, note = -1, f"time-out after {args.timeout} s"
        except OSError as error:
            code, note = -1, f"could not start: {error}"
    seconds = time.time() - start
    text = open(log, errors="replace").read()
    # An RTL assertion prints %Error and lets the run go on to its PASS line
    passed = code == 0 and f"top_tb: PASS {scenario}" in text and "%Error" not in text
    summary = [line for line in text.splitlines() if line.startswith("top_tb: scenario")]
    errors = [line.strip() for line in text.splitlines() if "ERROR" in line or "%Error" in line][:3]
    return name, passed, note, seconds, summary, errors, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--coverage-dir")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("scenarios", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.log_dir, exist_ok=True)
    if args.coverage_dir:
        os.makedirs(args.coverage_dir, exist_ok=True)
    if not os.access(args.binary, os.X_OK):
        print(f"run_top_tb: no binary {args.binary}")
        print(f"0 passed, {len(args.scenarios)} failed")
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args, s) for s in args.scenarios]
        for future in concurrent.futures.as_completed(futures):
            scenario, passed, note, seconds, summary, errors, log = future.result()
            results.append((scenario, passed))
            print(f"{'PASS' if passed else 'FAIL'} {scenario:20s} {seconds:7.1f} s  {note}  {log}")
            for line in summary:
                print(f"     {line}")
            if not passed:
                for line in errors:
                    print(f"     {line}")
            sys.stdout.flush()

    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
