# ============================================================================
# commands.py : switch operations over the host protocol
# ============================================================================

import os
import re
import time
from collections import namedtuple

from . import registers
from . import trace_decode
from .errors import (CaptureLost, CaptureNotEnded, CheckFailed, EngineNotRunning, BadLength, TraceBusy,
                     UsageError, WaitTimeout)

ID_VALUE        = 0x52505357
VERSION_MAJOR   = 2
ENGINE_ID_VALUE = 0x454E4731

ENGINE_BASE = 0x0400
ENGINE_END  = 0x1000

PORTS        = 8
WORKERS      = 64
ROWS         = 8192
STASH_SLOTS  = 8
GENERATIONS  = 8
WRAP         = 1 << 32
QUOTA_MAX    = 32767
THRESHOLD_MAX = 65535

TARGETS = {"way0": 0, "way1": 1, "stash": 2}
TARGET_NAMES = {value: name for name, value in TARGETS.items()}

TRACE_STATES = {0: "idle", 1: "armed", 2: "triggered", 3: "stopped"}
TRACE_STOPPED = 3
CHUNK_DEFAULT = 256
CHUNK_MAX = 65536

SOFT_RESET_BITS = {"engine": 1 << 0, "trace": 1 << 1, "usb": 1 << 2, "shell": 1 << 16}

PORT_COUNTERS = ("RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_CUT", "RX_RPC", "RX_OTHER",
                 "DROP_NOT_RPC", "DROP_NO_WORKER", "DROP_PORT_DOWN", "DROP_HEADROOM", "DROP_RESET",
                 "TX_FRAMES", "TX_BYTES", "PAUSE_SENT", "PAUSE_RECEIVED")
HOST_COUNTERS = ("TRACE_LOST", "TRACE_GAPS", "HOST_ERRORS", "HOST_TIMEOUTS")


# ============================================================================
# Register references
# ============================================================================
def parse_number(text, what="number"):
    try:
        return int(str(text).replace("_", ""), 0)
    except ValueError:
        raise UsageError("%s %r is not a number" % (what, text)) from None


def lookup(reference):
    """Register of a name or address, or None for an unmapped address."""
    if isinstance(reference, int):
        return registers.BY_ADDRESS.get(reference)
    text = str(reference).strip()
    if re.fullmatch(r"0[xX][0-9a-fA-F_]+|\d+", text):
        return registers.BY_ADDRESS.get(parse_number(text))
    register = registers.BY_NAME.get(text.upper())
    if register is None:
        if (text.upper() + "[0]") in registers.BY_NAME:
            raise UsageError("register %s repeats, give its index, for example %s[0]" % (text, text.upper()))
        raise UsageError("no register named %s" % text)
    return register


def address_of(reference):
    register = lookup(reference)
    if register is not None:
        return register.address
    address = parse_number(reference, "address") if not isinstance(reference, int) else reference
    if not 0 <= address <= 0xFFFF:
        raise UsageError("address 0x%X is not 16 bits" % address)
    return address


def by_name(reference):
    return not isinstance(reference, int) and not re.fullmatch(r"0[xX][0-9a-fA-F_]+|\d+", str(reference).strip())


def field_values(register, value):
    return [(field.name, (value >> field.low) & ((1 << (field.high - field.low + 1)) - 1))
            for field in register.fields]


def is_engine(address):
    return ENGINE_BASE <= address < ENGINE_END


# ============================================================================
# Table entries
# ============================================================================
ENTRY_FIELDS = (("valid", 99, 99), ("key", 98, 35), ("worker", 34, 29), ("generation", 28, 26),
                ("client", 25, 23), ("pin_epoch", 22, 21), ("current", 20, 14), ("older", 13, 7),
                ("age", 6, 0))
OLDER_UNKNOWN = 127

TableEntry = namedtuple("TableEntry", "location fields check busy next_way kick data")


def parse_location(text):
    match = re.fullmatch(r"(way0|way1|stash):(0[xX][0-9a-fA-F]+|\d+)", str(text).strip().lower())
    if match is None:
        raise UsageError("location %r is not way0:ROW, way1:ROW or stash:SLOT" % text)
    target = TARGETS[match.group(1)]
    index = int(match.group(2), 0)
    limit = STASH_SLOTS if target == 2 else ROWS
    if not 0 <= index < limit:
        raise UsageError("location %s is past %s" % (text, "the stash" if target == 2 else "the last row"))
    return (target << 14) | index


