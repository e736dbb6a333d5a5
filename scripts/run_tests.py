#!/usr/bin/env python3
# ============================================================================
# run_tests.py : run the CI test suite and summarize it
# ============================================================================
"""Usage: run_tests.py SUITE [--jobs N] [--only NAME...]
       run_tests.py --judge STEP EXIT LOG [MISSES]

SUITE lists one step a line: name, time limit in seconds, kind, lane and
command, separated by '|'. Kind 'test' must pass. Kind 'known-miss' is a
listed miss of the known issues, whose failing cases and their reasons are
listed in tests/cases/known_misses.txt. It counts as its known miss only
when every case it ran left a verdict, exactly the listed cases failed, and
every error of each is of its listed reason. Any other failure fails the
suite, and so does a listed case that passed, so the list can be updated.
A step that cannot start, crashes or runs past its limit fails. The steps
of one lane run in their order, because a later one can use what an
earlier one built, and up to N lanes run at once (default 3).

--judge prints the verdict of one step from its exit status and log (pass,
known-miss with its cases, or FAIL with the reason) for the release run,
against tests/cases/known_misses.txt or the table MISSES.
"""

import fnmatch
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

KINDS = ("test", "known-miss")
KNOWN_MISSES = os.path.join("tests", "cases", "known_misses.txt")

# ----------------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------------
def load_misses(path=KNOWN_MISSES):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [f.strip() for f in line.split("|", 3)]
        if len(fields) != 4 or not all(fields):
            sys.exit(f"run_tests: {path}:{number}: unparsed line")
        try:
            reason = re.compile(fields[3])
        except re.error as error:
            sys.exit(f"run_tests: {path}:{number}: bad reason: {error}")
        rows.append({"step": fields[0], "case": fields[1], "log": fields[2], "reason": reason})
    return rows


def listed_for(step, rows):
    return {row["case"]: row for row in rows if fnmatch.fnmatchcase(step, row["step"])}


# Case verdicts as each runner prints them
ENGINE_CASE = re.compile(r"^(\S+)\s+(PASS|FAIL)\s+(.*?)\s+\d+\.\d s\s+(\S*)$")
ENGINE_TOTAL = re.compile(r"^(\d+) passed, (\d+) failed$")
ENGINE_RAN = re.compile(r"^errors=\d+ cycles=\d+( [^,]*)?$")
TOP_CASE = re.compile(r"^(PASS|FAIL) (\S+)\s+\d+\.\d s  (.*?)  (\S+)$")
LOOP_CASE = re.compile(r"^(PASS|FAIL) (\S+?)(?:: (.*))?$")
BENCH_TOTAL = re.compile(r"^(\w+): (\d+) scenarios, .*, (\d+) errors$")

# The error count that a bench gives in its own log
BENCH_ERRORS = (re.compile(r"^RESULT \S+ (?:PASS|FAIL) errors=(\d+)"),
                re.compile(r"^buffer_tb: \S+ FAIL, (\d+) of \d+ checks failed"),
                re.compile(r"^\w+: \d+ scenarios, .*, (\d+) errors$"),
                re.compile(r"^top_tb: scenario \S+ seed \d+, (\d+) errors, simulated \d+$"))
ERROR_LINE = re.compile(r"\bERROR\b")
# A simulator error is the bench's own end only when it names a bench file
SIMULATOR_ERROR = re.compile(r"%(Error|Fatal)")
BENCH_STOP = re.compile(r"%(Error|Fatal): (\S*/)?\w+_tb\.sv:\d+: (Verilog \$stop|Assertion failed in \S+)\s*$")


def case_verdicts(lines, listed):
    """Cases of a step's output as {name: (failed, detail, log)}, or None.

    The detail is None for a case that ended without its own verdict.
    """
    cases = {}
    totals = [ENGINE_TOTAL.match(line) for line in lines if ENGINE_TOTAL.match(line)]
    if totals:
        for line in lines:
            match = ENGINE_CASE.match(line)
            if match:
                ran = bool(ENGINE_RAN.match(match.group(3)))
                cases[match.group(1)] = (match.group(2) == "FAIL", match.group(3) if ran else None,
                                         match.group(4) or None)
                continue
            match = TOP_CASE.match(line)
            if match:
                ran = match.group(3).startswith("exit ")
                cases[match.group(2)] = (match.group(1) == "FAIL", match.group(3) if ran else None,
                                         match.group(4) or None)
        passed, failed = int(totals[-1].group(1)), int(totals[-1].group(2))
        if passed + failed != len(cases) or sum(f for f, _, _ in cases.values()) != failed:
            return None
        return cases
    for line in lines:
        match = LOOP_CASE.match(line)
        if match:
            ran = match.group(3) != "no verdict"
            cases[match.group(2)] = (match.group(1) == "FAIL", match.group(3) or "" if ran else None, None)
    if cases:
        return cases
    benches = [BENCH_TOTAL.match(line) for line in lines if BENCH_TOTAL.match(line)]
    ends = [line for line in lines if line in ("PASS", "FAIL")]
    if len(benches) == 1 and len(ends) == 1 and len(listed) == 1:
        failed = ends[0] == "FAIL" or int(benches[0].group(3)) != 0
        return {next(iter(listed)): (failed, benches[0].group(0), None)}
    return None


