#!/usr/bin/env python3
# ============================================================================
# run_sim.py : host tool test classes against benches side by side
# ============================================================================
"""Usage: run_sim.py --log-dir DIR [--seeds 1,2,3] [--jobs N] [--timeout S] CLASS...

Each class of sim_tool.py runs in a process of its own with its own bench,
once per seed, N at once (all by default). A class passes only when every test of it passes and its
bench passes its own end-of-run checks.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def run_one(args, name, seed):
    log_dir = os.path.join(args.log_dir, f"{name}_seed{seed}")
    os.makedirs(log_dir, exist_ok=True)
    log = os.path.join(log_dir, "unittest.log")
    environment = dict(os.environ, SIM_SEED=str(seed), SIM_LOG_DIR=log_dir)
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run([sys.executable, "-m", "unittest", "-v", f"sim_tool.{name}"],
                                  stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                  timeout=args.timeout).returncode
            note = f"exit {code}"
        except subprocess.TimeoutExpired:
            code, note = -1, f"time-out after {args.timeout} s"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.endswith((" ok", " FAIL", " ERROR")) or "... " in line]
    return name, seed, code == 0, note, time.time() - start, verdicts, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--seeds", default="1")
    parser.add_argument("--jobs", type=int, default=0)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("classes", nargs="+")
    args = parser.parse_args()

    runs = [(name, int(seed)) for seed in args.seeds.split(",") for name in args.classes]
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs or len(runs)) as pool:
        futures = [pool.submit(run_one, args, name, seed) for name, seed in runs]
        for future in concurrent.futures.as_completed(futures):
            name, seed, passed, note, seconds, verdicts, log = future.result()
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} {name} seed {seed} {seconds:6.1f} s  {note}  {log}")
            for line in verdicts:
                print(f"     {line.strip()}")
            sys.stdout.flush()
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
