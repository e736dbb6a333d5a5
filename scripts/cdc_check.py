#!/usr/bin/env python3
# ============================================================================
# cdc_check.py : clock-crossing check on routed arrival times
# ============================================================================
"""Usage: cdc_check.py REPORT_JSON CLOCKS CROSSINGS [--gated FILE] [--markdown OUT]

REPORT_JSON is a nextpnr report written with --detailed-timing-report. The
routed netlist (routed.json) and the log (pnr.log) of the same run must lie
beside it.

The report gives, for every endpoint, one arrival time per clock that
launches a path into it, but names only one launching clock per net. The
check therefore finds the clocks that can launch into each endpoint itself,
by tracing the routed netlist back through combinational cells to flip-flops,
block RAMs, I/O registers and pads. An endpoint is a crossing when any of
those clocks differs from its capture clock. When several clocks reach one
endpoint, an arrival is credited to a launching clock only if it does not
exceed that clock pair's routed maximum delay in the log, and the largest
such arrival is taken. Arrivals launched from pads and the PLL lock are
asynchronous inputs and are not bounded here.

CROSSINGS names, per endpoint pattern, the method and the bound: a number
of periods of the destination clock, or of the shorter of the two clocks,
less a setup allowance in ns. A pattern written from:PATTERN matches the
driving cell, and src:FILE matches a cell whose source attribute names that
RTL file, for flops that synthesis renamed. A synchronizer first stage must
be driven straight from a flip-flop of the launching clock. The stages of
one reset synchronizer must leave reset within their bound of each other.
The check fails on an unlisted crossing, an arrival over its bound, logic
before a first stage, an arrival that no launching clock can explain, a
cell type it cannot trace, or a missing file or section. Paths between a
gated clock and its source, listed in FILE, are synchronous and are bounded
by timing_check.py instead.
"""

import collections
import json
import os
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from timing_check import clock_period, is_gated_pair, load_clocks, load_gated, read_rows, unparsed  # noqa: E402

KINDS = ("sync_first", "held_bus", "fifo_read", "reset_sync")
PERIOD_OF = ("destination", "shorter")
ASYNC = "<async>"
MAX_DELAY = re.compile(r"Max delay (<async>|posedge \S+|negedge \S+)\s+-> (<async>|posedge \S+|negedge \S+)\s*: ([\d.]+) ns")

# Cells whose outputs are launched by a clock, by output port prefix and clock port
CLOCKED_OUTPUTS = {
    "TRELLIS_FF": (("Q", "CLK"),),
    "DP16KD": (("DOA", "CLKA"), ("DOB", "CLKB")),
    "IOLOGIC": (("RXDATA", "CLK"), ("INFF", "CLK"), ("CFLAG", "CLK"), ("IOLDO", "CLK"), ("IOLTO", "CLK")),
    "SIOLOGIC": (("RXDATA", "CLK"), ("INFF", "CLK"), ("CFLAG", "CLK"), ("IOLDO", "CLK"), ("IOLTO", "CLK")),
}
# Cells whose outputs are asynchronous sources
ASYNC_CELLS = ("TRELLIS_IO", "EHXPLLL", "DCCA")
# Combinational cells, and the inputs that are clocks and carry no data
COMBINATIONAL = {"TRELLIS_COMB": ("WCK",), "TRELLIS_RAMW": ()}
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "ECLK", "WCK", "SCLK")
DPRAM_READ = ("A", "B", "C", "D")


def wide_read(cell):
    width = str(cell["parameters"].get("DATA_WIDTH_B", "0"))
    return int(width, 2 if set(width) <= {"0", "1"} and len(width) > 2 else 10) == 36


def load_rules(path):
    rules = []
    for fields, line in read_rows(path, "cdc_check", "rules"):
        if len(fields) != 5 or fields[1] not in KINDS or fields[3] not in PERIOD_OF:
            unparsed(path, "cdc_check", line)
        pattern, where = fields[0], "sink"
        for prefix in ("from:", "src:"):
            if pattern.startswith(prefix):
                where, pattern = prefix[:-1], pattern[len(prefix):]
        rules.append({"text": fields[0], "regex": re.compile(re.escape(pattern) if where == "src" else pattern),
                      "where": where, "kind": fields[1], "periods": float(fields[2]),
                      "period_of": fields[3], "less": float(fields[4])})
    return rules


def clock_of(event):
    if event == ASYNC:
        return ASYNC
    parts = event.split(None, 1)
    return parts[1] if len(parts) == 2 else ""


