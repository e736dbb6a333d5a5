# ============================================================================
# __init__.py : host tool of the RPC dispatch switch
# ============================================================================

from .errors import (BadLength, CaptureLost, CaptureNotEnded, CheckFailed, EngineNotRunning, HostError,
                     LinkError, MalformedReply, NotBuilt, ReplyTimeout, StatusError, TraceBusy, TraceFormatError,
                     TransportClosed, TransportError, UnknownOpcode, UsageError, WaitTimeout)
