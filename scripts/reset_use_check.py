#!/usr/bin/env python3
# ============================================================================
# reset_use_check.py : asynchronously cleared flops taken as data
# ============================================================================
"""Usage: reset_use_check.py NETLIST.json EXEMPTIONS [--top MODULE] [--accepted]

NETLIST.json is a flattened Yosys netlist of the gate cells that techmap
leaves, with $mem_v2 memories and the ECP5 primitives that the RTL
instantiates. Every flop,
I/O register and memory port is a consumer. Its data, enable and
synchronous reset inputs are traced back through combinational cells, and
through the read address of an asynchronously read memory, to the elements
that launch them. The asynchronous clear, preset or load of each element is
traced back to its reset roots. A flop fed only by constants and other such
flops (a reset synchronizer stage or reset copy) is passed through, and its
clock is collected. Any other flop on the way is a root, and so is a pad or
the PLL lock.

A use is reported when a consumer takes a source that a root clears
asynchronously, the root does not clear the consumer, and the root does not
assert it synchronously to the consumer's clock. That holds only when the
root and every flop passed through run on the consumer's clock. A memory
port without a reset is judged against the roots that clear every source of
its address (or of its enable when the address has none). A register
without a reset is not judged itself, because its loads are. The first
stage of a synchronizer (sync_meta_q) takes a foreign reset by design. Any
other use is accepted only when a row of EXEMPTIONS names it with a reason:

    consumer regex | source regex | root regex | reason

and every row must match a use. --accepted lists the uses that the clock
rule and the synchronizer rule accept. The check fails on a use that is
neither, a stale row, an unparsed row, an unknown cell type, a net in a
traced cone that nothing drives, or a netlist that cannot be read.
"""

import collections
import json
import re
import sys

TOOL = "reset_use_check"
SYNC_STAGE = re.compile(r"(^|\.)sync_meta_q(\[\d+\])?$")
BIT_INDEX = re.compile(r"\[\d+\]$")
REGISTER = re.compile(r"_q(\[\d+\])?$")
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_[NP01]+_$")

# Gate cells of techmap, whose output Y depends on every input
GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
         "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_MUX4_", "$_MUX8_",
         "$_MUX16_"}
# ECP5 combinational cells: output port to the input ports it depends on
COMBINATIONAL = {"DELAYG": {"Z": ("A",)}}
# Cells that carry clocks only: output and clock input
CLOCK_BUFFERS = {"DCCA": ("CLKO", "CLKI")}
# I/O cells: the output to the fabric and the pad
PADS = {"BB": ("O", "B")}
# Registers of the I/O cells: clock, synchronous inputs, asynchronous reset
IO_REGISTERS = {
    "OFS1P3DX": ("SCLK", ("D", "SP"), "CD"),
    "OFS1P3BX": ("SCLK", ("D", "SP"), "PD"),
    "OFS1P3IX": ("SCLK", ("D", "SP", "CD"), None),
    "OFS1P3JX": ("SCLK", ("D", "SP", "PD"), None),
    "IFS1P3DX": ("SCLK", ("D", "SP"), "CD"),
    "IFS1P3BX": ("SCLK", ("D", "SP"), "PD"),
    "IFS1P3IX": ("SCLK", ("D", "SP", "CD"), None),
    "IDDRX1F":  ("SCLK", ("D",), "RST"),
    "ODDRX1F":  ("SCLK", ("D0", "D1"), "RST"),
}
IGNORED = ("$scopeinfo",)
CONSTANT = ("0", "1", "x", "z")


