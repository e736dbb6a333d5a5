# ============================================================================
# socket_switch.py : an emulated switch behind simulation sockets
# ============================================================================

import contextlib
import io
import os
import select
import socket
import tempfile
import threading

from rpchost import cli


class SocketSwitch:
    """Serves an EmulatedSwitch on a byte socket and a control socket as the
    testbench does, so that the command line runs against it in-process.
    The simulation time advances by 100 us at every 'time' command."""

    def __init__(self, far_end):
        self.far_end = far_end
        self.temporary = tempfile.TemporaryDirectory(prefix="rpchost_sockets_")
        self.usb_path = os.path.join(self.temporary.name, "usb.sock")
        self.control_path = os.path.join(self.temporary.name, "control.sock")
        self.listeners = []
        for path in (self.usb_path, self.control_path):
            listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
            listener.bind(path)
            listener.listen(4)
            self.listeners.append(listener)
        self.now_ns = 0
        self.running = True
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def serve(self):
        usb_listener, control_listener = self.listeners
        usb = None
        controls = {}
        while self.running:
            # The open USB connection comes first, so that its end is seen
            # before a connection of the next run that the same wait found.
            readable = ([usb] if usb else []) + [usb_listener, control_listener] + list(controls)
            ready, _, _ = select.select(readable, [], [], 0.01)
            for item in ready:
                if item is usb_listener:
                    connection, _ = usb_listener.accept()
                    if usb is None:
                        usb = connection
                    else:
                        connection.close()
                elif item is control_listener:
                    connection, _ = control_listener.accept()
                    controls[connection] = b""
                elif item is usb:
                    data = usb.recv(65536)
                    if not data:
                        usb.close()
                        usb = None
                        continue
                    self.far_end.write(data)
                else:
                    data = item.recv(4096)
                    if not data:
                        item.close()
                        del controls[item]
                        continue
                    controls[item] += data
                    while b"\n" in controls[item]:
                        line, controls[item] = controls[item].split(b"\n", 1)
                        item.sendall(self.control(line.decode().strip()).encode() + b"\n")
            if usb is not None and self.far_end.output:
                usb.sendall(bytes(self.far_end.output))
                self.far_end.output.clear()
        for connection in list(controls) + ([usb] if usb else []):
            connection.close()

    def control(self, line):
        if line == "link_drop":
            self.far_end.link_drop()
            return "ok"
        if line == "time":
            self.now_ns += 100_000
            return f"ok {self.now_ns}"
        return f"error unknown command {line}"

    def run(self, *arguments):
        """Runs the command line and returns its exit code, output and errors."""
        output = io.StringIO()
        errors = io.StringIO()
        with contextlib.redirect_stdout(output), contextlib.redirect_stderr(errors):
            try:
                code = cli.main(["--sim", self.usb_path, "--control", self.control_path, *arguments])
            except SystemExit as exit:
                code = exit.code
        return code, output.getvalue(), errors.getvalue()

    def close(self):
        self.running = False
        self.thread.join()
        for listener in self.listeners:
            listener.close()
        self.temporary.cleanup()
