# ============================================================================
# errors.py : exceptions of the host tool
# ============================================================================

STATUS_NAMES = {
    0: "DONE",
    1: "UNKNOWN_OPCODE",
    2: "BAD_LENGTH",
    3: "NO_ENGINE",
    4: "NOT_BUILT",
    5: "TRACE_BUSY",
}

STATUS_TEXT = {
    1: "unknown opcode",
    2: "bad length or location, or a readout span past TRACE_KEPT",
    3: "engine not running, or no answer within 100 us",
    4: "not built, no trace unit in this build",
    5: "trace busy: capture running or ending, arm waiting, or SDRAM not ready",
}


class HostError(Exception):
    exit_code = 1


# ----------------------------------------------------------------------------
# Reply status
# ----------------------------------------------------------------------------
class StatusError(HostError):
    exit_code = 1

    def __init__(self, status, opcode, message=None):
        self.status = status
        self.opcode = opcode
        self.name = STATUS_NAMES.get(status, "STATUS_%d" % status)
        text = message or STATUS_TEXT.get(status, "")
        super().__init__("status %d %s (opcode 0x%02X): %s" % (status, self.name, opcode, text))


class UnknownOpcode(StatusError):
    pass


class BadLength(StatusError):
    pass


class EngineNotRunning(StatusError):
    pass


class NotBuilt(StatusError):
    pass


class TraceBusy(StatusError):
    pass


STATUS_ERRORS = {
    1: UnknownOpcode,
    2: BadLength,
    3: EngineNotRunning,
    4: NotBuilt,
    5: TraceBusy,
}


def status_error(status, opcode):
    return STATUS_ERRORS.get(status, StatusError)(status, opcode)


# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------
class ReplyTimeout(HostError):
    exit_code = 3

    def __init__(self, message, cut=False, received=b""):
        self.cut = cut
        self.received = bytes(received)
        super().__init__(message)


class MalformedReply(HostError):
    exit_code = 3


class LinkError(HostError):
    exit_code = 4


class TransportError(HostError):
    exit_code = 4


class TransportClosed(TransportError):
    exit_code = 4


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
class CaptureNotEnded(HostError):
    exit_code = 1


class CaptureLost(HostError):
    exit_code = 5


class WaitTimeout(HostError):
    exit_code = 6


class CheckFailed(HostError):
    exit_code = 6


class TraceFormatError(HostError):
    exit_code = 1


class UsageError(HostError):
    exit_code = 2
