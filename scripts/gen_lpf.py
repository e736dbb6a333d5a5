#!/usr/bin/env python3
# ============================================================================
# gen_lpf.py : pin plan to LPF for LFE5U-85F CABGA756
# ============================================================================

import argparse
import csv
import json
import re
import sys

PACKAGE = "CABGA756"
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
RANGE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
SINGLE = re.compile(r"^(\w+)(\[\d+\])?$")


def fail(message):
    sys.stderr.write("gen_lpf: error: " + message + "\n")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Package pins
# ----------------------------------------------------------------------------
def load_pins(iodb_path):
    try:
        with open(iodb_path) as handle:
            iodb = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (iodb_path, error))
    if PACKAGE not in iodb.get("packages", {}):
        fail("package %s missing from %s" % (PACKAGE, iodb_path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    max_row = max(m["row"] for m in iodb["pio_metadata"])
    max_col = max(m["col"] for m in iodb["pio_metadata"])
    pins = {}
    for site, place in iodb["packages"][PACKAGE].items():
        meta = metadata.get((place["row"], place["col"], place["pio"]))
        if meta is None:
            fail("site %s has no PIO metadata" % site)
        # position along the edge, so that neighbours in the list are neighbours on the die
        if place["col"] in (0, max_col):
            position = (place["row"], place["pio"])
        else:
            position = (place["col"], place["pio"])
        pins[site] = {
            "bank": meta["bank"],
            "function": meta.get("function", ""),
            "position": position,
            "pio": "R%dC%d_P%s" % (place["row"], place["col"], place["pio"]),
        }
    return pins


# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------
def expand(signal):
    match = RANGE.match(signal)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        if high < low:
            fail("descending range expected in %s" % signal)
        return ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
    if SINGLE.match(signal):
        return [signal]
    fail("cannot parse signal name %r" % signal)


def load_plan(plan_path):
    try:
        with open(plan_path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        fail("cannot read %s: %s" % (plan_path, error))
    reader = csv.DictReader(lines)
    expected = ["signal", "bank", "function", "io_type", "clock_mhz", "attributes", "group"]
    if reader.fieldnames != expected:
        fail("plan header must be %s" % ",".join(expected))
    plan = []
    for row in reader:
        for bit in expand(row["signal"]):
            plan.append({
                "signal": bit,
                "bank": int(row["bank"]),
                "function": row["function"],
                "io_type": row["io_type"],
                "clock_mhz": row["clock_mhz"],
                "attributes": row["attributes"].split(),
                "group": row["group"],
            })
    return plan


# ----------------------------------------------------------------------------
# Site assignment
# ----------------------------------------------------------------------------
def assign(plan, pins):
    by_function = {}
    for site, pin in pins.items():
        if pin["function"]:
            by_function[pin["function"]] = site

    # Pins with a special function are kept for the signals that ask for them.
    free = {}
    for site, pin in pins.items():
        if not pin["function"]:
            free.setdefault(pin["bank"], []).append(site)
    for bank in free:
        free[bank].sort(key=lambda site: pins[site]["position"])

    groups = []
    for entry in plan:
        if entry["group"] not in groups:
            groups.append(entry["group"])

    for group in groups:
        members = [entry for entry in plan if entry["group"] == group]
        anchor = None
        for entry in members:
            if not entry["function"]:
                continue
            site = by_function.get(entry["function"])
            if site is None:
                matches = [s for f, s in by_function.items() if f.endswith(entry["function"])]
                site = matches[0] if len(matches) == 1 else None
            if site is None:
                fail("no pin with function %s" % entry["function"])
            if pins[site]["bank"] != entry["bank"]:
                fail("%s is in bank %d, planned bank %d" % (entry["function"], pins[site]["bank"], entry["bank"]))
            entry["site"] = site
            if anchor is None:
                anchor = pins[site]["position"]

        for entry in members:
            if "site" in entry:
                continue
            candidates = free.get(entry["bank"], [])
            if not candidates:
                fail("bank %d has no free pin left for %s" % (entry["bank"], entry["signal"]))
            if anchor is None:
                anchor = pins[candidates[0]]["position"]
            site = min(candidates, key=lambda s: (distance(pins[s]["position"], anchor), pins[s]["position"]))
            candidates.remove(site)
            entry["site"] = site
    return plan


def distance(position, anchor):
    return abs(position[0] - anchor[0]) * 4 + abs(ord(position[1]) - ord(anchor[1]))


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_lpf(plan, pins, out_path):
    rule = "# " + "=" * 76
    lines = [rule, "# rpc_switch.lpf : generated by scripts/gen_lpf.py from pin_plan.csv", rule, ""]
    width = max(len(entry["signal"]) for entry in plan) + 2

    lines += [rule, "# Clocks", rule]
    for entry in plan:
        if entry["clock_mhz"]:
            lines.append("FREQUENCY PORT %-*s %s MHZ;" % (width, '"%s"' % entry["signal"], entry["clock_mhz"]))
    lines.append("")

    groups = []
    for entry in plan:
        if entry["group"] not in groups:
            groups.append(entry["group"])
    for group in groups:
        lines += [rule, "# " + group, rule]
        for entry in plan:
            if entry["group"] != group:
                continue
            site = entry["site"]
            lines.append("LOCATE COMP %-*s SITE %-6s; # bank %d %s%s" % (
                width, '"%s"' % entry["signal"], '"%s"' % site, pins[site]["bank"], pins[site]["pio"],
                " " + pins[site]["function"] if pins[site]["function"] else ""))
        for entry in plan:
            if entry["group"] != group:
                continue
            settings = " ".join(["IO_TYPE=" + entry["io_type"]] + entry["attributes"])
            lines.append("IOBUF PORT  %-*s %s;" % (width, '"%s"' % entry["signal"], settings))
        lines.append("")

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the LPF from the pin plan.")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--plan", default="constraints/pin_plan.csv")
    parser.add_argument("--out", default="constraints/rpc_switch.lpf")
    args = parser.parse_args()

    pins = load_pins(args.iodb)
    plan = assign(load_plan(args.plan), pins)
    write_lpf(plan, pins, args.out)
    print("gen_lpf: %d pins written to %s" % (len(plan), args.out))


if __name__ == "__main__":
    main()
