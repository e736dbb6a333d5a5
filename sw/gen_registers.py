#!/usr/bin/env python3
# ============================================================================
# gen_registers.py : register map of the host tool from the RTL
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SOURCES = {
    "rpc_pkg":       "rtl/pkg/rpc_pkg.sv",
    "register_file": "rtl/host/register_file.sv",
    "host_bridge":   "rtl/host/host_bridge.sv",
    "engine_regs":   "rtl/engine/engine_regs.sv",
    "engine":        "rtl/engine/dispatch_engine.sv",
    "trace_control": "rtl/trace/trace_control.sv",
    "mdio_master":   "rtl/shell/mdio_master.sv",
    "counter_bank":  "rtl/shell/counter_bank.sv",
    "pause_control": "rtl/shell/pause_control.sv",
    "switch_core":   "rtl/shell/switch_core.sv",
    "worker_table":  "rtl/shell/worker_table.sv",
}


class GenerationError(Exception):
    pass


# ============================================================================
# SystemVerilog constants
# ============================================================================
LITERAL = re.compile(r"(\d+)?'([hdb])([0-9a-fA-F_]+)")
DECLARATION = re.compile(r"^\s*(?:localparam|parameter)\s+(?:logic\s*(?:\[[^\]]*\]\s*)?|int\s+)?"
                         r"(\w+)\s*=\s*([^;,\n]+)", re.M)


def python_expression(text):
    def literal(match):
        base = {"h": 16, "d": 10, "b": 2}[match.group(2)]
        return str(int(match.group(3).replace("_", ""), base))
    text = LITERAL.sub(literal, text)
    text = re.sub(r"\b\d+'\(", "(", text)
    return text.replace("'0", "0")


class Source:

    def __init__(self, key, path, outer=None):
        self.key = key
        self.path = path
        with open(os.path.join(ROOT, path)) as handle:
            self.text = handle.read()
        self.values = dict(outer.values) if outer is not None else {}
        for name, expression in DECLARATION.findall(self.text):
            try:
                self.values[name] = eval(python_expression(expression), {}, dict(self.values))
            except Exception:
                continue

    def value(self, name):
        if name not in self.values:
            raise GenerationError("%s: no constant %s" % (self.path, name))
        return self.values[name]

    def require(self, pattern, what):
        if not re.search(pattern, self.text, re.M):
            raise GenerationError("%s: %s not found (pattern %r)" % (self.path, what, pattern))


def load_sources():
    package = Source("rpc_pkg", SOURCES["rpc_pkg"])
    sources = {"rpc_pkg": package}
    for key, path in SOURCES.items():
        if key != "rpc_pkg":
            sources[key] = Source(key, path, package)
    return sources


