# ============================================================================
# toolrun.py : the host tool's command line against a bench, and its output
# ============================================================================

import os
import re
import subprocess
import sys

# ============================================================================
# Register addresses of the specification, typed in for the tests
# ============================================================================
PORT_COUNTERS = ["RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_CUT", "RX_RPC", "RX_OTHER",
                 "DROP_NOT_RPC", "DROP_NO_WORKER", "DROP_PORT_DOWN", "DROP_HEADROOM", "DROP_RESET",
                 "TX_FRAMES", "TX_BYTES", "PAUSE_SENT", "PAUSE_RECEIVED"]
ENGINE_COUNTERS = ["REQUESTS", "RESPONSES", "HITS", "INSERTS", "INSERTS_STASH", "INSERT_FAILS", "SPILLS",
                   "MOVES", "REPINS", "NO_WORKER", "STALE_RESPONSES", "OLD_PIN_RESPONSES",
                   "NO_SESSION_RESPONSES", "EVICTIONS", "LOST_COUNTS", "ECC_CORRECTED", "ECC_UNCORRECTABLE",
                   "MOVER_STEPS", "PORT_EVENTS", "SWEEP_PASSES"]
HOST_COUNTERS = {"TRACE_LOST": 0x0389, "TRACE_GAPS": 0x038A, "HOST_ERRORS": 0x0008, "HOST_TIMEOUTS": 0x0009}


def counter_address(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        base, index = match.group(1), int(match.group(2))
        if base in PORT_COUNTERS:
            return 0x0110 + 0x20 * index + PORT_COUNTERS.index(base)
        if base == "QUOTA_REFUSED":
            return 0x0424 + index
        if base == "SESSIONS":
            return 0x05C8 + index
    if name in ENGINE_COUNTERS:
        return 0x0410 + ENGINE_COUNTERS.index(name)
    return HOST_COUNTERS.get(name)


def bench_name(name):
    """The bench's name in its counts line for a counter of the tool."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match and match.group(1) in PORT_COUNTERS:
        return f"p{match.group(2)}.{match.group(1)}"
    return name


# ============================================================================
# Entry fields of the specification, section 5.1
# ============================================================================
def entry_fields(data):
    return {
        "valid":      data >> 99 & 1,
        "key":        data >> 35 & (1 << 64) - 1,
        "worker":     data >> 29 & 0x3F,
        "generation": data >> 26 & 0x7,
        "client":     data >> 23 & 0x7,
        "pin_epoch":  data >> 21 & 0x3,
        "current":    data >> 14 & 0x7F,
        "older":      data >> 7 & 0x7F,
        "age":        data & 0x7F,
    }


# ============================================================================
# Command line
# ============================================================================
class ToolResult:

    def __init__(self, command, code, stdout, stderr):
        self.command = command
        self.code = code
        self.stdout = stdout
        self.stderr = stderr
        self.lines = [line for line in stdout.splitlines() if line.strip()]

    def __repr__(self):
        return f"rpchost {' '.join(self.command)}: exit {self.code}\n{self.stdout}{self.stderr}"


def run_tool(bench, *arguments, timeout=600, extra=()):
    command = ["--sim", bench.usb_path, "--control", bench.control_path, *extra, *arguments]
    environment = dict(os.environ)
    process = subprocess.run([sys.executable, "-m", "rpchost", *command], capture_output=True, text=True,
                             timeout=timeout, env=environment)
    return ToolResult(command, process.returncode, process.stdout, process.stderr)


def key_values(line):
    """field=value pairs of an output line, values as integers where they are numbers."""
    values = {}
    for word in line.split():
        if "=" not in word:
            continue
        name, value = word.split("=", 1)
        try:
            values[name] = int(value, 0)
        except ValueError:
            values[name] = value
    return values


def counter_lines(result):
    """NAME VALUE [DELTA TOTAL] lines, grouped by sample."""
    samples = [{}]
    for line in result.lines:
        if line.startswith("# sample"):
            if samples[-1]:
                samples.append({})
            continue
        words = line.split()
        if len(words) in (2, 4) and re.fullmatch(r"[A-Z_]+(\[\d+\])?", words[0]):
            samples[-1][words[0]] = [int(w) for w in words[1:]]
    return samples
