#!/usr/bin/env python3
# ============================================================================
# host_synth_report.py : host port resource and timing summary
# ============================================================================

import argparse
import re
import sys

CLOCKS = {"usb_clk": 60.0, "sys_clk": 125.0, "engine_clk": 50.0}
CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD")


def fail(message):
    print(f"host_synth_report: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="yosys stat output of the whole port")
    parser.add_argument("--module", action="append", default=[], help="name=stat file of one module")
    parser.add_argument("--nextpnr", required=True, help="nextpnr log")
    args = parser.parse_args()

    # resources
    def cells(path):
        text = read(path)
        found = {}
        for cell in CELLS:
            match = re.search(rf"^\s+(\d+)\s+{cell}\s*$", text, re.M)
            found[cell] = int(match.group(1)) if match else 0
        if found["LUT4"] == 0:
            fail(f"no LUT4 count in {path}")
        return found

    total = cells(args.stat)
    rows = [("host port", total)]
    for item in args.module:
        name, _, path = item.partition("=")
        rows.append((name, cells(path)))

    print(f"{'block':<16}" + "".join(f"{cell:>12}" for cell in CELLS))
    for name, found in rows:
        print(f"{name:<16}" + "".join(f"{found[cell]:>12}" for cell in CELLS))
    # LUT4 inside carry cells: two per CCU2C
    print(f"LUT4 plus carry LUTs: {total['LUT4'] + 2 * total['CCU2C']}")

    # timing
    log = read(args.nextpnr)
    if "Program finished normally" not in log:
        fail("nextpnr did not finish normally")
    frequencies = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log):
        frequencies[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))

    status = 0
    print()
    print(f"{'clock':<12}{'target MHz':>12}{'max MHz':>12}{'slack %':>10}  result")
    for clock, target in CLOCKS.items():
        if clock not in frequencies:
            fail(f"no timing line for {clock}")
        fmax, verdict, reported = frequencies[clock]
        if abs(reported - target) > 0.01:
            fail(f"{clock} constrained at {reported} MHz, expected {target}")
        result = "met" if verdict == "PASS" and fmax >= target else "MISSED"
        if result != "met":
            status = 1
        print(f"{clock:<12}{target:>12.2f}{fmax:>12.2f}{100.0 * (fmax / target - 1.0):>10.1f}  {result}")

    print("host_synth_report: " + ("PASS" if status == 0 else "FAIL"))
    sys.exit(status)


if __name__ == "__main__":
    main()
