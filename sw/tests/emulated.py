# ============================================================================
# emulated.py : a switch that answers host commands, with planted events
# ============================================================================

import struct

# Registers of the specification, typed in
ID = 0x0000
VERSION = 0x0001
SCRATCH = 0x0002
SOFT_RESET = 0x0003
STATUS = 0x0007
PHY_STATUS = 0x0304
TRACE_STATUS = 0x0381
TRACE_WRITE_COUNT = 0x0386
TRACE_TRIGGER_POS = 0x0387
TRACE_KEPT = 0x0388
TRACE_LOST = 0x0389
TRACE_GAPS = 0x038A
ENGINE_ID = 0x0400
ENGINE_STATUS = 0x0401
HASH_SEED0 = 0x0407
HASH_SEED1 = 0x0408
DRAW_SEED = 0x0409
WORKER_GEN = 0x0580

STOPPED = 3


class EmulatedSwitch:
    """Transport whose far end executes the host protocol on a register
    dictionary. Time is counted in register accesses. An engine reset takes
    effect after reset_delay more accesses, which still see the engine before
    the reset. Its initialization pass then lasts for init_length accesses,
    in which engine registers answer status 3 and, with pass_seen, STATUS
    bit 9 reads low. At its end the seeds are applied and the generations
    advance. STATUS bit 9 also reads low for status_low_polls polls."""

    timeout = 0.02
    wait_limit = 2.0
    poll_interval = 0.0

    def __init__(self):
        self.registers = {ID: 0x52505357, VERSION: 0x00020000, SCRATCH: 0, STATUS: 0x3FF, PHY_STATUS: 0xFF,
                          TRACE_STATUS: 0x40 | STOPPED, TRACE_WRITE_COUNT: 0, TRACE_TRIGGER_POS: 0,
                          TRACE_KEPT: 0, TRACE_LOST: 0, TRACE_GAPS: 0, ENGINE_ID: 0x454E4731,
                          ENGINE_STATUS: 1, HASH_SEED0: 0x2545F491, HASH_SEED1: 0x9E3779B9,
                          DRAW_SEED: 0x6C8E9CF5, WORKER_GEN: 0}
        self.shadow = {}
        self.output = bytearray()
        self.input = bytearray()
        self.log = []
        self.records = []
        self.chunk_events = {}
        self.after_last_chunk = None
        self.trace_reads = 0
        self.init_accesses = 0
        self.init_delay = 0
        self.init_length = 3
        self.reset_delay = 1
        self.pass_seen = True
        self.status_low_polls = 0
        self.engine_resets = 0
        self.generation_reads_after_init = 0
        self.link_drops = 0
        self.read_values = {}
        self.table = {}
        self.table_status = {}

    # ------------------------------------------------------------------------
    # Trace capture
    # ------------------------------------------------------------------------
    def capture(self, records, writes=None):
        self.records = list(records)
        self.registers[TRACE_KEPT] = len(records)
        self.registers[TRACE_WRITE_COUNT] = writes if writes is not None else len(records) + 17
        self.registers[TRACE_STATUS] = 0x40 | 0x10 | STOPPED

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------
    def reply(self, opcode, sequence, status, payload=b""):
        self.output += bytes([0x5A, opcode, sequence, status]) + struct.pack("<I", len(payload)) + payload

    def engine_access(self, address):
        return 0x0400 <= address < 0x1000

    def read_register(self, address):
        if address in self.read_values and self.read_values[address]:
            return self.read_values[address].pop(0)
        if address == STATUS and self.status_low_polls > 0:
            self.status_low_polls -= 1
            return self.registers[STATUS] & ~0x200
        return self.registers.get(address, 0)

    def execute(self, opcode, sequence, payload):
        self.log.append((opcode, bytes(payload)))
        if opcode in (1, 2):
            address = payload[0] | payload[1] << 8
            in_pass = self.init_delay == 0 and self.init_accesses > 0
            if self.init_delay > 0:
                self.init_delay -= 1
            elif self.init_accesses > 0:
                self.init_accesses -= 1
                if self.init_accesses == 0:
                    self.registers.update(self.shadow)
                    self.registers[WORKER_GEN] = (self.registers[WORKER_GEN] + 1) % 8
            if self.engine_access(address) and in_pass:
                self.reply(opcode, sequence, 3)
                return
            if opcode == 1 and address == STATUS and in_pass and self.pass_seen:
                self.reply(opcode, sequence, 0, struct.pack("<I", self.registers[STATUS] & ~0x200))
                return
            if opcode == 1:
                if address == WORKER_GEN and self.engine_resets:
                    self.generation_reads_after_init += 1
                self.reply(opcode, sequence, 0, struct.pack("<I", self.read_register(address)))
                return
            value = struct.unpack("<I", payload[2:6])[0]
            if address == SOFT_RESET:
                if value & 1:
                    self.engine_resets += 1
                    self.init_delay = self.reset_delay
                    self.init_accesses = self.init_length
                if value & 4:
                    self.output.clear()
                    return
            elif address in (HASH_SEED0, HASH_SEED1, DRAW_SEED):
                self.shadow[address] = value
            else:
                self.registers[address] = value
            self.reply(opcode, sequence, 0)
        elif opcode in (3, 4):
            location = payload[0] | payload[1] << 8
            target, index = location >> 14, location & 0x1FFF
            if target == 3 or (target == 2 and index >= 8) or location & 0x2000:
                self.reply(opcode, sequence, 2)
                return
            if opcode == 4:
                self.table[location] = (int.from_bytes(payload[2:15], "little"), payload[15] & 1)
                self.reply(opcode, sequence, 0)
                return
            data, next_way = self.table.get(location, (0, 0))
            status, kick = self.table_status.get(location, (0, 0))
            status |= next_way << 3 if target == 2 else 0
            self.reply(opcode, sequence, 0, data.to_bytes(13, "little") + bytes([status, kick, 0]))
        elif opcode == 5:
            first, count = struct.unpack("<II", payload[:8])
            chunk = self.trace_reads
            self.trace_reads += 1
            event = self.chunk_events.get(chunk)
            if event in ("status5", "status2"):
                self.reply(opcode, sequence, 5 if event == "status5" else 2)
                return
            if (self.registers[TRACE_STATUS] & 3) != STOPPED:
                self.reply(opcode, sequence, 5)
                return
            if first + count > self.registers[TRACE_KEPT]:
                self.reply(opcode, sequence, 2)
                return
            records = self.records[first:first + count]
            if event == "fill":
                records = records[:count // 2] + [0x0000007000000000] * (count - count // 2)
            self.reply(opcode, sequence, 0, b"".join(r.to_bytes(8, "little") for r in records))
            if first + count == self.registers[TRACE_KEPT] and self.after_last_chunk:
                self.after_last_chunk(self)
        else:
            self.reply(opcode, sequence, 1)

    # ------------------------------------------------------------------------
    # Transport
    # ------------------------------------------------------------------------
    def write(self, data):
        self.input += data
        while len(self.input) >= 4:
            if self.input[0] != 0xA5:
                del self.input[0]
                continue
            length = self.input[3]
            if len(self.input) < 4 + length:
                return
            opcode, sequence = self.input[1], self.input[2]
            payload = bytes(self.input[4:4 + length])
            del self.input[:4 + length]
            self.execute(opcode, sequence, payload)

    def read(self, count, timeout):
        data = bytes(self.output[:count])
        del self.output[:count]
        return data

    def link_drop(self):
        self.link_drops += 1
        self.output.clear()
        self.input.clear()

    def settle(self):
        pass

    def discard_input(self):
        count = len(self.output)
        self.output.clear()
        return count

    def close(self):
        pass
