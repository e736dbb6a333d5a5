# ============================================================================
# transport.py : byte streams to the board bridge and the testbench
# ============================================================================

import re
import select
import socket
import time

from .errors import TransportClosed, TransportError

BOARD_URL = "ftdi://ftdi:232h/1"


# ============================================================================
# Simulation
# ============================================================================
class SimTransport:
    timeout = 120.0
    wait_limit = 1800.0
    poll_interval = 0.0
    settle_ns = 50_000

    def __init__(self, socket_path, control_path, timeout=None):
        if timeout is not None:
            self.timeout = timeout
        self._data = self._connect(socket_path)
        try:
            self._control = self._connect(control_path)
        except TransportError:
            self._data.close()
            raise
        self._control_buffer = b""

    @staticmethod
    def _connect(path):
        connection = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        try:
            connection.connect(path)
        except OSError as error:
            connection.close()
            raise TransportError("cannot connect to the simulation socket %s: %s" % (path, error)) from None
        return connection

    # ------------------------------------------------------------------------
    # Byte stream
    # ------------------------------------------------------------------------
    def write(self, data):
        try:
            self._data.sendall(bytes(data))
        except OSError as error:
            raise TransportClosed("simulation socket closed on write: %s" % error) from None

    def read(self, count, timeout):
        try:
            ready, _, _ = select.select([self._data], [], [], max(timeout, 0.0))
            if not ready:
                return b""
            data = self._data.recv(count)
        except OSError as error:
            raise TransportClosed("simulation socket closed on read: %s" % error) from None
        if not data:
            raise TransportClosed("simulation socket closed by the testbench")
        return data

    def discard_input(self):
        discarded = 0
        while True:
            try:
                ready, _, _ = select.select([self._data], [], [], 0)
                if not ready:
                    return discarded
                data = self._data.recv(65536)
            except OSError as error:
                raise TransportClosed("simulation socket closed on read: %s" % error) from None
            if not data:
                raise TransportClosed("simulation socket closed by the testbench")
            discarded += len(data)

    # ------------------------------------------------------------------------
    # Control socket
    # ------------------------------------------------------------------------
    def control(self, line):
        deadline = time.monotonic() + self.timeout
        try:
            self._control.sendall(line.encode("ascii") + b"\n")
            while b"\n" not in self._control_buffer:
                ready, _, _ = select.select([self._control], [], [], max(deadline - time.monotonic(), 0.0))
                if not ready:
                    raise TransportError("control command %r not answered within %.3g s" % (line, self.timeout))
                data = self._control.recv(4096)
                if not data:
                    raise TransportClosed("control socket closed by the testbench")
                self._control_buffer += data
        except OSError as error:
            raise TransportClosed("control socket closed: %s" % error) from None
        reply, self._control_buffer = self._control_buffer.split(b"\n", 1)
        reply = reply.decode("ascii", "replace").strip()
        if not reply.startswith("ok"):
            raise TransportError("control command %r answered %r" % (line, reply))
        return reply

    def simulation_time(self):
        reply = self.control("time")
        number = re.search(r"[-+]?\d+(\.\d+)?", reply[2:])
        if number is None:
            raise TransportError("control command 'time' answered %r" % reply)
        return float(number.group(0))

    def link_drop(self):
        self.control("link_drop")

    def settle(self):
        until = self.simulation_time() + self.settle_ns
        while self.simulation_time() < until:
            time.sleep(0.01)

    def close(self):
        for connection in (self._data, self._control):
            try:
                connection.close()
            except OSError:
                pass


# ============================================================================
# Board
# ============================================================================
class BoardTransport:
    timeout = 1.0
    wait_limit = 2.0
    poll_interval = 0.001
    reset_time = 0.01

    def __init__(self, url=BOARD_URL, timeout=None):
        if timeout is not None:
            self.timeout = timeout
        try:
            from pyftdi.ftdi import Ftdi
        except ImportError:
            raise TransportError("the board transport needs the Python package pyftdi, "
                                 "which is not installed (pip install pyftdi)") from None
        self._mode = Ftdi.BitMode
        self._ftdi = Ftdi()
        try:
            self._ftdi.open_from_url(url)
            self._ftdi.set_latency_timer(2)
            self._ftdi.set_flowctrl("hw")
            self._ftdi.set_bitmode(0xFF, self._mode.SYNCFF)
            self._ftdi.purge_buffers()
        except Exception as error:
            raise TransportError("cannot open the bridge at %s: %s" % (url, error)) from None

    def write(self, data):
        try:
            self._ftdi.write_data(bytes(data))
        except Exception as error:
            raise TransportClosed("bridge write failed: %s" % error) from None

    def read(self, count, timeout):
        deadline = time.monotonic() + timeout
        while True:
            try:
                data = self._ftdi.read_data_bytes(count, attempt=1)
            except Exception as error:
                raise TransportClosed("bridge read failed: %s" % error) from None
            if data:
                return bytes(data)
            if time.monotonic() >= deadline:
                return b""
            time.sleep(0.0002)

    def discard_input(self):
        discarded = 0
        while True:
            data = self.read(65536, 0.05)
            if not data:
                return discarded
            discarded += len(data)

    # The bridge's reset mode stops CLKOUT, so the switch's clock monitor
    # resets the USB domain and both switch FIFOs are flushed.
    def link_drop(self):
        try:
            self._ftdi.set_bitmode(0x00, self._mode.RESET)
            time.sleep(self.reset_time)
            self._ftdi.purge_buffers()
            self._ftdi.set_bitmode(0xFF, self._mode.SYNCFF)
        except Exception as error:
            raise TransportClosed("bridge reset failed: %s" % error) from None
        time.sleep(self.reset_time)

    def settle(self):
        time.sleep(self.reset_time)

    def close(self):
        try:
            self._ftdi.close()
        except Exception:
            pass
