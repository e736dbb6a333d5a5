# ============================================================================
# scripted.py : scripted byte streams standing in for the switch
# ============================================================================

import os

from rpchost.errors import TransportClosed

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "host_streams")


class ScriptError(AssertionError):
    pass


def parse_bytes(words):
    data = bytearray()
    for word in words:
        word = word.replace("_", "")
        if len(word) % 2:
            raise ScriptError(f"odd hex word {word!r}")
        data += bytes.fromhex(word)
    return bytes(data)


def load(name):
    """Steps of a stream file: (directive, bytes), comments and blanks left out."""
    steps = []
    with open(os.path.join(CASES, name + ".stream")) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            directive = words[0]
            if directive not in ("host", "switch", "timeout", "after_timeout", "drop", "late", "settle", "close"):
                raise ScriptError(f"{name}.stream line {number}: unknown directive {directive}")
            steps.append((directive, parse_bytes(words[1:]), number))
    return steps


class ScriptedTransport:
    """A transport that checks every byte the tool writes against the script
    and answers with the script's bytes.

    host          bytes the tool must write next
    switch        bytes that arrive once the host bytes before them are written
    timeout       nothing arrives, the tool must wait out its time-out
    after_timeout bytes that arrive once the tool has seen a read come back empty
    drop          the tool must cut the link here, unread bytes are lost
    late          bytes that arrive just after the drop, before the next write
    settle        the tool must wait for the switch here
    close         the other end closes the stream
    """

    timeout = 0.02
    wait_limit = 0.5
    poll_interval = 0.0

    def __init__(self, steps, name="stream"):
        self.steps = list(steps)
        self.name = name
        self.position = 0
        self.pending = bytearray()
        self.arrived = bytearray()
        self.written = bytearray()
        self.closed = False
        self.link_drops = 0
        self.settles = 0
        self.discarded = 0
        self.empty_reads = 0
        self.problems = []
        self._release()

    # ------------------------------------------------------------------------
    # Script position
    # ------------------------------------------------------------------------
    def _current(self):
        return self.steps[self.position] if self.position < len(self.steps) else (None, b"", 0)

    def _fail(self, text):
        directive, _, line = self._current()
        problem = f"{self.name} line {line} ({directive}): {text}"
        self.problems.append(problem)
        raise ScriptError(problem)

    # Bytes of switch steps are released until the next step that waits for
    # the tool.
    def _release(self):
        while self.position < len(self.steps):
            directive, data, _ = self.steps[self.position]
            if directive == "switch":
                self.arrived += data
            elif directive == "close":
                self.closed = True
            else:
                return
            self.position += 1

    def finished(self):
        return self.position >= len(self.steps)

    def remaining(self):
        return [f"line {line} {directive}" for directive, _, line in self.steps[self.position:]]

    # ------------------------------------------------------------------------
    # Transport
    # ------------------------------------------------------------------------
    def write(self, data):
        if self.closed:
            raise TransportClosed(f"{self.name}: stream closed")
        self.written += data
        self.pending += data
        while self.pending:
            directive, expected, _ = self._current()
            if directive != "host":
                self._fail(f"tool wrote {bytes(self.pending).hex(' ')} where the script has no host bytes")
            taken = min(len(self.pending), len(expected))
            if bytes(self.pending[:taken]) != expected[:taken]:
                self._fail(f"tool wrote {bytes(self.pending[:taken]).hex(' ')}, script expects "
                           f"{expected[:taken].hex(' ')}")
            if taken < len(expected):
                self.steps[self.position] = ("host", expected[taken:], self.steps[self.position][2])
                del self.pending[:taken]
                return
            del self.pending[:taken]
            self.position += 1
            self._release()

    def read(self, count, timeout):
        if self.arrived:
            data = bytes(self.arrived[:count])
            del self.arrived[:count]
            return data
        if self.closed:
            raise TransportClosed(f"{self.name}: stream closed")
        self.empty_reads += 1
        directive, data, _ = self._current()
        if directive == "timeout":
            self.position += 1
            self._release()
            directive, data, _ = self._current()
        if directive == "after_timeout":
            self.arrived += data
            self.position += 1
            self._release()
        return b""

    def link_drop(self):
        if self.closed:
            raise TransportClosed(f"{self.name}: stream closed")
        directive, _, _ = self._current()
        if directive == "timeout":
            self.position += 1
            directive, _, _ = self._current()
        if directive != "drop":
            self._fail("tool cut the link where the script does not")
        self.link_drops += 1
        self.arrived.clear()
        self.position += 1
        while self._current()[0] == "late":
            self.arrived += self._current()[1]
            self.position += 1
        self._release()

    def settle(self):
        directive, _, _ = self._current()
        if directive != "settle":
            self._fail("tool waited for the switch where the script does not")
        self.settles += 1
        self.position += 1
        self._release()

    def discard_input(self):
        count = len(self.arrived)
        self.discarded += count
        self.arrived.clear()
        return count

    def close(self):
        self.closed = True