def location_text(location):
    target = location >> 14
    index = location & 0x1FFF
    if target == 2:
        return "stash:%d" % index
    return "%s:0x%04X" % (TARGET_NAMES.get(target, "target%d" % target), index)


def entry_pack(fields):
    data = 0
    for name, high, low in ENTRY_FIELDS:
        value = fields.get(name, 0)
        width = high - low + 1
        if not 0 <= value < (1 << width):
            raise UsageError("entry field %s=%d does not fit %d bits" % (name, value, width))
        data |= value << low
    if fields.get("current", 0) == OLDER_UNKNOWN:
        raise UsageError("current count 127 is not written, a request would take it to 0")
    return data


def entry_unpack(data):
    return {name: (data >> low) & ((1 << (high - low + 1)) - 1) for name, high, low in ENTRY_FIELDS}


def entry_from_reply(location, reply):
    data = int.from_bytes(reply[:13], "little") & ((1 << 100) - 1)
    status = reply[13]
    if status & 0x2:
        check = "uncorrectable"
    elif status & 0x1:
        check = "corrected"
    else:
        check = "ok"
    return TableEntry(location, entry_unpack(data), check, (status >> 2) & 1, (status >> 3) & 1,
                      reply[14] & 0xF, data)


# ============================================================================
# Counters
# ============================================================================
def counter_delta(previous, value):
    return (value - previous) % WRAP


def counter_names(ports=None, engine=False, host=False):
    everything = ports is None and not engine and not host
    names = []
    for port in (range(PORTS) if everything else (ports or [])):
        names += ["%s[%d]" % (name, port) for name in PORT_COUNTERS]
    if everything or engine:
        names += [register.name for register in registers.REGISTERS if 0x0410 <= register.address <= 0x042B]
        names += ["SESSIONS[%d]" % port for port in range(PORTS)]
    if everything or host:
        names += list(HOST_COUNTERS)
    return names


class CounterSampler:
    """Repeated counter reads, advanced modulo 2^32 between samples."""

    def __init__(self, switch, names):
        self.switch = switch
        self.names = names
        self.previous = {}
        self.totals = {}

    def sample(self):
        rows = []
        for name in self.names:
            value = self.switch.read(name)
            if name not in self.previous:
                delta, total = 0, value
            elif name.startswith("SESSIONS["):
                delta, total = value - self.previous[name], value
            else:
                delta = counter_delta(self.previous[name], value)
                total = self.totals[name] + delta
            self.previous[name] = value
            self.totals[name] = total
            rows.append((name, value, delta, total))
        return rows