# ============================================================================
# What the RTL does not name
# ============================================================================
# Fields of each register, by name without index
FIELDS = {
    "VERSION":              [("major", 31, 16), ("minor", 15, 0)],
    "SOFT_RESET":           [("engine", 0, 0), ("trace", 1, 1), ("usb", 2, 2), ("rx", 15, 8), ("shell", 16, 16)],
    "RPC_UDP_PORT":         [("port", 15, 0)],
    "SWITCH_MAC_HI":        [("mac_47_32", 15, 0)],
    "STATUS":               [("port_up", 7, 0), ("pll_locked", 8, 8), ("engine_running", 9, 9)],
    "BUFFER_SHIFT":         [("shift", 1, 0)],
    "XON_GAP":              [("pages", 7, 0)],
    "HEADROOM_PAGES":       [("pages", 6, 0)],
    "PORT_CONFIG":          [("forward_other", 0, 0), ("default_port", 3, 1), ("enabled", 8, 8)],
    "QUEUE_LIMIT":          [("pages", 10, 0)],
    "WORKER_UDP_PORT":      [("port", 15, 0)],
    "WORKER_MAC_HI":        [("mac_47_32", 15, 0)],
    "PHY_SETUP_REGISTER":   [("register", 4, 0)],
    "PHY_SETUP_VALUE":      [("value", 15, 0)],
    "PHY_SETUP_MASK":       [("mask", 15, 0)],
    "PHY_SETUP_START":      [("start", 0, 0)],
    "PHY_STATUS":           [("setup_done", 7, 0), ("setup_failed", 15, 8), ("link", 23, 16),
                             ("pass_running", 24, 24)],
    "TRACE_CONTROL":        [("arm", 0, 0), ("trigger", 1, 1), ("stop", 2, 2)],
    "TRACE_STATUS":         [("state", 1, 0), ("ending", 2, 2), ("arm_waiting", 3, 3), ("ring_filled", 4, 4),
                             ("readout", 5, 5), ("sdram_ready", 6, 6), ("in_reset", 7, 7),
                             ("clock_lost", 8, 8)],
    "TRACE_PRE":            [("records", 22, 0)],
    "TRACE_POST":           [("records", 22, 0)],
    "TRACE_RING_LOG2":      [("log2", 4, 0)],
    "TRACE_TRIGGER_ENABLE": [("insert_fail", 0, 0), ("uncorrectable", 1, 1)],
    "TRACE_TEST":           [("hold_writer", 0, 0)],
    "ENGINE_STATUS":        [("running", 0, 0), ("initializing", 1, 1)],
    "THRESHOLD":            [("threshold", 15, 0)],
    "IDLE_LIMIT":           [("epochs", 6, 0)],
    "RESP_TIMEOUT":         [("epochs", 6, 0)],
    "EPOCH_FRAMES":         [("frames", 23, 0)],
    "KICK_LIMIT":           [("limit", 3, 0)],
    "EPOCH":                [("epoch", 6, 0)],
    "FIRST_FAIL_FILL":      [("latched", 31, 31), ("occupancy", 14, 0)],
    "WORKER_CFG":           [("enabled", 0, 0), ("port", 6, 4), ("weight", 11, 8)],
    "WORKER_GEN":           [("generation", 2, 0)],
    "WORKER_LOAD":          [("load", 15, 0)],
    "SESSION_QUOTA":        [("quota", 14, 0)],
    "SESSIONS":             [("sessions", 14, 0)],
}

# Counter names of the specification where the RTL index name differs
COUNTER_NAMES = {
    "CNT_NO_SESSION": "NO_SESSION_RESPONSES",
}

# Trace register names of the specification by RTL offset name
TRACE_NAMES = {
    "REG_CONTROL":        "TRACE_CONTROL",
    "REG_STATUS":         "TRACE_STATUS",
    "REG_PRE":            "TRACE_PRE",
    "REG_POST":           "TRACE_POST",
    "REG_RING_LOG2":      "TRACE_RING_LOG2",
    "REG_TRIGGER_ENABLE": "TRACE_TRIGGER_ENABLE",
    "REG_WRITE_COUNT":    "TRACE_WRITE_COUNT",
    "REG_TRIGGER_POS":    "TRACE_TRIGGER_POS",
    "REG_KEPT":           "TRACE_KEPT",
    "REG_LOST":           "TRACE_LOST",
    "REG_GAPS":           "TRACE_GAPS",
    "REG_DATA_CYCLES":    "SDRAM_DATA_CYCLES",
    "REG_BUSY_CYCLES":    "SDRAM_BUSY_CYCLES",
    "REG_TEST":           "TRACE_TEST",
}

MDIO_NAMES = {
    "REG_SETUP_REGISTER":  "PHY_SETUP_REGISTER",
    "REG_SETUP_VALUE":     "PHY_SETUP_VALUE",
    "REG_SETUP_MASK":      "PHY_SETUP_MASK",
    "REG_SETUP_START":     "PHY_SETUP_START",
    "REG_PHY_STATUS":      "PHY_STATUS",
    "REG_READBACK_ERRORS": "PHY_READBACK_ERRORS",
}


# ============================================================================
# Map
# ============================================================================
class Map:

    def __init__(self):
        self.registers = {}

    def add(self, name, address, mode, reset, base=None):
        if address in self.registers:
            raise GenerationError("address 0x%04X given to %s and %s"
                                  % (address, self.registers[address][0], name))
        fields = FIELDS.get(base or name, [])
        self.registers[address] = (name, address, mode, reset, fields)

    def rows(self):
        return [self.registers[address] for address in sorted(self.registers)]


def mode_of(readable, writable, where):
    if readable and writable:
        return "rw"
    if readable:
        return "ro"
    if writable:
        return "wo"
    raise GenerationError("%s is neither read nor written in its decode" % where)


