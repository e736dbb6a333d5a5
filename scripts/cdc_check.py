#!/usr/bin/env python3
# ============================================================================
# cdc_check.py : clock-crossing check on routed net delays
# ============================================================================
"""Usage: cdc_check.py REPORT_JSON CLOCKS CROSSINGS [--gated FILE] [--markdown OUT]

REPORT_JSON is a nextpnr report written with --detailed-timing-report.
Every routed arc whose endpoint is clocked by another clock than the one
that launched its net is a crossing. CROSSINGS names, per endpoint cell
pattern, the crossing method and the bound on the routed net delay as a
fraction of the destination clock period. A pattern written from:PATTERN
matches the driving cell instead, for a capture register whose name
synthesis took from the logic it feeds. A synchronizer first stage must be
driven straight from a flip-flop output. The check fails on a crossing that
no rule names, an arc over its bound, a synchronizer with logic in front of
it, or a missing report section. Paths between a gated clock and its
source, listed in FILE, are synchronous and are bounded by timing_check.py
instead.
"""

import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from timing_check import clock_period, is_gated_pair, load_clocks, load_gated, read_rows, unparsed  # noqa: E402


def load_rules(path):
    rules = []
    for fields, line in read_rows(path, "cdc_check", "rules"):
        if len(fields) != 3 or fields[1] not in ("sync_first", "held_bus", "fifo_read", "reset_sync"):
            unparsed(path, "cdc_check", line)
        pattern = fields[0]
        on_driver = pattern.startswith("from:")
        if on_driver:
            pattern = pattern[len("from:"):]
        rules.append((re.compile(pattern), fields[0], fields[1], float(fields[2]), on_driver))
    return rules


def clock_of(event):
    parts = event.split(None, 1)
    return parts[1] if len(parts) == 2 else ""


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    report = json.load(open(sys.argv[1]))
    clocks = load_clocks(sys.argv[2])
    rules = load_rules(sys.argv[3])
    markdown = sys.argv[sys.argv.index("--markdown") + 1] if "--markdown" in sys.argv else None
    gated = load_gated(sys.argv[sys.argv.index("--gated") + 1]) if "--gated" in sys.argv else []
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit("cdc_check: report has no detailed_net_timings section")

    faults, summary = [], {}
    for net in nets:
        source = clock_of(net.get("event", ""))
        if not source:
            continue
        for end in net["endpoints"]:
            destination = clock_of(end.get("event", ""))
            if not destination or destination == source:
                continue
            if any(is_gated_pair(pair, source, destination) for pair in gated):
                continue
            delay = max(end["delay"])
            rule = next((r for r in rules if not r[4] and r[0].search(end["cell"])), None)
            if rule is None:
                rule = next((r for r in rules if r[4] and r[0].search(net["driver"])), None)
            if rule is None:
                faults.append(f"unlisted crossing {source} -> {destination}: {net['driver']} -> {end['cell']}.{end['port']}")
                continue
            _, pattern, kind, fraction, on_driver = rule
            dest_period = clock_period(clocks, destination)
            if dest_period is None:
                faults.append(f"destination clock {destination} has no single target")
                continue
            bound = fraction * dest_period
            if on_driver and end["port"] not in ("M", "DI"):
                faults.append(f"{kind} {end['cell']}.{end['port']}: not a flip-flop data input")
            if kind == "sync_first" and net["port"] != "Q":
                faults.append(f"synchronizer {end['cell']} driven through logic ({net['driver']}.{net['port']})")
            if delay > bound:
                faults.append(f"{kind} {end['cell']}: {delay:.2f} ns over its bound of {bound:.2f} ns")
            key = (source, destination, kind)
            count, worst, _ = summary.get(key, (0, 0.0, bound))
            summary[key] = (count + 1, max(worst, delay), bound)

    if not summary and not faults:
        faults.append("no crossing found, which a multi-clock design cannot have")
    lines = ["| from | to | method | arcs | worst net delay ns | bound ns |", "|---|---|---|---|---|---|"]
    for (source, destination, kind), (count, worst, bound) in sorted(summary.items()):
        lines.append(f"| {source} | {destination} | {kind} | {count} | {worst:.2f} | {bound:.2f} |")
    print("\n".join(lines))
    if markdown:
        with open(markdown, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for fault in faults[:50]:
        print(f"cdc_check: FAIL: {fault}")
    if len(faults) > 50:
        print(f"cdc_check: ... {len(faults) - 50} more")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
