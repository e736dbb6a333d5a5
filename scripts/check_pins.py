#!/usr/bin/env python3
# ============================================================================
# check_pins.py : LPF against package database, pin plan and top
# ============================================================================

import argparse
import csv
import json
import re
import sys

PACKAGE = "CABGA756"
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

VCCIO = {
    "LVCMOS33": "3.3", "LVCMOS33D": "3.3", "LVTTL33": "3.3",
    "LVCMOS25": "2.5", "LVCMOS25D": "2.5", "LVDS": "2.5", "LVDS25": "2.5",
    "LVCMOS18": "1.8", "LVCMOS18D": "1.8", "SSTL18_I": "1.8", "SSTL18_II": "1.8",
    "LVCMOS15": "1.5", "SSTL15_I": "1.5", "SSTL15_II": "1.5",
    "LVCMOS12": "1.2",
}

LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)\s*;$')
FREQUENCY = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;$')
PORT = re.compile(r'^(input|output|inout)\s+(?:(?:wire|logic|reg|tri)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s+)?(\w+)\s*,?$')
RANGE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")


class Report:
    def __init__(self):
        self.errors = []

    def error(self, message):
        self.errors.append(message)


def fatal(message):
    sys.stderr.write("check_pins: error: " + message + "\n")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lpf(path, report):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fatal("cannot read %s: %s" % (path, error))
    sites, standards, clocks = {}, {}, {}
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = LOCATE.match(line)
        if match:
            if match.group(1) in sites:
                report.error("line %d: %s located twice" % (number, match.group(1)))
            sites[match.group(1)] = match.group(2)
            continue
        match = IOBUF.match(line)
        if match:
            settings = dict(item.split("=") for item in match.group(2).split())
            if match.group(1) in standards:
                report.error("line %d: %s has two IOBUF lines" % (number, match.group(1)))
            standards[match.group(1)] = settings
            continue
        match = FREQUENCY.match(line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
            continue
        report.error("line %d: cannot parse %r" % (number, raw))
    return sites, standards, clocks


def read_top_ports(path, module):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fatal("cannot read %s: %s" % (path, error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+%s\s*(?:import\s+[\w:*,\s]+;\s*)*(?:#\s*\(.*?\)\s*)?\((.*?)\);" % module,
                       text, re.S)
    if not header:
        fatal("module %s not found in %s" % (module, path))
    ports = {}
    for raw in header.group(1).splitlines():
        line = raw.split("//", 1)[0].strip()
        if not line:
            continue
        match = PORT.match(line)
        if not match:
            fatal("cannot parse port line %r in %s" % (raw.strip(), path))
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
    if not ports:
        fatal("module %s has no ports" % module)
    return ports


def read_plan(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        fatal("cannot read %s: %s" % (path, error))
    plan = {}
    for row in csv.DictReader(lines):
        match = RANGE.match(row["signal"])
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            bits = ["%s[%d]" % (match.group(1), bit) for bit in range(low, high + 1)]
        else:
            bits = [row["signal"]]
        for bit in bits:
            plan[bit] = row
    if not plan:
        fatal("pin plan %s is empty" % path)
    return plan


def read_package(path):
    try:
        with open(path) as handle:
            iodb = json.load(handle)
    except (OSError, ValueError) as error:
        fatal("cannot read %s: %s" % (path, error))
    if PACKAGE not in iodb.get("packages", {}):
        fatal("package %s missing from %s" % (PACKAGE, path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    package = {}
    for site, place in iodb["packages"][PACKAGE].items():
        meta = metadata.get((place["row"], place["col"], place["pio"]), {})
        package[site] = {"bank": meta.get("bank"), "function": meta.get("function", "")}
    return package


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(sites, standards, clocks, ports, plan, package, report):
    for port in sorted(ports):
        if port not in sites:
            report.error("%s has no site" % port)
        if "IO_TYPE" not in standards.get(port, {}):
            report.error("%s has no IO_TYPE" % port)
        if port not in plan:
            report.error("%s is not in the pin plan" % port)

    for name in sorted(set(sites) | set(standards) | set(clocks)):
        if name not in ports:
            report.error("%s is constrained but is not a port of the top" % name)

    users = {}
    for name, site in sorted(sites.items()):
        users.setdefault(site, []).append(name)
        if site not in package:
            report.error("%s: site %s is not a %s pin" % (name, site, PACKAGE))
            continue
        bank = package[site]["bank"]
        if bank == 8:
            report.error("%s: site %s is in the configuration bank" % (name, site))
        row = plan.get(name)
        if row is None:
            continue
        if str(bank) != row["bank"].strip():
            report.error("%s: site %s is in bank %s, planned bank %s" % (name, site, bank, row["bank"]))
        function = row["function"].strip()
        if function and not package[site]["function"].endswith(function):
            report.error("%s: site %s is %s, planned %s" % (name, site, package[site]["function"] or "a plain pin", function))
        if row["io_type"].strip() != standards.get(name, {}).get("IO_TYPE"):
            report.error("%s: IO_TYPE %s, planned %s" % (name, standards.get(name, {}).get("IO_TYPE"), row["io_type"]))
        if row["clock_mhz"].strip() and clocks.get(name) != float(row["clock_mhz"]):
            report.error("%s: FREQUENCY %s MHz, planned %s MHz" % (name, clocks.get(name), row["clock_mhz"]))

    for site, names in sorted(users.items()):
        if len(names) > 1:
            report.error("site %s used by %s" % (site, ", ".join(names)))

    voltages = {}
    for name, settings in sorted(standards.items()):
        standard = settings.get("IO_TYPE")
        if standard is None or name not in sites or sites[name] not in package:
            continue
        if standard not in VCCIO:
            report.error("%s: unknown IO_TYPE %s" % (name, standard))
            continue
        bank = package[sites[name]]["bank"]
        voltages.setdefault(bank, {}).setdefault(VCCIO[standard], []).append(name)
    for bank, levels in sorted(voltages.items()):
        if len(levels) > 1:
            summary = "; ".join("%s V: %s" % (level, names[0]) for level, names in sorted(levels.items()))
            report.error("bank %d mixes I/O voltages (%s)" % (bank, summary))
    return voltages


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the package and the top level.")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--lpf", default="constraints/rpc_switch.lpf")
    parser.add_argument("--plan", default="constraints/pin_plan.csv")
    parser.add_argument("--top", default="rtl/shell/rpc_switch_top.sv")
    parser.add_argument("--module", default="rpc_switch_top")
    args = parser.parse_args()

    report = Report()
    package = read_package(args.iodb)
    plan = read_plan(args.plan)
    ports = read_top_ports(args.top, args.module)
    sites, standards, clocks = read_lpf(args.lpf, report)
    voltages = check(sites, standards, clocks, ports, plan, package, report)

    for message in report.errors:
        print("check_pins: " + message)
    banks = ", ".join("%d at %s V" % (bank, "/".join(sorted(levels))) for bank, levels in sorted(voltages.items()))
    print("check_pins: %d ports, %d sites, %d clocks, banks %s" % (len(ports), len(sites), len(clocks), banks))
    if report.errors:
        print("check_pins: FAIL, %d errors" % len(report.errors))
        sys.exit(1)
    print("check_pins: PASS")


if __name__ == "__main__":
    main()