def global_registers(sources, register_map):
    regs = sources["register_file"]
    text = regs.text
    write_flops = dict(re.findall(r"^\s*(REG_\w+)\[3:0\]:\s+(\w+)(?:\[[^\]]*\])?\s*<=", text, re.M))
    read_values = dict(re.findall(r"^\s*(REG_\w+)\[3:0\]:\s+global_data\s*=\s*([^;]+);", text, re.M))
    for name, address in regs.values.items():
        if not name.startswith("REG_") or not isinstance(address, int) or address >= 0x10:
            continue
        register = name[4:]
        mode = mode_of(name in read_values, name in write_flops, "register_file " + name)
        reset = None
        expression = read_values.get(name, "")
        constant = re.fullmatch(r"\s*(\w+)\s*", expression)
        if constant and constant.group(1) in regs.values:
            reset = regs.value(constant.group(1))
        elif re.search(r"host_(errors|timeouts)_q", expression):
            reset = 0
        elif name in write_flops:
            flop = write_flops[name]
            initial = re.search(r"^\s*%s\s*<=\s*([^;]+);" % flop, text, re.M)
            if initial is None:
                raise GenerationError("register_file: no reset of %s" % flop)
            reset = eval(python_expression(initial.group(1)), {}, dict(regs.values))
            slice_read = re.search(r"%s\[(\d+):(\d+)\]" % flop, expression)
            if slice_read:
                high, low = int(slice_read.group(1)), int(slice_read.group(2))
                reset = (reset >> low) & ((1 << (high - low + 1)) - 1)
            elif flop == "mac_q" and name.endswith("_LO"):
                reset &= 0xFFFFFFFF
        register_map.add(register, address, mode, reset)


