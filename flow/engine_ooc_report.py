#!/usr/bin/env python3
# ============================================================================
# engine_ooc_report.py : summary of an engine out-of-context run
# ============================================================================
"""Print utilization, fmax and critical paths of one nextpnr run.

Usage: engine_ooc_report.py RUN_DIR [TARGET_MHZ]

RUN_DIR holds report.json and pnr.log from nextpnr-ecp5. The summary goes to
stdout and to RUN_DIR/summary.txt. The exit status is 1 when the report is
missing or incomplete, and 2 when clk misses the target.
"""

import json
import os
import sys

CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "CCU2C", "TRELLIS_RAMW", "DCCA")


def fail(message):
    print("engine_ooc_report: " + message, file=sys.stderr)
    sys.exit(1)


def cell_name(point):
    if not isinstance(point, dict) or "cell" not in point:
        fail("critical path point without a cell")
    return "%s.%s" % (point["cell"], point.get("port", "?"))


def summarize_path(path):
    segments = path.get("path")
    if not segments:
        fail("critical path without segments")
    total = 0.0
    routing = 0.0
    levels = 0
    for segment in segments:
        if "delay" not in segment or "type" not in segment:
            fail("critical path segment without type or delay")
        total += float(segment["delay"])
        if segment["type"] == "routing":
            routing += float(segment["delay"])
        elif segment["type"] == "logic":
            levels += 1
    return {
        "from": cell_name(segments[0].get("from")),
        "to": cell_name(segments[-1].get("to")),
        "levels": levels,
        "total": total,
        "routing": routing,
    }


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: engine_ooc_report.py RUN_DIR [TARGET_MHZ]")
    run_dir = sys.argv[1]
    target = float(sys.argv[2]) if len(sys.argv) == 3 else 67.0
    report_file = os.path.join(run_dir, "report.json")
    if not os.path.isfile(report_file):
        fail("no report at " + report_file)
    with open(report_file) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail("report does not parse: %s" % error)

    for key in ("utilization", "fmax", "critical_paths"):
        if key not in report:
            fail("report has no %s section" % key)
    if "clk" not in report["fmax"]:
        fail("report has no fmax for clk")

    lines = []
    lines.append("Utilization")
    for cell in CELLS:
        if cell in report["utilization"]:
            used = report["utilization"][cell]["used"]
            available = report["utilization"][cell]["available"]
            lines.append("  %-14s %7d of %7d" % (cell, used, available))

    lines.append("Fmax")
    for clock, figures in sorted(report["fmax"].items()):
        lines.append("  %-14s %7.2f MHz (target %.2f MHz)"
                     % (clock, figures["achieved"], figures["constraint"]))

    lines.append("Critical paths")
    for path in report["critical_paths"]:
        summary = summarize_path(path)
        share = 100.0 * summary["routing"] / summary["total"] if summary["total"] else 0.0
        lines.append("  %s -> %s" % (path.get("from", "?"), path.get("to", "?")))
        lines.append("    from    %s" % summary["from"])
        lines.append("    to      %s" % summary["to"])
        lines.append("    delay   %.2f ns, %d logic levels, routing %.2f ns (%.0f %%)"
                     % (summary["total"], summary["levels"], summary["routing"], share))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(os.path.join(run_dir, "summary.txt"), "w") as handle:
        handle.write(text)

    if report["fmax"]["clk"]["achieved"] < target:
        print("engine_ooc_report: clk at %.2f MHz misses %.2f MHz"
              % (report["fmax"]["clk"]["achieved"], target), file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