def stated_reason(case, row, log):
    """None when the case failed for its listed reason, else what is wrong."""
    path = row["log"].replace("{case}", case.replace(":", "_")) if row["log"] != "-" else log
    if not path or not os.path.isfile(path):
        return f"{case}: log {path} missing"
    text = open(path, errors="replace").read().splitlines()
    counts = [int(m.group(1)) for line in text for pattern in BENCH_ERRORS for m in [pattern.match(line)] if m]
    if len(counts) != 1:
        return f"{case}: no error count of its own in {path}"
    for line in text:
        if SIMULATOR_ERROR.search(line) and not BENCH_STOP.search(line):
            return f"{case}: simulator error: {line.strip()}"
    errors = [line for line in text if ERROR_LINE.search(line)]
    for line in errors:
        if not row["reason"].search(line):
            return f"{case}: error of another reason: {line.strip()}"
    if len(errors) != counts[0] or not errors:
        return f"{case}: {counts[0]} errors counted, {len(errors)} of the listed reason printed"
    return None


def judge(step, code, log_path, rows):
    """(verdict, note): pass, known-miss or FAIL."""
    listed = listed_for(step, rows)
    if not listed:
        return ("pass", "") if code == 0 else ("FAIL", f"exit {code}")
    lines = open(log_path, errors="replace").read().splitlines() if os.path.isfile(log_path) else []
    cases = case_verdicts(lines, listed)
    if cases is None:
        return "FAIL", "no complete list of case verdicts"
    missing = [case for case in listed if case not in cases]
    if missing:
        return "FAIL", f"listed cases not run: {', '.join(missing)}"
    others = [case for case, (failed, _, _) in cases.items() if failed and case not in listed]
    if others:
        return "FAIL", f"failed, not listed: {', '.join(others)}"
    passed = [case for case in listed if not cases[case][0]]
    if len(passed) == len(listed) and code == 0:
        return "UNEXPECTED PASS", f"listed cases passed: {', '.join(passed)}"
    if passed:
        return "FAIL", f"listed cases passed: {', '.join(passed)}"
    if code == 0:
        return "FAIL", "exit 0 with failed cases"
    for case in listed:
        if cases[case][1] is None:
            return "FAIL", f"{case}: ended without its verdict"
        wrong = stated_reason(case, listed[case], cases[case][2])
        if wrong:
            return "FAIL", wrong
    return "known-miss", " ".join(listed)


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
    rows = load_misses()
    for step in steps:
        if (step["kind"] == "known-miss") != bool(listed_for(step["name"], rows)):
            sys.exit(f"run_tests: {path}: step {step['name']} is {step['kind']}, "
                     f"and {KNOWN_MISSES} {'lists' if listed_for(step['name'], rows) else 'lists no'} cases of it")
    return steps, rows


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
    if sys.argv[1] == "--judge":
        if len(sys.argv) not in (5, 6) or not re.fullmatch(r"-?\d+", sys.argv[3]):
            sys.exit(__doc__)
        misses = load_misses(sys.argv[5]) if len(sys.argv) == 6 else load_misses()
        verdict, note = judge(sys.argv[2], int(sys.argv[3]), sys.argv[4], misses)
        if verdict == "UNEXPECTED PASS":
            verdict = "FAIL"
        print(f"{verdict} {note}".strip())
        return 0
    steps, rows = load(sys.argv[1])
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
        if step["kind"] == "known-miss" and code != -1:
            verdict, reason = judge(step["name"], code, log, rows)
            verdict = {"known-miss": "KNOWN MISS"}.get(verdict, verdict)
            note += f", {reason}"
        else:
            verdict = "PASS" if code == 0 else "FAIL"
        results[step["name"]] = verdict
        with printing:
            print(f"{verdict:<16} {step['name']:<28} {seconds:7.1f} s  ({note})", flush=True)
            if verdict == "FAIL":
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
    passed = [s["name"] for s in steps if results[s["name"]] == "PASS"]
    failed = [s["name"] for s in steps if results[s["name"]] == "FAIL"]
    misses = [s["name"] for s in steps if results[s["name"]] == "KNOWN MISS"]
    surprises = [s["name"] for s in steps if results[s["name"]] == "UNEXPECTED PASS"]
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
