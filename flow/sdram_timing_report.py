#!/usr/bin/env python3
# ============================================================================
# sdram_timing_report.py : figures and pass check of SDRAM timing runs
# ============================================================================
"""Usage: sdram_timing_report.py REPORT_JSON TARGET_MHZ CLOCK[=MHZ]... [--io-log PNR_LOG]

Prints the cell counts and the fmax of each named clock from a nextpnr
report, and fails when the report is missing or incomplete, when a named
clock is absent or below its target (TARGET_MHZ, or MHZ where a clock is
given as CLOCK=MHZ), or, with --io-log, when a flip-flop of
the SDRAM pins was left in the fabric or an I/O cell type is missing from
the packer's counts.
"""

import json
import re
import sys

CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "CCU2C", "DP16KD", "TRELLIS_IO", "SIOLOGIC", "IOLOGIC")

# SDRAM pins with registers: 40 less the clock output, the fed-back clock
REGISTERED_PINS = 38


def fail(message):
    print("sdram_timing_report: FAIL: " + message)
    sys.exit(1)


def check_io(log_path):
    try:
        text = open(log_path).read()
    except OSError as error:
        fail("no pack log (%s)" % error)
    if "Failed to pack flipflop" in text:
        fail("an I/O flip-flop stayed in the fabric")
    found = re.findall(r"^Info:\s+SIOLOGIC:\s+(\d+)/", text, re.M)
    if not found:
        fail("pack log has no SIOLOGIC count")
    used = int(found[-1])
    print("  SDRAM I/O cells with registers: %d, expected %d" % (used, REGISTERED_PINS + 1))
    # The clock output takes one more I/O logic cell for its ODDRX1F
    if used != REGISTERED_PINS + 1:
        fail("%d SIOLOGIC cells, expected %d" % (used, REGISTERED_PINS + 1))


def main():
    args = sys.argv[1:]
    io_log = None
    if "--io-log" in args:
        index = args.index("--io-log")
        if index + 1 >= len(args):
            fail("--io-log needs a file")
        io_log = args[index + 1]
        del args[index:index + 2]
    if len(args) < 3:
        sys.exit(__doc__)
    path, target, clocks = args[0], float(args[1]), args[2:]

    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail("unreadable report %s (%s)" % (path, error))
    for key in ("utilization", "fmax"):
        if key not in report:
            fail("report has no %s section" % key)

    print("Cells")
    for cell in CELLS:
        if cell in report["utilization"]:
            print("  %-14s %6d" % (cell, report["utilization"][cell]["used"]))

    print("Fmax")
    failures = []
    for clock in clocks:
        clock_target = target
        if "=" in clock:
            clock, _, value = clock.partition("=")
            try:
                clock_target = float(value)
            except ValueError:
                fail("bad target in %s=%s" % (clock, value))
        # A clock from a pin is named $glbnet$PORT$TRELLIS_IO_IN after packing
        names = [name for name in report["fmax"] if clock in name.split("$")]
        if len(names) != 1:
            failures.append("clock %s found %d times in %s" % (clock, len(names), sorted(report["fmax"])))
            continue
        achieved = report["fmax"][names[0]]["achieved"]
        print("  %-14s %7.2f MHz (target %.2f MHz)" % (clock, achieved, clock_target))
        if achieved < clock_target:
            failures.append("%s at %.2f MHz misses %.2f MHz" % (clock, achieved, clock_target))

    if io_log is not None:
        check_io(io_log)
    for failure in failures:
        print("sdram_timing_report: FAIL: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