class Netlist:
    """Routed netlist of one run, traced back to launching clocks."""

    def __init__(self, path, clock_names):
        top = json.load(open(path))["modules"]
        if len(top) != 1:
            sys.exit(f"cdc_check: {path}: expected one module, found {len(top)}")
        module = next(iter(top.values()))
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)
        self.clock_of_bit = {}
        for name, net in module["netnames"].items():
            if name in clock_names:
                self.clock_of_bit[net["bits"][0]] = name
        for port in module["ports"].values():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.driver.setdefault(bit, ("", "pad"))
        self.memo = {}
        self.faults = set()

    def clock(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        if not bits or isinstance(bits[0], str):
            return None
        return self.clock_of_bit.get(bits[0], "unnamed clock net of " + cell_name)

    def launches(self, bit):
        """Set of clocks (or <async>) that launch the value on one net bit."""
        if isinstance(bit, str):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()  # a combinational loop ends here
        cell_name, port = self.driver.get(bit, (None, None))
        result = set()
        if cell_name is None:
            self.faults.add(f"net bit {bit} has no driver")
        elif cell_name == "":
            result.add(ASYNC)
        else:
            cell = self.cells[cell_name]
            kind = cell["type"]
            if kind == "DP16KD" and port.startswith("DO") and wide_read(cell):
                # a 36-bit read port puts its data on DOA and DOB, both on CLKB
                result.add(self.clock(cell_name, "CLKB"))
            elif kind in CLOCKED_OUTPUTS:
                for prefix, clock_port in CLOCKED_OUTPUTS[kind]:
                    if port.startswith(prefix):
                        result.add(self.clock(cell_name, clock_port))
                if kind.endswith("IOLOGIC") and port in ("INDD", "IOLDO", "IOLTO"):
                    result |= self.inputs_of(cell_name, ())
                result.discard(None)
            elif kind in ASYNC_CELLS:
                result.add(ASYNC)
            elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
                # nextpnr has no arc from the write side of a LUT RAM to its
                # read output, so the read data is traced from the address only
                result |= self.inputs_of(cell_name, (), only=DPRAM_READ)
            elif kind in COMBINATIONAL:
                result |= self.inputs_of(cell_name, COMBINATIONAL[kind])
            else:
                self.faults.add(f"cell type {kind} ({cell_name}) cannot be traced")
        self.memo[bit] = frozenset(result)
        return self.memo[bit]

    def inputs_of(self, cell_name, skip, only=None):
        cell = self.cells[cell_name]
        result = set()
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input" or port in skip or port in CLOCK_PORTS:
                continue
            if only is not None and port not in only:
                continue
            for bit in bits:
                result |= self.launches(bit)
        return result

    def sink_bit(self, cell_name, port):
        if cell_name not in self.cells:
            return None
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits else None

    def src(self, cell_name):
        return self.cells.get(cell_name, {}).get("attributes", {}).get("src", "")


def routed_max_delays(log_path):
    """Last (routed) maximum delay of every clock pair in the log, the larger
    over the edges of a pair."""
    by_edge = {}
    for start, end, value in MAX_DELAY.findall(open(log_path, errors="replace").read()):
        by_edge[(start, end)] = float(value)
    delays = {}
    for (start, end), value in by_edge.items():
        pair = (clock_of(start), clock_of(end))
        delays[pair] = max(delays.get(pair, 0.0), value)
    if not delays:
        sys.exit(f"cdc_check: {log_path}: no cross-clock maximum delays in the log")
    return delays


def find_rule(rules, netlist, sink, driver):
    for where, name in (("sink", sink), ("src", netlist.src(sink)), ("from", driver)):
        for rule in rules:
            if rule["where"] == where and rule["regex"].search(name):
                return rule
    return None


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    report_path = sys.argv[1]
    run_dir = os.path.dirname(report_path) or "."
    for name in ("routed.json", "pnr.log"):
        if not os.path.exists(os.path.join(run_dir, name)):
            sys.exit(f"cdc_check: {run_dir}: {name} missing")
    report = json.load(open(report_path))
    clocks = load_clocks(sys.argv[2])
    rules = load_rules(sys.argv[3])
    markdown = sys.argv[sys.argv.index("--markdown") + 1] if "--markdown" in sys.argv else None
    gated = load_gated(sys.argv[sys.argv.index("--gated") + 1]) if "--gated" in sys.argv else []
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit("cdc_check: report has no detailed_net_timings section")

    clock_names = {clock_of(e["event"]) for n in nets for e in n["endpoints"]} | {clock_of(n["event"]) for n in nets}
    clock_names -= {ASYNC, ""}
    netlist = Netlist(os.path.join(run_dir, "routed.json"), clock_names)
    max_delay = routed_max_delays(os.path.join(run_dir, "pnr.log"))

    faults, summary = [], {}
    reset_stages = collections.defaultdict(list)
    for net in nets:
        labelled = clock_of(net.get("event", ""))
        arrivals = collections.defaultdict(list)
        for end in net["endpoints"]:
            arrivals[(end["cell"], end["port"], clock_of(end.get("event", "")))].append(max(end["delay"]))
        for (sink, port, destination), values in arrivals.items():
            if destination in ("", ASYNC):
                continue
            bit = netlist.sink_bit(sink, port)
            if bit is None:
                faults.append(f"endpoint {sink}.{port} is not in the routed netlist")
                continue
            launches = netlist.launches(bit)
            if labelled not in ("", ASYNC) and labelled not in launches and ASYNC not in launches:
                faults.append(f"net {net['net']}: report launches it from {labelled}, the netlist from {sorted(launches)}")
            sources = [s for s in launches if s not in (ASYNC, destination)
                       and not any(is_gated_pair(pair, s, destination) for pair in gated)]
            for source in sorted(sources):
                if len(launches) == 1:
                    credited = values
                else:
                    limit = max_delay.get((source, destination))
                    if limit is None:
                        faults.append(f"log has no routed maximum delay {source} -> {destination}")
                        continue
                    credited = [v for v in values if v <= limit + 0.005]
                    if not credited:
                        faults.append(f"{sink}.{port}: no arrival fits {source} -> {destination} ({values})")
                        continue
                delay = max(credited)
                rule = find_rule(rules, netlist, sink, net["driver"])
                if rule is None:
                    faults.append(f"unlisted crossing {source} -> {destination}: {net['driver']} -> {sink}.{port}")
                    continue
                kind = rule["kind"]
                dest_period = clock_period(clocks, destination)
                src_period = clock_period(clocks, source)
                if dest_period is None or src_period is None:
                    faults.append(f"crossing {source} -> {destination}: a clock has no single target")
                    continue
                period = dest_period if rule["period_of"] == "destination" else min(dest_period, src_period)
                bound = rule["periods"] * period - rule["less"]
                if rule["where"] == "from" and port not in ("M", "DI"):
                    faults.append(f"{kind} {sink}.{port}: not a flip-flop data input")
                if kind == "sync_first":
                    driver_name, driver_port = netlist.driver.get(bit, ("", ""))
                    driver_cell = netlist.cells.get(driver_name, {})
                    if driver_cell.get("type") != "TRELLIS_FF" or driver_port != "Q" or \
                            netlist.clock(driver_name, "CLK") != source:
                        faults.append(f"synchronizer {sink} driven through logic ({net['driver']}.{net['port']})")
                if kind == "reset_sync":
                    reset_stages[(net["net"], source, destination)].append((sink, min(credited), delay, bound))
                if delay > bound:
                    faults.append(f"{kind} {sink}: {delay:.2f} ns from {source} over its bound of {bound:.2f} ns")
                key = (source, destination, kind)
                count, worst, _ = summary.get(key, (0, 0.0, bound))
                summary[key] = (count + 1, max(worst, delay), bound)

    # the stages of one reset synchronizer share the request net
    skews = {}
    for (net_name, source, destination), stages in reset_stages.items():
        if len(stages) < 2:
            continue
        spread = max(s[2] for s in stages) - min(s[1] for s in stages)
        bound = stages[0][3]
        worst, _ = skews.get((source, destination), (0.0, bound))
        skews[(source, destination)] = (max(worst, spread), bound)
        if spread > bound:
            faults.append(f"reset_sync stages on {net_name}: {spread:.2f} ns apart, over {bound:.2f} ns")

    faults += sorted(netlist.faults)
    if not summary and not faults:
        faults.append("no crossing found, which a multi-clock design cannot have")
    lines = ["| from | to | method | arcs | worst arrival ns | bound ns |", "|---|---|---|---|---|---|"]
    for (source, destination, kind), (count, worst, bound) in sorted(summary.items()):
        lines.append(f"| {source} | {destination} | {kind} | {count} | {worst:.2f} | {bound:.2f} |")
    if skews:
        lines += ["", "| from | to | worst reset stage spread ns | bound ns |", "|---|---|---|---|"]
        for (source, destination), (worst, bound) in sorted(skews.items()):
            lines.append(f"| {source} | {destination} | {worst:.2f} | {bound:.2f} |")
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
