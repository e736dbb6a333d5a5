# ============================================================================
# simbench.py : top-level bench in socket mode, started for a test
# ============================================================================

import os
import socket
import subprocess
import tempfile
import time

BINARY = os.environ.get("TOP_TB_BIN", "build/top_tb/obj/Vtop_tb")

# A bench takes about 40 s of wall time for its own bring-up at line rate
START_TIMEOUT = float(os.environ.get("SIM_START_TIMEOUT", "300"))
CONTROL_TIMEOUT = float(os.environ.get("SIM_CONTROL_TIMEOUT", "300"))


class BenchError(Exception):
    pass


class SimBench:
    """One run of the top-level bench serving the USB and control sockets."""

    def __init__(self, scenario="line_rate_64", seed=1, rate=100, log_dir=None, plusargs=()):
        self.directory = tempfile.mkdtemp(prefix="rpcsim_", dir=log_dir or tempfile.gettempdir())
        self.usb_path = os.path.join(self.directory, "usb.sock")
        self.control_path = os.path.join(self.directory, "control.sock")
        self.log_path = os.path.join(self.directory, "bench.log")
        self.scenario = scenario
        command = [BINARY, f"+scenario={scenario}", f"+seed={seed}", f"+socket_rate={rate}",
                   f"+usb_socket={self.usb_path}", f"+usb_control={self.control_path}",
                   "+verilator+error+limit+1000000", "+time_limit_ms=200"]
        command += [f"+{p}" for p in plusargs]
        if not os.access(BINARY, os.X_OK):
            raise BenchError(f"no bench binary {BINARY}")
        self.log = open(self.log_path, "w")
        self.process = subprocess.Popen(command, stdout=self.log, stderr=subprocess.STDOUT)
        self.control_socket = None
        self.verdict = None
        self._wait_ready()

    def _wait_ready(self):
        start = time.time()
        while not (os.path.exists(self.usb_path) and os.path.exists(self.control_path)):
            if self.process.poll() is not None:
                raise BenchError(f"bench ended before serving its sockets, see {self.log_path}")
            if time.time() - start > START_TIMEOUT:
                self.kill()
                raise BenchError(f"bench did not serve its sockets within {START_TIMEOUT:.0f} s")
            time.sleep(0.2)
        self.control_socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.control_socket.connect(self.control_path)
        self.control_socket.settimeout(CONTROL_TIMEOUT)
        self.control_buffer = b""

    def control(self, line):
        """Sends one control command and returns its reply without the 'ok'."""
        self.control_socket.sendall(line.encode() + b"\n")
        while b"\n" not in self.control_buffer:
            try:
                data = self.control_socket.recv(65536)
            except socket.timeout:
                raise BenchError(f"no reply to control command {line!r} within {CONTROL_TIMEOUT:.0f} s")
            if not data:
                raise BenchError(f"control socket closed during {line!r}")
            self.control_buffer += data
        reply, self.control_buffer = self.control_buffer.split(b"\n", 1)
        reply = reply.decode()
        if not reply.startswith("ok"):
            raise BenchError(f"control command {line!r}: {reply}")
        return reply[2:].strip()

    def counts(self):
        return {name: int(value) for name, value in
                (item.split("=") for item in self.control("counts").split())}

    def reads(self):
        """Register reads since the last call: (address, value, low, high)."""
        entries = []
        for item in self.control("reads").split():
            address, value, low, high = item.split(":")
            entries.append((int(address, 16), int(value), int(low), int(high)))
        return entries

    def trace_model(self):
        path = os.path.join(self.directory, f"model_{time.time_ns()}.txt")
        self.control(f"trace_model {path}")
        with open(path) as handle:
            return [int(line, 16) for line in handle if line.strip()]

    def errors(self):
        return int(self.control("errors"))

    def finish(self, timeout=900):
        """Ends the session. The bench runs its end-of-run checks; returns
        True when it passes."""
        if self.verdict is not None:
            return self.verdict
        try:
            self.control("quit")
        except (BenchError, OSError):
            pass
        try:
            self.process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            self.kill()
        self.log.close()
        if self.control_socket is not None:
            self.control_socket.close()
        with open(self.log_path, errors="replace") as handle:
            text = handle.read()
        self.verdict = (self.process.returncode == 0 and f"top_tb: PASS {self.scenario}" in text
                        and "%Error" not in text)
        return self.verdict

    def kill(self):
        if self.process.poll() is None:
            self.process.kill()
            self.process.wait()

    def log_errors(self, count=5):
        with open(self.log_path, errors="replace") as handle:
            text = handle.read().splitlines()
        return [line for line in text if "ERROR" in line or "%Error" in line][:count]
