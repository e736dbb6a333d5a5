# ============================================================================
# trace_reference.py : trace record fields and names, typed in for the tests
# ============================================================================

KIND_NAMES = ["REQUEST", "RESPONSE", "PORT", "CONFIG", "SWEEP", "RESTART", "GAP", "FILL"]

OUTCOME_NAMES = {
    0: ["HIT", "NEW", "NEW_STASH", "INSERT_FAIL", "SPILL", "MOVE", "REPIN", "NO_WORKER", "PINNED_FULL", "QUOTA"],
    1: ["COUNTED", "STALE_GEN", "NO_SESSION", "OLD_PIN"],
    2: ["DOWN", "UP", "DOWN_OVERLOADED", "UP_OVERLOADED"],
    3: ["REGISTER_WRITE", "TABLE_WRITE"],
    4: [None, "LOST_COUNT", "UNCORRECTABLE", "LOST_COUNT_UNCORRECTABLE"],
    5: ["RESTART"],
    6: ["GAP"],
    7: ["FILL"],
}


def fields(value):
    return {
        "timestamp":     value >> 40 & 0xFFFFFF,
        "kind":          value >> 36 & 0xF,
        "outcome":       value >> 32 & 0xF,
        "port":          value >> 29 & 0x7,
        "worker":        value >> 23 & 0x3F,
        "generation":    value >> 20 & 0x7,
        "pin_epoch":     value >> 18 & 0x3,
        "uncorrectable": value >> 17 & 1,
        "corrected":     value >> 16 & 1,
        "digest":        value & 0xFFFF,
    }


def kind_name(kind):
    return KIND_NAMES[kind] if kind < len(KIND_NAMES) else f"KIND_{kind}"


def outcome_name(kind, outcome):
    names = OUTCOME_NAMES.get(kind, [])
    if outcome < len(names) and names[outcome] is not None:
        return names[outcome]
    return f"CODE_{outcome}"


def line(index, value):
    f = fields(value)
    return (f"{index} raw={value:016x} timestamp={f['timestamp']} kind={kind_name(f['kind'])} "
            f"outcome={outcome_name(f['kind'], f['outcome'])} port={f['port']} worker={f['worker']} "
            f"generation={f['generation']} pin_epoch={f['pin_epoch']} corrected={f['corrected']} "
            f"uncorrectable={f['uncorrectable']} digest=0x{f['digest']:04x}")


def record_lines(path):
    """Record lines of a decoded file, comment lines left out."""
    with open(path) as handle:
        return [text.rstrip("\n") for text in handle if text.strip() and not text.startswith("#")]


def raw_records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    return [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]


def find_run(records, model):
    """Index in the model's stream at which the records appear in order, or -1.
    A record that occurs twice in the stream is taken at the first place that
    the whole run fits."""
    if not records:
        return -1
    places = {}
    for index, value in enumerate(model):
        places.setdefault(value, []).append(index)
    for start in places.get(records[0], []):
        if model[start:start + len(records)] == records:
            return start
    return -1


def match_with_gaps(records, model):
    """Checks a readout that may hold gap records against the model's stream.
    Every record must follow the one before it in the stream, after the
    number of records that a gap record between them gives as lost. Returns
    the faults, the records lost and the gap records."""
    places = {}
    for index, value in enumerate(model):
        places.setdefault(value, []).append(index)
    faults = []
    lost = 0
    gaps = 0
    expected = None
    skip = 0
    for number, value in enumerate(records):
        kind = value >> 36 & 0xF
        if kind == 6:
            gaps += 1
            skip = value & 0xFFFF
            lost += skip
            continue
        if expected is None:
            candidates = places.get(value, [])
            if not candidates:
                faults.append(f"record {number} {value:016x} is not in the model's stream")
                continue
            expected = candidates[0]
        else:
            expected += skip
        if expected >= len(model) or model[expected] != value:
            faults.append(f"record {number} {value:016x} is not model record {expected}")
            later = [i for i in places.get(value, []) if i > expected - skip]
            expected = later[0] if later else expected
        expected += 1
        skip = 0
    return faults, lost, gaps