def fail(message):
    sys.exit(f"{TOOL}: {message}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Element:
    """One sequential element: a flop, an I/O register or a RAM port."""

    def __init__(self, name, cell, clock, inputs, control, clear=(), outputs=(), address=None, memory=False):
        self.name = name
        self.memory = memory
        self.cell = cell
        self.clock = clock
        self.inputs = list(inputs)      # every synchronous input bit
        self.control = list(control)    # enable and synchronous reset bits
        self.clear = [b for b in clear if b not in CONSTANT]
        self.outputs = tuple(outputs)
        self.address = address          # write address of a RAM port


def number(value):
    text = str(value).strip()
    return int(text, 2) if set(text) <= {"0", "1"} and len(text) > 1 else int(text)


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                modules = json.load(handle)["modules"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read {path}: {error}")
        if top is None:
            tops = [name for name, module in modules.items()
                    if number(module.get("attributes", {}).get("top", "0"))]
            if len(tops) != 1:
                fail(f"{path}: {len(tops)} top modules, name one with --top")
            top = tops[0]
        if top not in modules:
            fail(f"{path}: no module {top}")
        self.module = modules[top]
        self.cells = self.module.get("cells", {})
        self.names = self.bit_names()
        self.arcs = {}              # combinational output bit to its input bits
        self.pads = {}              # output bit of an asynchronous source to its name
        self.clock_buffers = {}     # clock buffer output to input
        self.elements = []
        self.launch = {}            # output bit to the element that launches it
        self.content = {}           # asynchronous RAM read bit to the write ports behind it
        for name, port in self.module.get("ports", {}).items():
            if port.get("direction") in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if not isinstance(bit, str):
                        self.pads[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        self.read_cells()

    def bit_names(self):
        names = collections.defaultdict(list)
        for name, net in self.module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            attributes = net.get("attributes", {})
            source = str(attributes.get("src", "")).split(":", 1)[0]
            bits = net["bits"]
            offset = number(net.get("offset", 0))
            for index, bit in enumerate(bits):
                if not isinstance(bit, str):
                    label = name if len(bits) == 1 else f"{name}[{index + offset}]"
                    names[bit].append((label, source, "hdlname" in attributes))
        return names

    def name(self, bit, source=None):
        """Name of a net bit, preferring a register declared in the file of its driver."""
        candidates = self.names.get(bit)
        if not candidates:
            return f"net {bit}"
        return min(candidates, key=lambda c: (c[1] != source, not c[2], not REGISTER.search(c[0]),
                                              -c[0].count("."), len(c[0]), c[0]))[0]

    def clock_name(self, bit):
        candidates = self.names.get(bit)
        if not candidates:
            return f"net {bit}"
        return min(candidates, key=lambda c: (c[0].count("."), len(c[0]), c[0]))[0]

    def read_cells(self):
        unknown = collections.Counter()
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell.get("connections", {})
            directions = cell.get("port_directions", {})
            source = str(cell.get("attributes", {}).get("src", "")).split(":", 1)[0]
            if kind in IGNORED:
                continue
            if kind in GATES:
                inputs = [b for p, bits in connections.items() if directions.get(p) == "input" for b in bits]
                for bit in connections.get("Y", []):
                    self.arcs[bit] = inputs
            elif kind in COMBINATIONAL:
                for port, depends in COMBINATIONAL[kind].items():
                    inputs = [b for p in depends for b in connections.get(p, [])]
                    for bit in connections.get(port, []):
                        self.arcs[bit] = inputs
            elif kind in CLOCK_BUFFERS:
                output, clock_input = CLOCK_BUFFERS[kind]
                for bit in connections.get(output, []):
                    self.clock_buffers[bit] = connections[clock_input][0]
                    self.pads[bit] = self.clock_name(bit)
            elif FLOP.match(kind):
                self.add_gate_flop(cell_name, cell, source)
            elif kind in IO_REGISTERS:
                self.add_io_register(cell_name, cell, source)
            elif kind == "$mem_v2":
                self.add_memory(cell_name, cell)
            elif kind == "DP16KD":
                self.add_block_ram(cell_name, cell)
            elif kind in PADS:
                pad = connections.get(PADS[kind][1], [None])[0]
                for bit in connections.get(PADS[kind][0], []):
                    self.pads[bit] = self.clock_name(pad) if pad is not None else cell_name
            elif kind == "EHXPLLL":
                for port, bits in connections.items():
                    if directions.get(port) == "output":
                        for bit in bits:
                            self.pads[bit] = self.clock_name(bit)
            else:
                unknown[kind] += 1
        if unknown:
            fail("unknown cell types: " + ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items())))

    def add(self, element):
        self.elements.append(element)
        for bit in element.outputs:
            self.launch[bit] = element

    def single(self, cell, port, what):
        bits = cell["connections"].get(port, [])
        if len(bits) != 1:
            fail(f"{what} {cell['type']} has {len(bits)} bits on {port}")
        return bits[0]

    def add_gate_flop(self, cell_name, cell, source):
        family = FLOP.match(cell["type"]).group(1)
        connections = cell["connections"]
        q = self.single(cell, "Q", "flop")
        clock = self.single(cell, "C", "flop")
        control = list(connections.get("E", []))
        clear = []
        if family in ("DFF", "DFFE"):
            clear = connections.get("R", [])
        elif family in ("DFFSR", "DFFSRE"):
            clear = connections.get("S", []) + connections.get("R", [])
        elif family in ("ALDFF", "ALDFFE"):
            # a load from a signal passes that signal on without a clock
            clear = connections.get("L", []) + connections.get("AD", [])
        else:
            control += connections.get("R", [])
        inputs = connections.get("D", []) + control
        self.add(Element(self.name(q, source), cell_name, clock, inputs, control, clear, (q,)))

    def add_io_register(self, cell_name, cell, source):
        clock_port, data_ports, reset_port = IO_REGISTERS[cell["type"]]
        connections = cell["connections"]
        clock = self.single(cell, clock_port, "I/O register")
        inputs = [bit for port in data_ports for bit in connections.get(port, [])]
        control = [bit for port in data_ports if port not in ("D", "D0", "D1") for bit in connections.get(port, [])]
        clear = connections.get(reset_port, []) if reset_port else []
        outputs = tuple(bit for port, bits in connections.items()
                        if cell["port_directions"].get(port) == "output" for bit in bits
                        if not isinstance(bit, str))
        label = self.name(outputs[0], source) if outputs else cell_name
        self.add(Element(label, cell_name, clock, inputs, control, clear, outputs))

    def add_memory(self, cell_name, cell):
        parameters = cell["parameters"]
        connections = cell["connections"]
        label = str(parameters.get("MEMID", cell_name)).lstrip("\\")
        width, abits = number(parameters["WIDTH"]), number(parameters["ABITS"])
        read_ports, write_ports = number(parameters["RD_PORTS"]), number(parameters["WR_PORTS"])
        read_clocked = str(parameters.get("RD_CLK_ENABLE", "0")).rjust(read_ports, "0")[::-1]

        def part(port, index, size):
            return connections.get(port, [])[index * size:(index + 1) * size]

        writers = []
        for w in range(write_ports):
            address = part("WR_ADDR", w, abits)
            enable = part("WR_EN", w, width)
            clock = part("WR_CLK", w, 1)[0]
            element = Element(f"{label} (write port {w})", cell_name, clock,
                              part("WR_DATA", w, width) + address + enable, address + enable, (), (), address, True)
            self.elements.append(element)
            writers.append(element)
        for r in range(read_ports):
            address = part("RD_ADDR", r, abits)
            data = [b for b in part("RD_DATA", r, width) if not isinstance(b, str)]
            if read_clocked[r] == "1":
                control = part("RD_EN", r, 1) + part("RD_SRST", r, 1)
                self.add(Element(f"{label} (read port {r})", cell_name, part("RD_CLK", r, 1)[0],
                                 address + control, control, part("RD_ARST", r, 1), data, address, True))
            else:
                for bit in data:
                    self.arcs[bit] = address
                    self.content[bit] = writers

    def add_block_ram(self, cell_name, cell):
        connections = cell["connections"]
        asynchronous = str(cell.get("parameters", {}).get("RESETMODE", "SYNC")).strip() == "ASYNC"
        for side in "AB":
            clock = self.single(cell, f"CLK{side}", "block RAM")
            address = [b for p, bits in sorted(connections.items()) if re.fullmatch(f"AD{side}\\d+", p) for b in bits]
            data = [b for p, bits in sorted(connections.items()) if re.fullmatch(f"DI{side}\\d+", p) for b in bits]
            enables = [b for p in (f"CE{side}", f"OCE{side}", f"WE{side}") for b in connections.get(p, [])]
            enables += [b for p, bits in sorted(connections.items()) if re.fullmatch(f"CS{side}\\d", p) for b in bits]
            reset = connections.get(f"RST{side}", [])
            if not asynchronous:
                enables += reset
            outputs = tuple(b for p, bits in sorted(connections.items()) if re.fullmatch(f"DO{side}\\d+", p)
                            for b in bits if not isinstance(b, str))
            label = self.name(outputs[0]) if outputs else cell_name
            self.add(Element(f"{label} (block RAM port {side})", cell_name, clock, address + data + enables,
                             address + enables, reset if asynchronous else (), outputs, address, True))


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
class Cones:
    """Sources of a net bit: the elements that launch it and asynchronous inputs."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.undriven = set()

    def sources(self, bits):
        found = set()
        for bit in bits:
            found |= self.of_bit(bit)
        return found

    def leaf(self, bit):
        """Sources of a bit that no combinational cell drives, or None."""
        netlist = self.netlist
        if bit in netlist.launch:
            return frozenset([("element", id(netlist.launch[bit]))])
        if bit in netlist.pads:
            return frozenset([("input", netlist.pads[bit])])
        if bit not in netlist.arcs:
            self.undriven.add(bit)
            return frozenset()
        return None

    def of_bit(self, start):
        if start in CONSTANT:
            return frozenset()
        # iterative walk, so that deep logic does not exhaust the stack
        stack = [start]
        open_bits = set()
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            found = self.leaf(bit)
            if found is not None:
                self.memo[bit] = found
                stack.pop()
                continue
            inputs = [b for b in self.netlist.arcs[bit] if b not in CONSTANT]
            if bit not in open_bits:
                open_bits.add(bit)
                stack.extend(b for b in inputs if b not in self.memo and b not in open_bits)
                continue
            found = set()
            for b in inputs:
                found |= self.memo.get(b, frozenset())
            for writer in self.netlist.content.get(bit, ()):
                found.add(("element", id(writer)))
            self.memo[bit] = frozenset(found)
            open_bits.discard(bit)
            stack.pop()
        return self.memo[start]


# ----------------------------------------------------------------------------
# Clocks and reset roots
# ----------------------------------------------------------------------------
def clock_root(netlist, bit):
    seen = set()
    while bit not in seen:
        seen.add(bit)
        if bit in netlist.clock_buffers:
            bit = netlist.clock_buffers[bit]
        elif len(netlist.arcs.get(bit, ())) == 1:
            bit = netlist.arcs[bit][0]
        else:
            break
    return netlist.clock_name(bit)


class Resets:
    def __init__(self, netlist, cones):
        self.netlist = netlist
        self.cones = cones
        self.by_id = {id(e): e for e in netlist.elements}
        self.clock = {id(e): clock_root(netlist, e.clock) for e in netlist.elements}
        self.static_memo = {}
        self.roots_memo = {}

    def element(self, source):
        return self.by_id[source[1]] if source[0] == "element" else None

    def is_static(self, element):
        """True for a flop that only constants and other such flops feed."""
        key = id(element)
        if key in self.static_memo:
            return self.static_memo[key]
        self.static_memo[key] = False
        result = not element.memory
        for source in self.cones.sources(element.inputs) if result else ():
            other = self.element(source)
            if other is None or not self.is_static(other):
                result = False
                break
        self.static_memo[key] = result
        return result

    def roots_of_clear(self, bit):
        """Reset roots of a clear net, each with the clocks of its path."""
        if bit in self.roots_memo:
            return self.roots_memo[bit]
        self.roots_memo[bit] = {}
        roots = collections.defaultdict(set)
        for source in self.cones.of_bit(bit):
            element = self.element(source)
            if element is None:
                roots[source[1]].add("async")
                continue
            clock = self.clock[id(element)]
            if not self.is_static(element):
                roots[element.name].add(clock)
            for root, clocks in self.roots(element).items():
                roots[root] |= clocks | {clock}
        self.roots_memo[bit] = {root: frozenset(clocks) for root, clocks in roots.items()}
        return self.roots_memo[bit]

    def roots(self, element):
        found = {}
        for bit in element.clear:
            for root, clocks in self.roots_of_clear(bit).items():
                found[root] = found.get(root, frozenset()) | clocks
        return found

    def consumer_roots(self, element):
        """Roots that clear a consumer and how they were found, or None for a register without reset."""
        if element.clear:
            return set(self.roots(element)), "its own reset"
        if not element.memory:
            return None
        for label, bits in (("write address", element.address), ("enable", element.control)):
            cleared = [self.element(s) for s in self.cones.sources(bits or [])]
            cleared = [e for e in cleared if e is not None and e.clear]
            if cleared:
                common = set(self.roots(cleared[0]))
                for other in cleared[1:]:
                    common &= set(self.roots(other))
                return common, f"the resets of all its {label} sources"
        return None


# ----------------------------------------------------------------------------
# Exemptions
# ----------------------------------------------------------------------------
def load_exemptions(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = [field.strip() for field in text.split("|")]
        if len(fields) != 4 or not all(fields):
            fail(f"{path}:{number}: unparsed line {line!r}")
        try:
            patterns = [re.compile(field) for field in fields[:3]]
        except re.error as error:
            fail(f"{path}:{number}: bad pattern: {error}")
        rows.append({"line": number, "patterns": patterns, "reason": fields[3], "used": 0})
    return rows


def exemption_for(rows, consumer, source, root):
    for row in rows:
        if all(p.search(text) for p, text in zip(row["patterns"], (consumer, source, root))):
            row["used"] += 1
            return row
    return None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def group(name):
    return BIT_INDEX.sub("", name)


def main():
    args = sys.argv[1:]
    top = None
    listing = "--accepted" in args
    if listing:
        args.remove("--accepted")
    if "--top" in args:
        index = args.index("--top")
        if index + 1 >= len(args):
            fail("--top wants a module name")
        top = args[index + 1]
        del args[index:index + 2]
    if len(args) != 2:
        sys.exit(__doc__)
    netlist_path, exemption_path = args
    exemptions = load_exemptions(exemption_path)
    netlist = Netlist(netlist_path, top)
    cones = Cones(netlist)
    resets = Resets(netlist, cones)

    cleared = [e for e in netlist.elements if e.clear]
    if not cleared:
        fail(f"{netlist_path}: no element with an asynchronous reset")

    findings = collections.defaultdict(lambda: {"bits": set(), "sources": set(), "clocks": set()})
    same_clock = collections.Counter()
    synchronizers = collections.Counter()
    accepted = collections.defaultdict(set)
    exempted = collections.Counter()
    unjudged = 0
    for consumer in netlist.elements:
        judged = resets.consumer_roots(consumer)
        if judged is None:
            unjudged += 1
            continue
        own, how = judged
        consumer_clock = resets.clock[id(consumer)]
        for source in cones.sources(consumer.inputs):
            element = resets.element(source)
            if element is None or not element.clear or element is consumer:
                continue
            for root, clocks in resets.roots(element).items():
                if root in own:
                    continue
                if clocks == {consumer_clock}:
                    same_clock[root] += 1
                    accepted[(group(consumer.name), root, "own clock")].add(group(element.name))
                    continue
                if SYNC_STAGE.search(consumer.name):
                    synchronizers[root] += 1
                    accepted[(group(consumer.name), root, "synchronizer")].add(group(element.name))
                    continue
                row = exemption_for(exemptions, consumer.name, element.name, root)
                if row:
                    exempted[(row["line"], row["reason"])] += 1
                    continue
                entry = findings[(group(consumer.name), root)]
                entry["bits"].add(consumer.name)
                entry["sources"].add(group(element.name))
                entry["clocks"] |= clocks
                entry["consumer_clock"] = consumer_clock
                entry["own"] = how

    roots = collections.Counter(root for e in cleared for root in resets.roots(e))
    print(f"{TOOL}: {len(netlist.elements)} sequential elements, {len(cleared)} with an asynchronous reset, "
          f"{len(roots)} reset roots")
    for root, count in sorted(roots.items()):
        print(f"{TOOL}:   root {root}: clears {count}")
    print(f"{TOOL}: registers without a reset, judged through their loads: {unjudged}")
    if cones.undriven:
        names = sorted(netlist.name(bit) for bit in cones.undriven)
        fail(f"{len(names)} net bits in the traced cones have no driver: {', '.join(names[:10])}")
    print(f"{TOOL}: uses of a foreign reset asserted on the consumer's own clock: {sum(same_clock.values())}")
    for root, count in sorted(same_clock.items()):
        print(f"{TOOL}:   {root}: {count}")
    print(f"{TOOL}: uses taken by a synchronizer first stage: {sum(synchronizers.values())}")
    for root, count in sorted(synchronizers.items()):
        print(f"{TOOL}:   {root}: {count}")
    for (line, reason), count in sorted(exempted.items()):
        print(f"{TOOL}: exempted by line {line} ({count} uses): {reason}")

    if listing:
        for (consumer, root, rule), sources in sorted(accepted.items()):
            print(f"{TOOL}: ACCEPTED ({rule}) {consumer} takes {', '.join(sorted(sources))}, root {root}")

    stale = [row for row in exemptions if not row["used"]]
    for row in stale:
        print(f"{TOOL}: {exemption_path}:{row['line']}: exemption matches no use")

    for (consumer, root), entry in sorted(findings.items()):
        bits = len(entry["bits"])
        width = f" ({bits} bits)" if bits > 1 else ""
        print(f"{TOOL}: USE {consumer}{width} on {entry['consumer_clock']}, cleared by {entry['own']}, "
              f"takes {', '.join(sorted(entry['sources']))}, cleared by root {root} "
              f"(clocks {', '.join(sorted(entry['clocks']))})")

    if findings or stale:
        print(f"{TOOL}: FAIL, {len(findings)} uses of an asynchronously asserted reset that the consumer "
              f"does not take, {len(stale)} stale exemptions")
        return 1
    print(f"{TOOL}: no use of a foreign asynchronous reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