# ============================================================================
# Switch
# ============================================================================
class Switch:

    def __init__(self, protocol, report=None):
        self.protocol = protocol
        self.transport = protocol.transport
        self.report = report or (lambda text: None)

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------
    def read(self, reference):
        return self.protocol.reg_read(address_of(reference))

    def write(self, reference, value):
        register = lookup(reference)
        if register is not None and by_name(reference) and register.mode == "ro":
            raise UsageError("%s is read-only" % register.name)
        if not 0 <= value < WRAP:
            raise UsageError("value 0x%X is not 32 bits" % value)
        self.protocol.reg_write(address_of(reference), value)

    def write_fields(self, reference, changes):
        register = lookup(reference)
        if register is None:
            raise UsageError("fields need a register of the map, not %s" % reference)
        if register.mode == "ro":
            raise UsageError("%s is read-only" % register.name)
        fields = {field.name: field for field in register.fields}
        value = self.read(register.address) if register.mode == "rw" else 0
        for name, field_value in changes.items():
            field = fields.get(name.lower())
            if field is None:
                raise UsageError("%s has no field %s (fields: %s)"
                                 % (register.name, name, ", ".join(fields) or "none"))
            width = field.high - field.low + 1
            if not 0 <= field_value < (1 << width):
                raise UsageError("%s.%s=%d does not fit %d bits" % (register.name, field.name, field_value, width))
            mask = ((1 << width) - 1) << field.low
            value = (value & ~mask) | (field_value << field.low)
        self.protocol.reg_write(register.address, value)
        return value

    def read_back(self, reference, wanted, mask=0xFFFFFFFF):
        value = self.read(reference)
        if (value & mask) != (wanted & mask):
            raise CheckFailed("%s read back 0x%08X after writing 0x%08X" % (reference, value, wanted))
        return value

    def read_or_none(self, reference):
        try:
            return self.read(reference)
        except EngineNotRunning:
            return None

    def engine_running(self):
        return bool(self.read("STATUS") >> 9 & 1)

    def identify(self):
        rows = []
        for name in ("ID", "VERSION", "STATUS", "ENGINE_STATUS", "ENGINE_ID", "PHY_STATUS", "TRACE_STATUS"):
            register = lookup(name)
            rows.append((register, self.read_or_none(name)))
        identity, version = rows[0][1], rows[1][1]
        if identity != ID_VALUE:
            raise CheckFailed("ID reads 0x%08X, not 0x%08X" % (identity, ID_VALUE))
        if version >> 16 != VERSION_MAJOR:
            raise CheckFailed("VERSION reads 0x%08X, release %d expected" % (version, VERSION_MAJOR))
        engine_id = rows[4][1]
        if engine_id is not None and engine_id != ENGINE_ID_VALUE:
            raise CheckFailed("ENGINE_ID reads 0x%08X, not 0x%08X" % (engine_id, ENGINE_ID_VALUE))
        return rows

    # ------------------------------------------------------------------------
    # Waits
    # ------------------------------------------------------------------------
    def wait_for(self, what, condition):
        deadline = time.monotonic() + self.transport.wait_limit
        while True:
            result = condition()
            if result:
                return result
            if time.monotonic() >= deadline:
                raise WaitTimeout("%s did not come within %g s" % (what, self.transport.wait_limit))
            if self.transport.poll_interval:
                time.sleep(self.transport.poll_interval)

    def generation(self):
        try:
            if not self.engine_running():
                return None
            return self.read("WORKER_GEN[0]")
        except EngineNotRunning:
            return None

    def wait_engine(self, generation=None):
        """Engine running after a reset, past its initialization pass."""
        def ready():
            if not self.engine_running():
                return False
            try:
                if generation is None:
                    return bool(self.read("ENGINE_STATUS") & 1)
                return self.read("WORKER_GEN[0]") == (generation + 1) % GENERATIONS
            except EngineNotRunning:
                return False
        self.wait_for("the engine after its reset", ready)

    def wait_sdram(self):
        self.wait_for("SDRAM ready (TRACE_STATUS bit 6)", lambda: self.read("TRACE_STATUS") >> 6 & 1)

    def soft_reset(self, kind, port=None, wait=True):
        if kind == "rx":
            if port is None or not 0 <= port < PORTS:
                raise UsageError("a receive port reset needs a port 0 to %d" % (PORTS - 1))
            value = 1 << (8 + port)
        elif kind in SOFT_RESET_BITS:
            value = SOFT_RESET_BITS[kind]
        else:
            raise UsageError("no reset named %s" % kind)
        generation = self.generation() if kind == "engine" else None
        self.protocol.reg_write(0x0003, value)
        if not wait:
            return
        if kind == "engine":
            self.wait_engine(generation)
        elif kind == "trace":
            self.wait_sdram()

    # ------------------------------------------------------------------------
    # Bring-up
    # ------------------------------------------------------------------------
    def bringup(self, seeds=None, engine_reset=False, udp_port=None, mac=None):
        seeds = {name: value for name, value in (seeds or {}).items() if value is not None}

        identity = self.read("ID")
        version = self.read("VERSION")
        if identity != ID_VALUE or version >> 16 != VERSION_MAJOR:
            raise CheckFailed("ID 0x%08X VERSION 0x%08X, expected 0x%08X and release %d"
                              % (identity, version, ID_VALUE, VERSION_MAJOR))
        self.report("identity ID 0x%08X VERSION 0x%08X" % (identity, version))

        self.wait_for("PLL lock (STATUS bit 8)", lambda: self.read("STATUS") >> 8 & 1)
        self.report("pll locked")

        if udp_port is not None:
            self.write("RPC_UDP_PORT", udp_port)
            self.read_back("RPC_UDP_PORT", udp_port, 0xFFFF)
            self.report("RPC_UDP_PORT %d" % udp_port)
        if mac is not None:
            self.write("SWITCH_MAC_HI", mac >> 32)
            self.write("SWITCH_MAC_LO", mac & 0xFFFFFFFF)
            self.read_back("SWITCH_MAC_HI", mac >> 32, 0xFFFF)
            self.read_back("SWITCH_MAC_LO", mac & 0xFFFFFFFF)
            self.report("switch MAC %s" % format_mac(mac))

        for name in ("HASH_SEED0", "HASH_SEED1", "DRAW_SEED"):
            if name in seeds:
                self.write(name, seeds[name])
                self.report("%s 0x%08X written to its shadow" % (name, seeds[name]))

        if engine_reset or seeds:
            generation = self.generation()
            self.protocol.reg_write(0x0003, SOFT_RESET_BITS["engine"])
            self.report("engine reset")
            self.wait_engine(generation)

        self.wait_for("engine running (STATUS bit 9)", self.engine_running)
        engine_id = self.read("ENGINE_ID")
        if engine_id != ENGINE_ID_VALUE:
            raise CheckFailed("ENGINE_ID reads 0x%08X, not 0x%08X" % (engine_id, ENGINE_ID_VALUE))
        if not self.read("ENGINE_STATUS") & 1:
            raise CheckFailed("ENGINE_STATUS bit 0 clear while STATUS bit 9 is set")
        for name, value in seeds.items():
            self.read_back(name, value)
        self.report("engine running, ENGINE_ID 0x%08X, generation %d" % (engine_id, self.read("WORKER_GEN[0]")))

        def setup_done():
            value = self.read("PHY_STATUS")
            return None if value >> 24 & 1 else (value,)
        phy = self.wait_for("PHY set-up pass (PHY_STATUS bit 24 clear)", setup_done)[0]
        ports_up = self.read("STATUS") & 0xFF
        self.report("phy set up 0x%02X failed 0x%02X link 0x%02X" % (phy & 0xFF, phy >> 8 & 0xFF, phy >> 16 & 0xFF))
        self.report("bringup done, ports up 0x%02X" % ports_up)
        return ports_up

    # ------------------------------------------------------------------------
    # Workers, quotas and threshold
    # ------------------------------------------------------------------------
    def worker(self, index):
        config = self.read("WORKER_CFG[%d]" % index)
        return {"worker": index, "enabled": config & 1, "port": config >> 4 & 7, "weight": config >> 8 & 0xF,
                "load": self.read("WORKER_LOAD[%d]" % index), "generation": self.read("WORKER_GEN[%d]" % index)}

    def set_worker(self, index, enable=None, port=None, weight=None):
        if not 0 <= index < WORKERS:
            raise UsageError("worker %d is not 0 to %d" % (index, WORKERS - 1))
        if port is not None and not 0 <= port < PORTS:
            raise UsageError("port %d is not 0 to %d" % (port, PORTS - 1))
        if weight is not None and not 1 <= weight <= 15:
            raise UsageError("weight %d is not 1 to 15" % weight)
        name = "WORKER_CFG[%d]" % index
        value = self.read(name)
        if enable is not None:
            value = (value & ~0x1) | int(bool(enable))
        if port is not None:
            value = (value & ~0x70) | (port << 4)
        if weight is not None:
            value = (value & ~0xF00) | (weight << 8)
        self.write(name, value)
        self.read_back(name, value, 0xF71)
        return self.worker(index)

    def set_worker_address(self, index, mac, ipv4, udp_port):
        if not 0 <= index < WORKERS:
            raise UsageError("worker %d is not 0 to %d" % (index, WORKERS - 1))
        values = [("WORKER_MAC_HI[%d]" % index, mac >> 32, 0xFFFF),
                  ("WORKER_MAC_LO[%d]" % index, mac & 0xFFFFFFFF, 0xFFFFFFFF),
                  ("WORKER_IPV4[%d]" % index, ipv4, 0xFFFFFFFF),
                  ("WORKER_UDP_PORT[%d]" % index, udp_port, 0xFFFF)]
        for name, value, mask in values:
            self.write(name, value)
        for name, value, mask in values:
            self.read_back(name, value, mask)

    def quotas(self):
        return [(port, self.read("SESSION_QUOTA[%d]" % port), self.read("SESSIONS[%d]" % port))
                for port in range(PORTS)]

    def set_quota(self, port, value):
        if not 0 <= value <= QUOTA_MAX:
            raise UsageError("quota %d is not 0 to %d" % (value, QUOTA_MAX))
        ports = range(PORTS) if port == "all" else [port]
        for index in ports:
            if not 0 <= index < PORTS:
                raise UsageError("port %d is not 0 to %d" % (index, PORTS - 1))
            self.write("SESSION_QUOTA[%d]" % index, value)
            self.read_back("SESSION_QUOTA[%d]" % index, value, 0x7FFF)

    def set_threshold(self, value):
        if not 0 <= value <= THRESHOLD_MAX:
            raise UsageError("threshold %d is not 0 to %d" % (value, THRESHOLD_MAX))
        self.write("THRESHOLD", value)
        self.read_back("THRESHOLD", value, 0xFFFF)

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    def table_read(self, location):
        return entry_from_reply(location, self.protocol.table_read(location))

    def table_dump(self, target=None, first=0, count=None):
        targets = [TARGETS[target]] if target else [0, 1, 2]
        for code in targets:
            size = STASH_SLOTS if code == 2 else ROWS
            last = size if count is None else min(size, first + count)
            for index in range(first, last):
                yield self.table_read((code << 14) | index)

    def table_write(self, location, fields, next_way=0, verify=True):
        data = entry_pack(fields)
        self.protocol.table_write(location, data.to_bytes(13, "little"), next_way)
        if not verify:
            return None
        entry = self.table_read(location)
        if entry.data != data or entry.check != "ok" or (location >> 14 == 2 and entry.next_way != next_way):
            raise CheckFailed("%s read back %s with check %s after writing %s"
                              % (location_text(location), entry_text(entry), entry.check,
                                 " ".join("%s=%d" % item for item in entry_unpack(data).items())))
        return entry

    # ------------------------------------------------------------------------
    # Trace capture
    # ------------------------------------------------------------------------
    def trace_state(self):
        status = self.read("TRACE_STATUS")
        values = [(register, self.read(register.address)) for register in registers.REGISTERS
                  if 0x0382 <= register.address <= 0x038D]
        return status, values

    def trace_arm(self, ring_log2=None, pre=None, post=None, trigger_enable=None):
        for name, value in (("TRACE_RING_LOG2", ring_log2), ("TRACE_PRE", pre), ("TRACE_POST", post),
                            ("TRACE_TRIGGER_ENABLE", trigger_enable)):
            if value is not None:
                self.write(name, value)
        self.write("TRACE_CONTROL", 0x1)

    def trace_trigger(self):
        self.write("TRACE_CONTROL", 0x2)

    def trace_stop(self):
        self.write("TRACE_CONTROL", 0x4)

    def trace_readout(self, raw_path, decoded_path=None, chunk=CHUNK_DEFAULT, wait=False):
        if not 1 <= chunk <= CHUNK_MAX:
            raise UsageError("chunk %d is not 1 to %d" % (chunk, CHUNK_MAX))
        if decoded_path is None:
            decoded_path = raw_path + ".txt"

        # ended capture
        status = self.read("TRACE_STATUS")
        state = status & 3
        if state != TRACE_STOPPED:
            if not wait or state == 0:
                raise CaptureNotEnded("capture state %d %s, the readout needs state 3 stopped%s"
                                      % (state, TRACE_STATES[state], "" if state == 0 else " (or --wait)"))
            def stopped():
                value = self.read("TRACE_STATUS") & 3
                if value == 0:
                    raise CaptureLost("capture state went to 0 idle while waiting for it to stop")
                return value == TRACE_STOPPED
            self.wait_for("capture state 3 stopped", stopped)

        kept = self.read("TRACE_KEPT")
        written = self.read("TRACE_WRITE_COUNT")
        summary = {"kept": kept, "write_count": written, "trigger_pos": self.read("TRACE_TRIGGER_POS"),
                   "lost": self.read("TRACE_LOST"), "gaps": self.read("TRACE_GAPS")}
        self.report("capture kept %(kept)d write count %(write_count)d trigger %(trigger_pos)d "
                    "lost %(lost)d gaps %(gaps)d" % summary)

        # chunks, each record written as it arrives
        partial = raw_path + ".partial"
        records = []
        with open(partial, "wb") as raw:
            first = 0
            while first < kept:
                count = min(chunk, kept - first)
                try:
                    payload = self.protocol.trace_read(first, count, raw.write)
                except (TraceBusy, BadLength) as error:
                    raise CaptureLost("TRACE_READ of %d records from %d answered %s in state 3: the capture "
                                      "was lost (clk_sdram reset or returned SDRAM clock lost)"
                                      % (count, first, error.name)) from None
                chunk_records = trace_decode.records_of(payload)
                for offset, value in enumerate(chunk_records):
                    if trace_decode.kind_of(value) == trace_decode.KIND_FILL:
                        raise CaptureLost("fill record at kept record %d: the capture was lost during the "
                                          "readout (clk_sdram reset or returned SDRAM clock lost)"
                                          % (first + offset))
                records += chunk_records
                first += count

        # capture unchanged
        status = self.read("TRACE_STATUS")
        kept_after = self.read("TRACE_KEPT")
        written_after = self.read("TRACE_WRITE_COUNT")
        if status & 3 != TRACE_STOPPED or kept_after != kept or written_after != written:
            raise CaptureLost("capture changed during the readout: state %d, TRACE_KEPT %d (was %d), "
                              "write count %d (was %d)" % (status & 3, kept_after, kept, written_after, written))

        os.replace(partial, raw_path)
        trace_decode.write_decoded(records, decoded_path, raw_path)
        summary.update(records=len(records), raw=raw_path, decoded=decoded_path)
        return summary


