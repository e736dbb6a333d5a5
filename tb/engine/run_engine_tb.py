#!/usr/bin/env python3
# ============================================================================
# run_engine_tb.py : runs engine testbench scenarios and tallies results
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

RELEASE1_SCENARIOS = [
    "insert_storm",
    "trickle_inserts",
    "evict_race",
    "overload_spill",
    "overload_all",
    "responses_held",
    "link_flap_short",
    "link_flap_long",
    "one_worker",
    "zero_workers",
    "hot_session",
    "seed_write",
    "slow_responses",
    "collide",
    "mixed",
    "secded_single",
    "secded_double",
    "host_table",
    "engine_reset",
    "host_reset",
    "stalls",
]

# Directed cases of the release 1.0 commit, whose model streams have digests
RELEASE1_CASES = [
    "case:engine_mover",
    "case:engine_order",
    "case:engine_outcomes",
    "case:engine_overload_all",
    "case:engine_stash_full",
    "case:murphi_insert_fail_pin",
    "case:murphi_late_response_reinsert",
    "case:murphi_lost_clear_late",
    "case:murphi_mask_after_port_down",
    "case:murphi_pin_wrap_disable",
    "case:murphi_pin_wrap_repin",
]

WEIGHT_QUOTA_SCENARIOS = [
    "weighted_share",
    "weight_write",
    "retire_candidate",
    "quota_limit",
    "quota_lowered",
    "quota_sweep",
    "quota_double_error",
]

# Counts of a busy session after a lost response
COUNT_SCENARIOS = [
    "busy_lost_response",
]

# Random traffic with the insert hold that the power-up reset loads kept
HOLD_SCENARIOS = [
    "held:mixed",
    "held:collide",
]

SCENARIOS = RELEASE1_SCENARIOS + WEIGHT_QUOTA_SCENARIOS + COUNT_SCENARIOS + HOLD_SCENARIOS

RESULT = re.compile(r"^RESULT (\S+) (PASS|FAIL) errors=(\d+) cycles=(\d+)")


def case_tests(cases_dir):
    names = []
    for pattern in ("engine_*.txt", "murphi_*.txt"):
        names += sorted("case:" + path.stem for path in pathlib.Path(cases_dir).glob(pattern))
    return names


FILL = re.compile(r"^(FILL|SHARE) (.*)")


def run_one(binary, label, name, plusargs, log_dir, timeout):
    log_path = log_dir / (label.replace(":", "_") + ".log")
    command = [str(binary), "+test=" + name] + plusargs
    start = time.time()
    try:
        with open(log_path, "w") as log:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        status = completed.returncode
    except subprocess.TimeoutExpired:
        return label, False, "time-out after %d s" % timeout, log_path, time.time() - start
    except OSError as error:
        return label, False, "could not run: %s" % error, log_path, time.time() - start

    verdict = None
    detail = "no RESULT line"
    figures = ""
    with open(log_path) as log:
        for line in log:
            match = RESULT.match(line)
            if match and match.group(1) == name:
                verdict = match.group(2) == "PASS"
                detail = "errors=%s cycles=%s" % (match.group(3), match.group(4))
            fill = FILL.match(line)
            if fill and fill.group(1) == "FILL":
                figures += " " + fill.group(2)
    detail += figures
    if verdict is None:
        return label, False, "%s, exit %d" % (detail, status), log_path, time.time() - start
    if status != 0:
        return label, False, "%s, exit %d" % (detail, status), log_path, time.time() - start
    return label, verdict, detail, log_path, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--tests", nargs="*")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--coverage-dir")
    parser.add_argument("--fill-seeds", nargs="*")
    parser.add_argument("--fill-quota", type=int, help="also measure with this quota on ports 0 to 3")
    args = parser.parse_args()

    plusargs = ["+cases=" + args.cases] + ["+" + p for p in args.plusarg]
    if args.full:
        plusargs.append("+full")
    jobs = []
    if args.fill_seeds:
        for seed in args.fill_seeds:
            for rate in ("fill_storm", "fill_trickle"):
                jobs.append(("%s_seed%s" % (rate, seed), rate, ["+key_seed=" + seed]))
                if args.fill_quota is not None:
                    jobs.append(("%s_quota%d_seed%s" % (rate, args.fill_quota, seed), rate,
                                 ["+key_seed=" + seed, "+fill_quota=%d" % args.fill_quota]))
    else:
        names = args.tests if args.tests else SCENARIOS + case_tests(args.cases)
        jobs = [(name, name, []) for name in names]
    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    binary = pathlib.Path(args.binary)

    def job_plusargs(label, extra):
        more = list(extra)
        if args.coverage_dir:
            more.append("+verilator+coverage+file+%s/%s.dat" % (args.coverage_dir, label.replace(":", "_")))
        return plusargs + more

    results = []
    if not binary.is_file():
        results = [(label, False, "testbench binary %s missing" % binary, None, 0.0) for label, _, _ in jobs]
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_one, binary, label, name, job_plusargs(label, extra), log_dir, args.timeout)
                       for label, name, extra in jobs]
            for future in futures:
                results.append(future.result())

    passed = 0
    failed = 0
    for name, ok, detail, log_path, seconds in results:
        print("%-28s %s  %-36s %6.1f s  %s" % (name, "PASS" if ok else "FAIL", detail, seconds, log_path or ""))
        if ok:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
