# ============================================================================
# trace_decode.py : trace records to text lines
# ============================================================================

import re
from collections import namedtuple

from .errors import TraceFormatError

RECORD_BYTES = 8

KIND_REQUEST  = 0
KIND_RESPONSE = 1
KIND_PORT     = 2
KIND_CONFIG   = 3
KIND_SWEEP    = 4
KIND_RESTART  = 5
KIND_GAP      = 6
KIND_FILL     = 7

KIND_NAMES = ("REQUEST", "RESPONSE", "PORT", "CONFIG", "SWEEP", "RESTART", "GAP", "FILL")

OUTCOME_NAMES = {
    KIND_REQUEST:  ("HIT", "NEW", "NEW_STASH", "INSERT_FAIL", "SPILL", "MOVE", "REPIN", "NO_WORKER",
                    "PINNED_FULL", "QUOTA"),
    KIND_RESPONSE: ("COUNTED", "STALE_GEN", "NO_SESSION", "OLD_PIN"),
    KIND_PORT:     ("DOWN", "UP", "DOWN_OVERLOADED", "UP_OVERLOADED"),
    KIND_CONFIG:   ("REGISTER_WRITE", "TABLE_WRITE"),
    KIND_SWEEP:    (None, "LOST_COUNT", "UNCORRECTABLE", "LOST_COUNT_UNCORRECTABLE"),
    KIND_RESTART:  ("RESTART",),
    KIND_GAP:      ("GAP",),
    KIND_FILL:     ("FILL",),
}

Record = namedtuple("Record", "timestamp kind outcome port worker generation pin_epoch corrected uncorrectable "
                              "digest kind_name outcome_name")


def kind_of(value):
    return (value >> 36) & 0xF


def decode(value):
    kind = kind_of(value)
    outcome = (value >> 32) & 0xF
    kind_name = KIND_NAMES[kind] if kind < len(KIND_NAMES) else "KIND_%d" % kind
    names = OUTCOME_NAMES.get(kind, ())
    outcome_name = names[outcome] if outcome < len(names) and names[outcome] else "CODE_%d" % outcome
    return Record(timestamp=(value >> 40) & 0xFFFFFF, kind=kind, outcome=outcome, port=(value >> 29) & 0x7,
                  worker=(value >> 23) & 0x3F, generation=(value >> 20) & 0x7, pin_epoch=(value >> 18) & 0x3,
                  corrected=(value >> 16) & 1, uncorrectable=(value >> 17) & 1, digest=value & 0xFFFF,
                  kind_name=kind_name, outcome_name=outcome_name)


def format_line(index, value):
    record = decode(value)
    return ("%d raw=%016x timestamp=%d kind=%s outcome=%s port=%d worker=%d generation=%d pin_epoch=%d "
            "corrected=%d uncorrectable=%d digest=0x%04x"
            % (index, value, record.timestamp, record.kind_name, record.outcome_name, record.port, record.worker,
               record.generation, record.pin_epoch, record.corrected, record.uncorrectable, record.digest))


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def records_of(data):
    if len(data) % RECORD_BYTES:
        raise TraceFormatError("%d bytes are not a whole number of 8-byte records" % len(data))
    return [int.from_bytes(data[offset:offset + RECORD_BYTES], "little")
            for offset in range(0, len(data), RECORD_BYTES)]


def read_raw(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise TraceFormatError("cannot read %s: %s" % (path, error)) from None
    try:
        return records_of(data)
    except TraceFormatError as error:
        raise TraceFormatError("%s: %s" % (path, error)) from None


def read_hex(path):
    records = []
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise TraceFormatError("cannot read %s: %s" % (path, error)) from None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if not re.fullmatch(r"(0[xX])?[0-9a-fA-F]{1,16}", text):
            raise TraceFormatError("%s line %d: %r is not a 64-bit hexadecimal record" % (path, number, text))
        records.append(int(text, 16))
    return records


def write_decoded(records, path, source):
    with open(path, "w") as handle:
        handle.write("# trace records decoded from %s\n" % source)
        handle.write("# records %d\n" % len(records))
        for index, value in enumerate(records):
            handle.write(format_line(index, value) + "\n")