# ============================================================================
# Text
# ============================================================================
def format_mac(value):
    return ":".join("%02x" % ((value >> shift) & 0xFF) for shift in range(40, -8, -8))


def parse_mac(text):
    parts = re.split(r"[:-]", text)
    if len(parts) != 6 or not all(re.fullmatch(r"[0-9a-fA-F]{1,2}", part) for part in parts):
        raise UsageError("MAC address %r is not six hexadecimal bytes" % text)
    value = 0
    for part in parts:
        value = (value << 8) | int(part, 16)
    return value


def parse_ipv4(text):
    parts = text.split(".")
    if len(parts) != 4 or not all(part.isdigit() and int(part) < 256 for part in parts):
        raise UsageError("IPv4 address %r is not four decimal bytes" % text)
    value = 0
    for part in parts:
        value = (value << 8) | int(part)
    return value


def register_text(register, address, value):
    name = register.name if register is not None else "0x%04X" % address
    line = "%s 0x%04X 0x%08X" % (name, address, value)
    if register is not None:
        line += "".join(" %s=%d" % item for item in field_values(register, value))
    return line


def entry_state(fields):
    if not fields["valid"]:
        return "empty"
    if fields["pin_epoch"] == 0:
        return "held"
    if fields["current"] == 0 and fields["older"] == 0:
        return "idle"
    return "busy"


def entry_text(entry):
    fields = entry.fields
    older = "unknown" if fields["older"] == OLDER_UNKNOWN else "%d" % fields["older"]
    line = ("%s check=%s valid=%d key=0x%016X worker=%d generation=%d client=%d pin_epoch=%d current=%d "
            "older=%s age=%d state=%s"
            % (location_text(entry.location), entry.check, fields["valid"], fields["key"], fields["worker"],
               fields["generation"], fields["client"], fields["pin_epoch"], fields["current"], older,
               fields["age"], entry_state(fields)))
    if entry.location >> 14 == 2:
        line += " busy=%d next_way=%d kick=%d" % (entry.busy, entry.next_way, entry.kick)
    return line
