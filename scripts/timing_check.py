#!/usr/bin/env python3
# ============================================================================
# timing_check.py : routed timing check of a nextpnr run
# ============================================================================
"""Usage: timing_check.py RUN_DIR CLOCKS [--gated FILE] [--markdown OUT]

RUN_DIR holds pnr.log, report.json and command.txt of one nextpnr-ecp5 run.
CLOCKS lists a regex, a target in MHz and an instance count per clock.
Fails when a file or section is missing, a clock is unmatched or missing,
a clock misses its target, any hold (min-delay) violation is reported, or the
command line carries an option that waives a timing or constraint check.
FILE lists gated clocks with their source clock and a skew allowance; the
routed maximum delay between each pair, in either direction, must be within
the destination period less the allowance, and at least one such delay
must be reported.
"""

import json
import os
import re
import sys

FORBIDDEN = ("--timing-allow-fail", "--lpf-allow-unconstrained",
             "--ignore-rel-clk", "--ignore-loops", "--no-tmdriv")
MAX_DELAY = re.compile(r"Max delay posedge (\S+)\s+-> posedge (\S+)\s+: ([\d.]+) ns")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def read_rows(path, tool, what):
    """Rows of a whitespace table with # comments, each as (fields, line)."""
    rows = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            rows.append((line.split(), line))
    if not rows:
        sys.exit(f"{tool}: {path}: no {what}")
    return rows


def unparsed(path, tool, line):
    sys.exit(f"{tool}: {path}: unparsed line {line!r}")


def load_clocks(path):
    clocks = []
    for fields, line in read_rows(path, "timing_check", "clocks"):
        if len(fields) != 3:
            unparsed(path, "timing_check", line)
        clocks.append((re.compile(fields[0]), fields[0], float(fields[1]), int(fields[2])))
    return clocks


def clock_period(clocks, name):
    """Target period in ns of the one clock pattern matching name, else None."""
    hits = [c for c in clocks if c[0].search(name)]
    return 1000.0 / hits[0][2] if len(hits) == 1 else None


def load_gated(path):
    pairs = []
    for fields, line in read_rows(path, "timing_check", "gated clocks"):
        if len(fields) != 3:
            unparsed(path, "timing_check", line)
        pairs.append((re.compile(fields[0]), re.compile(fields[1]), float(fields[2]), line))
    return pairs


def is_gated_pair(pair, first, second):
    """True when the two clocks are a gated clock and its source, either way."""
    gated, source = pair[0], pair[1]
    return bool((source.search(first) and gated.search(second)) or
                (gated.search(first) and source.search(second)))


def gated_faults(log, pairs, clocks, rows):
    """Bound the paths between each gated clock and its source."""
    # the last line per clock pair in the log is the routed one
    delays = {}
    for start, end, value in MAX_DELAY.findall(log):
        delays[(start, end)] = float(value)
    faults = []
    for pair in pairs:
        skew, text = pair[2], pair[3]
        found = 0
        for (start, end), value in sorted(delays.items()):
            if not is_gated_pair(pair, start, end):
                continue
            period = clock_period(clocks, end)
            if period is None:
                faults.append(f"gated pair {start} -> {end}: destination has no single target")
                continue
            bound = period - skew
            found += 1
            rows.append((start, end, value, bound))
            if value > bound:
                faults.append(f"gated pair {start} -> {end}: {value:.2f} ns over its bound of {bound:.2f} ns")
        if not found:
            faults.append(f"gated clock line {text!r}: no routed delay found between the pair")
    return faults


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    run, clock_file = sys.argv[1], sys.argv[2]
    markdown = sys.argv[sys.argv.index("--markdown") + 1] if "--markdown" in sys.argv else None
    gated = load_gated(sys.argv[sys.argv.index("--gated") + 1]) if "--gated" in sys.argv else []
    for name in ("pnr.log", "report.json", "command.txt"):
        if not os.path.exists(os.path.join(run, name)):
            sys.exit(f"timing_check: {run}: {name} missing")

    log = open(os.path.join(run, "pnr.log"), errors="replace").read()
    if "Program finished normally" not in log:
        sys.exit(f"timing_check: {run}: nextpnr did not finish normally")
    if "Routing complete" not in log and "Router2 time" not in log and "routing complete" not in log.lower():
        sys.exit(f"timing_check: {run}: no routing section in the log")
    command = open(os.path.join(run, "command.txt")).read()
    report = json.load(open(os.path.join(run, "report.json")))
    if "fmax" not in report or not report["fmax"]:
        sys.exit(f"timing_check: {run}: report has no fmax section")

    clocks = load_clocks(clock_file)
    faults = []
    for option in FORBIDDEN:
        if option in command:
            faults.append(f"command line carries {option}")

    holds = re.findall(r"(\d+) Hold/min time violations", log)
    if holds or "Hold/min time violation" in log:
        faults.append(f"hold violations reported ({', '.join(holds) or 'see log'})")

    # the last fmax line per clock in the log is the routed one
    routed = {}
    for name, achieved, verdict, target in FMAX.findall(log):
        routed[name] = (float(achieved), verdict, float(target))

    rows = []
    matched = {pattern: 0 for _, pattern, _, _ in clocks}
    for name, entry in sorted(report["fmax"].items()):
        hits = [c for c in clocks if c[0].search(name)]
        if len(hits) != 1:
            faults.append(f"clock {name} matches {len(hits)} patterns")
            continue
        _, pattern, target, _ = hits[0]
        matched[pattern] += 1
        achieved = float(entry["achieved"])
        constraint = float(entry["constraint"])
        if abs(constraint - target) > 0.01:
            faults.append(f"clock {name} constrained at {constraint} MHz, target {target}")
        verdict = "met" if achieved >= target else "MISSED"
        if achieved < target:
            faults.append(f"clock {name}: {achieved:.2f} MHz of {target:.2f}")
        if name in routed and routed[name][1] == "FAIL":
            faults.append(f"clock {name}: log reports FAIL")
        rows.append((name, target, achieved, verdict))
    for _, pattern, _, count in clocks:
        if matched[pattern] != count:
            faults.append(f"pattern {pattern}: {matched[pattern]} clocks found, {count} expected")

    gated_rows = []
    faults += gated_faults(log, gated, clocks, gated_rows)

    text = ["| clock | target MHz | achieved MHz | result |", "|---|---|---|---|"]
    text += [f"| {n} | {t:.1f} | {a:.2f} | {v} |" for n, t, a, v in rows]
    if gated_rows:
        text.append("")
        text += ["| from | to (gated pair) | max delay ns | bound ns |", "|---|---|---|---|"]
        text += [f"| {a} | {b} | {v:.2f} | {m:.2f} |" for a, b, v, m in gated_rows]
    text.append("")
    text.append(f"Hold: {'violations reported' if holds else 'no hold/min-delay violation reported'}.")
    print("\n".join(text))
    if markdown:
        with open(markdown, "w") as handle:
            handle.write("\n".join(text) + "\n")
    for fault in faults:
        print(f"timing_check: FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
