#!/usr/bin/env python3
# ============================================================================
# ooc_summary.py : figures and pass check of leaf timing runs
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, required=True, help="MHz")
    parser.add_argument("--margin", type=float, default=0.0, help="required fraction above target")
    parser.add_argument("runs", nargs="+", help="name=report.json[:DP16KD count]")
    args = parser.parse_args()

    failures = []
    print(f"{'block':<14}{'Fmax MHz':>10}{'margin':>9}{'LUT4+carry':>12}{'FF':>8}{'DP16KD':>8}")
    for run in args.runs:
        name, _, rest = run.partition("=")
        path, _, rams = rest.partition(":")
        try:
            with open(path) as handle:
                report = json.load(handle)
            clocks = report["fmax"]
            usage = report["utilization"]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{name}: unreadable report {path} ({error})")
            continue
        if len(clocks) != 1:
            failures.append(f"{name}: expected one clock, found {sorted(clocks)}")
            continue
        achieved = next(iter(clocks.values()))["achieved"]
        margin = achieved / args.target - 1.0
        comb = usage.get("TRELLIS_COMB", {}).get("used", 0)
        flops = usage.get("TRELLIS_FF", {}).get("used", 0)
        used_rams = usage.get("DP16KD", {}).get("used", 0)
        print(f"{name:<14}{achieved:>10.2f}{margin:>8.1%}{comb:>12}{flops:>8}{used_rams:>8}")
        if margin < args.margin:
            failures.append(f"{name}: {achieved:.2f} MHz is below {args.target * (1 + args.margin):.2f} MHz")
        if rams and used_rams != int(rams):
            failures.append(f"{name}: {used_rams} DP16KD, expected {rams}")

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
