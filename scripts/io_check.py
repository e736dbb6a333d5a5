#!/usr/bin/env python3
# ============================================================================
# io_check.py : routed pad paths against the I/O budgets
# ============================================================================
"""Usage: io_check.py SEED_DIR IO_PATHS [--markdown OUT]

SEED_DIR holds routed.json and report.json (written with
--detailed-timing-report) of one place-and-route run. Every pad pin that
connects to an I/O register, a clock buffer or the PLL is timed by the I/O
budgets alone. Every other pad pin connects to fabric logic and must match a
row of IO_PATHS, which gives its kind:

  routed    output from a fabric flop, routed arrival at the pad bounded in ns
  slow      output or input whose budget counts clk_sys cycles
  async     input taken by a synchronizer or a reset synchronizer
  constant  output tied by the packer

The check fails on an unlisted fabric pad pin, a routed arrival over its
bound or missing from the report, a row that matches no pad pin, a constant
row whose pin is driven by logic, or a missing file.
"""

import collections
import json
import re
import sys

IO_CELLS = ("IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL")


def fail(message):
    print(f"io_check: {message}")
    sys.exit(2)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def read_rows(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3 or fields[2] not in ("routed", "slow", "async", "constant"):
            fail(f"{path}:{number}: cannot parse '{line}'")
        bound = None
        if fields[2] == "routed":
            if len(fields) < 4:
                fail(f"{path}:{number}: routed row without a bound")
            bound = float(fields[3])
        rows.append({"pad": re.compile(fields[0] + "$"), "pin": fields[1], "kind": fields[2],
                     "bound": bound, "text": fields[0], "used": 0})
    return rows


def main(argv):
    if len(argv) < 2:
        fail(__doc__)
    seed_dir, table = argv[0], argv[1]
    markdown = argv[argv.index("--markdown") + 1] if "--markdown" in argv else None
    routed = load(f"{seed_dir}/routed.json")
    report = load(f"{seed_dir}/report.json")
    if "detailed_net_timings" not in report:
        fail("report has no detailed_net_timings section")
    rows = read_rows(table)
    cells = routed["modules"]["top"]["cells"]

    # Drivers and sinks of every net bit
    driver = {}
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if cell["port_directions"][port] == "output":
                    driver[bit] = (name, cell["type"])
                else:
                    sinks[bit].append((name, cell["type"]))

    # Routed arrival at each pad pin
    arrival = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            key = (end["cell"], end["port"])
            arrival[key] = max(arrival.get(key, 0.0), end["delay"][1])

    results = []
    errors = 0
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = name.split("$")[0]
        for pin in ("I", "T", "O"):
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, str):
                    continue
                if pin == "O":
                    types = {kind for _, kind in sinks[bit]}
                    if not types or types <= set(IO_CELLS):
                        continue
                    source = "fabric input"
                else:
                    source_name, kind = driver.get(bit, ("none", "none"))
                    if kind in IO_CELLS:
                        continue
                    source = source_name
                row = next((r for r in rows if r["pin"] == pin and r["pad"].match(pad)), None)
                if row is None:
                    results.append((pad, pin, "unlisted", "-", "-", "FAIL"))
                    errors += 1
                    continue
                row["used"] += 1
                verdict, value = "pass", "-"
                if row["kind"] == "routed":
                    value = arrival.get((name, pin))
                    if value is None:
                        verdict = "FAIL"
                        value = "missing"
                    else:
                        verdict = "pass" if value <= row["bound"] else "FAIL"
                        value = f"{value:.2f}"
                elif row["kind"] == "constant" and not source.startswith("$PACKER_"):
                    verdict = "FAIL"
                errors += verdict == "FAIL"
                bound = f"{row['bound']:.2f}" if row["bound"] is not None else "-"
                results.append((pad, pin, row["kind"], value, bound, verdict))

    for row in rows:
        if row["used"] == 0:
            results.append((row["text"], row["pin"], "no pad", "-", "-", "FAIL"))
            errors += 1

    lines = ["| pad | pin | kind | routed ns | bound ns | result |", "|---|---|---|---|---|---|"]
    lines += [f"| `{p}` | {q} | {k} | {v} | {b} | {r} |" for p, q, k, v, b, r in results]
    text = "\n".join(lines)
    print(text)
    for result in results:
        if result[5] == "FAIL":
            print(f"FAIL: {result[0]} {result[1]} {result[2]} {result[3]} against {result[4]}")
    print(f"io_check: {len(results)} fabric pad pins, {errors} failed")
    if markdown:
        with open(markdown, "w") as handle:
            handle.write(text + "\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