def engine_registers(sources, register_map):
    package = sources["rpc_pkg"]
    regs = sources["engine_regs"]
    text = regs.text
    writes = set(re.findall(r"^\s*(REG_\w+):\s+\w+\s*<=", text, re.M))
    writes |= set(re.findall(r"write_addr\[15:\d+\]\s*==\s*(REG_\w+)\[", text))
    reads = set(re.findall(r"^\s*(REG_\w+):\s+read_data\s*=", text, re.M))
    reads |= set(re.findall(r"read_addr\[15:\d+\]\s*==\s*(REG_\w+)\[", text))
    reads |= set(re.findall(r"host_addr_q\[\d+\]\[15:\d+\]\s*==\s*(REG_\w+)\[", sources["engine"].text))
    regs.require(r"read_addr\s*>=\s*REG_COUNTERS\s*&&\s*read_addr\s*<\s*REG_COUNTERS\s*\+", "counter read decode")

    ports = package.value("PORTS")
    workers = package.value("WORKERS")
    families = {"REG_WORKER_CFG": workers, "REG_WORKER_LOAD": workers, "REG_WORKER_GEN": workers,
                "REG_SESSION_QUOTA": ports, "REG_SESSIONS": ports}
    live = {"REG_ENGINE_STATUS", "REG_FRAME", "REG_EPOCH", "REG_OCCUPANCY", "REG_FIRST_FAIL_FILL",
            "REG_FIRST_FAIL_FRAME", "REG_WORKER_LOAD", "REG_WORKER_GEN"}

    for name, address in package.values.items():
        if not name.startswith("REG_") or name == "REG_COUNTERS":
            continue
        register = name[4:]
        mode = mode_of(name in reads, name in writes, "engine_regs " + name)
        default = register + "_DEFAULT"
        if name in live:
            reset = None
        elif name == "REG_SESSIONS":
            reset = 0
        elif name == "REG_ENGINE_ID":
            reset = package.value("ENGINE_ID_VALUE")
        elif name == "REG_WORKER_CFG":
            reset = "worker"
        else:
            reset = package.value(default)
        if name in families:
            for index in range(families[name]):
                value = reset
                if reset == "worker":
                    # enabled, port w / 8, weight 1, as in the engine_regs reset loop
                    regs.require(r"worker_port\[w\]\s*<=\s*3'\(w / 8\)", "worker port reset")
                    value = 1 | ((index * ports // workers) << 4) | (1 << 8)
                register_map.add("%s[%d]" % (register, index), address + index, mode, value, register)
        else:
            register_map.add(register, address, mode, reset)

    base = package.value("REG_COUNTERS")
    for name, index in package.values.items():
        if not name.startswith("CNT_"):
            continue
        if name == "CNT_QUOTA_REFUSED":
            for port in range(ports):
                register_map.add("QUOTA_REFUSED[%d]" % port, base + index + port, "ro", 0, "QUOTA_REFUSED")
        else:
            register_map.add(COUNTER_NAMES.get(name, name[4:]), base + index, "ro", 0)
    if len([n for n in package.values if n.startswith("CNT_")]) - 1 + ports != package.value("COUNTERS"):
        raise GenerationError("rpc_pkg: counter indexes do not add up to COUNTERS")


def trace_registers(sources, register_map):
    regs = sources["register_file"]
    trace = sources["trace_control"]
    page = re.search(r"in_trace\s*=\s*reg_addr\[15:4\]\s*==\s*12'h([0-9A-Fa-f]+)", regs.text)
    if page is None:
        raise GenerationError("register_file: trace page decode not found")
    base = int(page.group(1), 16) << 4
    text = trace.text
    writes = set(re.findall(r"cmd_kind\s*==\s*CMD_WRITE\s*&&\s*cmd_index\s*==\s*(REG_\w+)", text))
    writes |= set(re.findall(r"^\s*(REG_\w+):\s+\w+_setting_q\s*<=", text, re.M))
    reads = set(re.findall(r"^\s*(REG_\w+):\s+register_data\s*=", text, re.M))
    resets = {"REG_PRE": trace.value("PRE_RESET"), "REG_POST": trace.value("POST_RESET"),
              "REG_RING_LOG2": trace.value("RING_RESET"), "REG_TRIGGER_ENABLE": 0, "REG_TEST": 0,
              "REG_CONTROL": 0}
    live = {"REG_STATUS"}
    for name, offset in trace.values.items():
        if name not in TRACE_NAMES:
            continue
        mode = mode_of(name in reads, name in writes, "trace_control " + name)
        reset = None if name in live else resets.get(name, 0)
        register_map.add(TRACE_NAMES[name], base + offset, mode, reset)


def mdio_registers(sources, register_map):
    mdio = sources["mdio_master"]
    text = mdio.text
    page = mdio.value("REG_PAGE")
    writes = set(re.findall(r"^\s*(REG_\w+):\s+(?:if\s*\([^)]*\)\s*)?\w+\s*<=\s*(?:1'b1|cfg_wdata_q)", text, re.M))
    reads = set(re.findall(r"^\s*(REG_\w+):\s+read_data\s*<=", text, re.M))
    resets = {"REG_SETUP_REGISTER": mdio.value("SETUP_REGISTER_RESET"),
              "REG_SETUP_VALUE": mdio.value("SETUP_VALUE_RESET"),
              "REG_SETUP_MASK": mdio.value("SETUP_MASK_RESET"),
              "REG_SETUP_START": None, "REG_PHY_STATUS": None, "REG_READBACK_ERRORS": 0}
    for name, offset in mdio.values.items():
        if name not in MDIO_NAMES:
            continue
        mode = mode_of(name in reads, name in writes, "mdio_master " + name)
        register_map.add(MDIO_NAMES[name], (page << 8) + offset, mode, resets[name])


def port_registers(sources, register_map):
    package = sources["rpc_pkg"]
    pause = sources["pause_control"]
    core = sources["switch_core"]
    bank = sources["counter_bank"]
    regs = sources["register_file"]
    regs.require(r"reg_addr\[15:8\]\s*==\s*8'h01\s*&&\s*reg_addr\[4\]", "port counter decode")

    # Buffer registers, decoded by offset in pause_control
    pause.require(r"global_hit\s*=\s*cfg_addr_q\[15:4\]\s*==\s*12'h001", "buffer register page")
    buffer = [("BUFFER_SHIFT", 0, "rw", pause.value("SHIFT_DEFAULT")),
              ("XON_GAP", 1, "rw", pause.value("XON_GAP_DEFAULT")),
              ("HEADROOM_PAGES", 2, "rw", pause.value("HEADROOM_DEFAULT")),
              ("PAUSE_THRESHOLD", 3, "ro", None),
              ("SHARED_PAGES", 4, "ro", package.value("PAGES") - package.value("PORTS")
               * (pause.value("HEADROOM_DEFAULT") + pause.value("RESERVE_EXTRA")))]
    for name, offset, mode, reset in buffer:
        if "w" in mode:
            pause.require(r"cfg_wr_q && global_hit && cfg_addr_q\[3:0\] == 4'h%X" % offset, name + " write")
        pause.require(r"cfg_rd_q && global_hit && cfg_addr_q\[3:0\] == 4'h%X" % offset, name + " read")
        register_map.add(name, 0x0010 + offset, mode, reset)

    # Port blocks, decoded by offset in switch_core and pause_control
    port_block = [("PORT_CONFIG", 0x00, "rw", 0x100, core, "config"),
                  ("QUEUE_LIMIT", 0x04, "rw", pause.value("QUEUE_LIMIT_DEFAULT"), pause, "limit"),
                  ("PAGES_IN_USE", 0x05, "ro", None, pause, "pages"),
                  ("QUEUE_DEPTH", 0x06, "ro", None, core, "depth"),
                  ("QUEUE_PAGES", 0x07, "ro", None, pause, "queued")]
    core.require(r"port_enable\s*<=\s*'1", "PORT_CONFIG enable reset")
    for name, offset, mode, reset, source, signal in port_block:
        source.require(r"read_%s\s*<=\s*\(cfg_rd_q && cfg_addr_q\[4:0\] == 5'h%02X\)" % (signal, offset),
                       name + " read")
        if "w" in mode:
            source.require(r"write_%s\s*<=\s*\(cfg_wr_q && cfg_addr_q\[4:0\] == 5'h%02X\)" % (signal, offset),
                           name + " write")
    fields = sorted((index, name[6:]) for name, index in bank.values.items() if name.startswith("FIELD_"))
    for port in range(package.value("PORTS")):
        base = 0x0100 + 0x20 * port
        for name, offset, mode, reset, source, signal in port_block:
            register_map.add("%s[%d]" % (name, port), base + offset, mode, reset, name)
        for index, name in fields:
            register_map.add("%s[%d]" % (name, port), base + 0x10 + index, "ro", 0, name)


def worker_addresses(sources, register_map):
    package = sources["rpc_pkg"]
    table = sources["worker_table"]
    page = table.value("TABLE_PAGE")
    table.require(r"write_worker\s*<=\s*cfg_addr_q\[7:2\]", "worker address decode")
    words = ["WORKER_MAC_HI", "WORKER_MAC_LO", "WORKER_IPV4", "WORKER_UDP_PORT"]
    for worker in range(package.value("WORKERS")):
        for word, name in enumerate(words):
            register_map.add("%s[%d]" % (name, worker), (page << 8) + 4 * worker + word, "rw", None, name)


def build_map():
    sources = load_sources()
    register_map = Map()
    global_registers(sources, register_map)
    port_registers(sources, register_map)
    worker_addresses(sources, register_map)
    mdio_registers(sources, register_map)
    trace_registers(sources, register_map)
    engine_registers(sources, register_map)
    return register_map.rows()


# ============================================================================
# Output
# ============================================================================
HEADER = '''\
# ============================================================================
# registers.py : register map, generated from the RTL
# ============================================================================

# Generated by sw/gen_registers.py from rtl/pkg/rpc_pkg.sv and the register
# decodes of the RTL. Do not edit; run the generator instead.

from collections import namedtuple

Register = namedtuple("Register", "name address mode reset fields")
Field = namedtuple("Field", "name high low")

REGISTERS = (
'''

FOOTER = '''\
)

BY_NAME = {register.name: register for register in REGISTERS}
BY_ADDRESS = {register.address: register for register in REGISTERS}
'''


def render(rows):
    lines = [HEADER]
    for name, address, mode, reset, fields in rows:
        reset_text = "None" if reset is None else "0x%08X" % reset
        field_text = ", ".join('Field("%s", %d, %d)' % field for field in fields)
        if len(fields) == 1:
            field_text += ","
        lines.append('    Register(%-26s 0x%04X, "%s", %-10s (%s)),\n'
                     % ('"%s",' % name, address, mode, reset_text + ",", field_text))
    lines.append(FOOTER)
    return "".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the host tool's register map from the RTL.")
    parser.add_argument("--output", default=os.path.join(ROOT, "sw", "rpchost", "registers.py"))
    args = parser.parse_args(argv)
    try:
        rows = build_map()
    except (GenerationError, OSError) as error:
        print("gen_registers: %s" % error, file=sys.stderr)
        return 1
    text = render(rows)
    directory = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(directory, exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print("gen_registers: %d registers written to %s" % (len(rows), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
