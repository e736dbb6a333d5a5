# ============================================================================
# protocol.py : host protocol commands, replies and resynchronization
# ============================================================================

import random
import struct
import time

from .errors import LinkError, MalformedReply, ReplyTimeout, StatusError, UsageError, status_error

COMMAND_START = 0xA5
REPLY_START   = 0x5A
HEADER_BYTES  = 8
STATUS_MAX    = 5

REG_READ    = 0x01
REG_WRITE   = 0x02
TABLE_READ  = 0x03
TABLE_WRITE = 0x04
TRACE_READ  = 0x05

SCRATCH        = 0x0002
SOFT_RESET     = 0x0003
SOFT_RESET_USB = 1 << 2

RESYNC_ATTEMPTS = 3
READ_BLOCK      = 65536


class Protocol:

    def __init__(self, transport, sequence=None, probe_values=None):
        self.transport = transport
        self.sequence = random.randrange(256) if sequence is None else sequence & 0xFF
        self._probe_values = iter(probe_values) if probe_values is not None else None
        self._probe_last = None
        self.stray_bytes = 0
        self.discarded_bytes = 0
        self.resyncs = 0
        self.commands = 0
        self.log = None

    def open(self):
        self.resync()

    def close(self):
        self.transport.close()

    def _note(self, text):
        if self.log is not None:
            self.log(text)

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------
    def reg_read(self, address):
        payload = self.command(REG_READ, struct.pack("<H", address & 0xFFFF), 4)
        return struct.unpack("<I", payload)[0]

    def reg_write(self, address, value):
        payload = struct.pack("<HI", address & 0xFFFF, value & 0xFFFFFFFF)
        if (address & 0xFFFF) == SOFT_RESET and value & SOFT_RESET_USB:
            # The USB port reset flushes the reply before it can leave, so none
            # is awaited and the link is proven again instead.
            self._send(REG_WRITE, payload)
            self.transport.settle()
            self.resync()
            return None
        self.command(REG_WRITE, payload, 0)
        return None

    def table_read(self, location):
        return self.command(TABLE_READ, struct.pack("<H", location & 0xFFFF), 16)

    def table_write(self, location, entry, next_way=0):
        entry = bytes(entry)
        if len(entry) != 13:
            raise UsageError("a table entry is 13 bytes, not %d" % len(entry))
        payload = struct.pack("<H", location & 0xFFFF) + entry + bytes([next_way & 1])
        self.command(TABLE_WRITE, payload, 0)
        return None

    def trace_read(self, first, count, sink=None):
        payload = struct.pack("<II", first & 0xFFFFFFFF, count & 0xFFFFFFFF)
        return self.command(TRACE_READ, payload, 8 * count, sink)

    def command(self, opcode, payload, length, sink=None):
        return self._execute(opcode, bytes(payload), length, sink, recover=True)

    # ------------------------------------------------------------------------
    # One command and its reply
    # ------------------------------------------------------------------------
    def _send(self, opcode, payload):
        if len(payload) > 255:
            raise UsageError("a command payload is at most 255 bytes, not %d" % len(payload))
        sequence = self.sequence
        self.sequence = (self.sequence + 1) & 0xFF
        self.commands += 1
        self._note("command 0x%02X sequence %d, %d payload bytes" % (opcode, sequence, len(payload)))
        self.transport.write(bytes([COMMAND_START, opcode, sequence, len(payload)]) + payload)
        return sequence

    def _execute(self, opcode, payload, length, sink, recover):
        sequence = self._send(opcode, payload)
        try:
            status, size = self._read_header(opcode, sequence, length)
            data = self._read_payload(size, sink)
        except (ReplyTimeout, MalformedReply) as error:
            if recover:
                self._note("resynchronizing after: %s" % error)
                self.resync()
            raise
        if status != 0:
            raise status_error(status, opcode)
        return data

    def _read_header(self, opcode, sequence, length):
        deadline = time.monotonic() + self.transport.timeout
        window = bytearray()
        while True:
            while len(window) < HEADER_BYTES:
                data = self.transport.read(HEADER_BYTES - len(window), deadline - time.monotonic())
                if not data:
                    self.stray_bytes += len(window)
                    raise ReplyTimeout("no reply to opcode 0x%02X sequence %d within %.3g s"
                                       % (opcode, sequence, self.transport.timeout))
                window += data
                start = window.find(REPLY_START)
                skipped = len(window) if start < 0 else start
                self.stray_bytes += skipped
                del window[:skipped]

            if window[1] == opcode and window[2] == sequence:
                status = window[3]
                size = struct.unpack("<I", bytes(window[4:8]))[0]
                wanted = length if status == 0 else 0
                if status > STATUS_MAX or size != wanted:
                    raise MalformedReply("reply to opcode 0x%02X sequence %d with status %d and length %d, "
                                         "expected status 0 to %d and length %d"
                                         % (opcode, sequence, status, size, STATUS_MAX, wanted))
                return status, size

            # not this command's header: its first byte is stray
            self.stray_bytes += 1
            del window[:1]
            start = window.find(REPLY_START)
            skipped = len(window) if start < 0 else start
            self.stray_bytes += skipped
            del window[:skipped]

    def _read_payload(self, size, sink):
        received = bytearray()
        while len(received) < size:
            data = self.transport.read(min(size - len(received), READ_BLOCK), self.transport.timeout)
            if not data:
                raise ReplyTimeout("reply cut after %d of %d payload bytes" % (len(received), size),
                                   cut=True, received=received)
            received += data
            if sink is not None:
                sink(data)
        return bytes(received)

    # ------------------------------------------------------------------------
    # Resynchronization
    # ------------------------------------------------------------------------
    def _next_probe(self):
        if self._probe_values is not None:
            value = next(self._probe_values) & 0xFFFFFFFF
        else:
            value = self._probe_last
            while value == self._probe_last:
                value = random.getrandbits(32)
        self._probe_last = value
        return value

    def resync(self):
        self.resyncs += 1
        failure = None
        for attempt in range(RESYNC_ATTEMPTS):
            self.transport.link_drop()
            self.discarded_bytes += self.transport.discard_input()
            value = self._next_probe()
            try:
                self._execute(REG_WRITE, struct.pack("<HI", SCRATCH, value), 0, None, recover=False)
                payload = self._execute(REG_READ, struct.pack("<H", SCRATCH), 4, None, recover=False)
            except (ReplyTimeout, MalformedReply, StatusError) as error:
                failure = str(error)
                self._note("probe %d failed: %s" % (attempt + 1, failure))
                continue
            read = struct.unpack("<I", payload)[0]
            if read == value:
                self._note("link proven with SCRATCH 0x%08X" % value)
                return
            failure = "SCRATCH read 0x%08X after writing 0x%08X" % (read, value)
            self._note("probe %d failed: %s" % (attempt + 1, failure))
        raise LinkError("resynchronization failed %d times, last: %s" % (RESYNC_ATTEMPTS, failure))
