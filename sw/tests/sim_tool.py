# ============================================================================
# sim_tool.py : host tool against the simulated switch
# ============================================================================

import os
import socket
import subprocess
import sys
import time
import unittest

import rpchost
from rpchost.protocol import Protocol
from rpchost.transport import SimTransport

import trace_reference
from simbench import SimBench
from toolrun import (ENGINE_COUNTERS, PORT_COUNTERS, bench_name, counter_address, counter_lines,
                     entry_fields, key_values, run_tool)

SEED = int(os.environ.get("SIM_SEED", "1"))
LOG_DIR = os.environ.get("SIM_LOG_DIR", "build/host_tool/sim")
ID_VALUE = 0x52505357

# Exit codes of the command line
EXIT_STATUS = 1
EXIT_TRANSPORT = 4
EXIT_CAPTURE_LOST = 5


def wait_sim(bench, microseconds):
    until = int(bench.control("time")) + microseconds * 1000
    while int(bench.control("time")) < until:
        time.sleep(0.2)


class BenchCase(unittest.TestCase):
    scenario = "line_rate_64"
    rate = 50

    @classmethod
    def setUpClass(cls):
        os.makedirs(LOG_DIR, exist_ok=True)
        cls.bench = SimBench(cls.scenario, seed=SEED, rate=cls.rate, log_dir=LOG_DIR)

    @classmethod
    def tearDownClass(cls):
        if not cls.bench.finish():
            raise AssertionError(f"bench failed its own checks, log {cls.bench.log_path}: "
                                 f"{cls.bench.log_errors()}")

    def tool(self, *arguments, code=0, **options):
        result = run_tool(self.bench, *arguments, **options)
        if code is not None:
            self.assertEqual(result.code, code, repr(result))
        return result

    def assertBenchClean(self):
        self.assertEqual(self.bench.errors(), 0, f"bench errors, log {self.bench.log_path}: "
                                                 f"{self.bench.log_errors()}")

    def path(self, name):
        return os.path.join(self.bench.directory, name)


# ============================================================================
# Bring-up, settings, counters and table
# ============================================================================
class SimSettings(BenchCase):

    # DR-20
    def test_1_bringup_with_seeds_and_engine_reset(self):
        seeds = {"HASH_SEED0": 0x13579BDF, "HASH_SEED1": 0x2468ACE0, "DRAW_SEED": 0x0F1E2D3C}
        result = self.tool("bringup", "--hash-seed0", hex(seeds["HASH_SEED0"]), "--hash-seed1",
                           hex(seeds["HASH_SEED1"]), "--draw-seed", hex(seeds["DRAW_SEED"]), "--engine-reset")
        self.assertTrue(result.lines[-1].startswith("bringup done, ports up 0xFF"), repr(result))
        result = self.tool("reg", "read", *seeds, "ENGINE_STATUS")
        values = {line.split()[0]: int(line.split()[2], 16) for line in result.lines}
        for name, value in seeds.items():
            self.assertEqual(values[name], value)
        self.assertEqual(values["ENGINE_STATUS"] & 1, 1)
        self.assertBenchClean()

    def test_2_identify_with_sequence_wrap(self):
        result = self.tool("--sequence", "254", "identify")
        values = {line.split()[0]: line.split() for line in result.lines}
        self.assertEqual(int(values["ID"][2], 16), ID_VALUE)
        self.assertEqual(int(values["VERSION"][2], 16) >> 16, 2)
        self.assertEqual(int(values["ENGINE_ID"][2], 16), 0x454E4731)

    def test_3_workers(self):
        self.tool("worker", "set", "3", "--disable")
        self.tool("worker", "set", "9", "--port", "1", "--weight", "4")
        result = self.tool("worker", "show", "3", "9")
        shown = {int(line.split()[1]): key_values(line) for line in result.lines if line.startswith("worker ")}
        self.assertEqual((shown[3]["enabled"], shown[3]["port"], shown[3]["weight"]), (0, 0, 1))
        self.assertEqual((shown[9]["enabled"], shown[9]["port"], shown[9]["weight"]), (1, 1, 4))
        reads = {address: value for address, value, _, _ in self.bench.reads()}
        self.assertEqual(reads[0x0503] & 0xF71, 0x100)
        self.assertEqual(reads[0x0509] & 0xF71, 0x411)
        self.tool("worker", "set", "3", "--enable")
        self.assertBenchClean()

    def test_4_quota_and_threshold(self):
        self.tool("quota", "set", "2", "100")
        result = self.tool("quota", "show")
        ports = {int(line.split()[1]): key_values(line) for line in result.lines if line.startswith("port ")}
        self.assertEqual(ports[2]["quota"], 100)
        self.assertEqual(ports[0]["quota"], 32767)
        reads = {address: value for address, value, _, _ in self.bench.reads()}
        for port in range(8):
            self.assertEqual(ports[port]["sessions"], reads[0x05C8 + port])
        result = self.tool("threshold", "set", "80")
        self.assertEqual(int(result.lines[-1].split()[2], 16), 80)
        self.tool("quota", "set", "2", "32767")
        self.assertBenchClean()

    def test_5_counters_against_the_bench(self):
        self.bench.reads()

        # in traffic, every value as the switch answered it
        result = self.tool("counters", "--port", "0", "--port", "5", "--engine", "--host")
        sample = counter_lines(result)[0]
        answered = {address: value for address, value, _, _ in self.bench.reads()}
        self.assertEqual(len(sample), 2 * 16 + len(ENGINE_COUNTERS) + 16 + 4)
        for name, values in sample.items():
            self.assertEqual(values[0], answered[counter_address(name)], name)

        # at rest, every count equal to the bench's own
        self.bench.control("traffic off")
        counts = self.bench.counts()
        result = self.tool("counters")
        sample = counter_lines(result)[0]
        for port in range(8):
            for counter in PORT_COUNTERS:
                name = f"{counter}[{port}]"
                self.assertEqual(sample[name][0], counts[bench_name(name)], name)
        for name in ENGINE_COUNTERS + [f"QUOTA_REFUSED[{p}]" for p in range(8)] + \
                [f"SESSIONS[{p}]" for p in range(8)]:
            self.assertEqual(sample[name][0], counts[name], name)
        self.assertGreater(sample["REQUESTS"][0], 0)
        self.bench.control("traffic on")

        # repeated reads in traffic give the advance modulo 2^32
        result = self.tool("counters", "--port", "1", "--repeat", "2", "--interval", "0")
        first, second = counter_lines(result)[:2]
        for name in first:
            self.assertEqual(first[name][1], 0, name)
            self.assertEqual(second[name][1], (second[name][0] - first[name][0]) % (1 << 32), name)
            self.assertEqual(second[name][2], first[name][2] + second[name][1], name)
        self.assertGreater(second["RX_FRAMES[1]"][1], 0)
        self.assertBenchClean()

    def test_6_table_entry_known_to_the_bench(self):
        row, data, key_index = self.bench.control("table_row 0").split()
        row, data = int(row), int(data, 16)
        self.assertGreaterEqual(int(key_index), 0, "the bench holds a row whose key it never sent")
        self.bench.control("table_reads")
        result = self.tool("table", "read", f"way0:{row}")
        shown = key_values(result.lines[0])
        logged = self.bench.control("table_reads").split()
        self.assertEqual(len(logged), 1)
        location, raw, corrected, uncorrectable, _, _, _ = logged[0].split(":")
        self.assertEqual(int(location, 16), row)
        expected = entry_fields(int(raw, 16))
        self.assertEqual(expected["key"], entry_fields(data)["key"])
        self.assertEqual(shown["check"], "ok")
        for name, value in expected.items():
            self.assertEqual(shown[name], value, name)

        # an empty row of way 1 written and read back, then emptied again
        free = None
        for candidate in range(40, 8192, 97):
            self.bench.control("table_reads")
            if key_values(self.tool("table", "read", f"way1:{candidate}").lines[0])["valid"] == 0:
                free = candidate
                break
        self.assertIsNotNone(free)
        fields = {"valid": 1, "key": 0x0123456789ABCDEF, "worker": 17, "generation": 0, "client": 2,
                  "pin_epoch": 1, "current": 0, "older": 0, "age": 3}
        result = self.tool("table", "write", f"way1:{free}", *[f"{k}={v}" for k, v in fields.items()])
        shown = key_values(result.lines[-1])
        for name, value in fields.items():
            self.assertEqual(shown[name], value, name)
        self.tool("table", "write", f"way1:{free}", "--invalid")
        self.assertBenchClean()

    def test_7_stray_bytes_counted(self):
        before = counter_lines(self.tool("counters", "--host"))[0]["HOST_ERRORS"][0]
        stray = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        stray.connect(self.bench.usb_path)
        stray.sendall(bytes([0x00, 0x13, 0x5A, 0xFF, 0x42]))
        wait_sim(self.bench, 20)
        stray.close()
        after = counter_lines(self.tool("counters", "--host"))[0]["HOST_ERRORS"][0]
        self.assertEqual(after - before, 5)

    # DR-21
    def test_8_soft_reset_of_the_usb_port(self):
        result = self.tool("reset", "usb")
        self.assertEqual(result.lines[-1], "reset usb done")
        result = self.tool("reg", "read", "SCRATCH", "ID")
        self.assertEqual(int(result.lines[-1].split()[2], 16), ID_VALUE)

        transport = SimTransport(self.bench.usb_path, self.bench.control_path)
        protocol = Protocol(transport)
        try:
            protocol.open()
            protocol.reg_write(0x0003, 0x4)
            self.assertEqual(protocol.reg_read(0x0000), ID_VALUE)
            self.assertGreaterEqual(protocol.resyncs, 2)
        finally:
            protocol.close()
        self.assertBenchClean()


# ============================================================================
# Trace capture
# ============================================================================
class TraceCase(BenchCase):
    scenario = "trace_readout"
    rate = 100

    def trace_status(self):
        return key_values(self.tool("reg", "read", "TRACE_STATUS").lines[0])

    def wait_trace(self, name, condition):
        for _ in range(300):
            if condition(self.trace_status()):
                return
            time.sleep(0.5)
        self.fail(f"{name}: trace state {self.trace_status()}")

    def capture(self, name, pre=700, post=300):
        self.tool("trace", "arm", "--ring-log2", "10", "--pre", str(pre), "--post", str(post))
        wait_sim(self.bench, 120)
        self.tool("trace", "trigger")
        self.wait_trace(name, lambda status: status["state"] == 3)


class SimTrace(TraceCase):

    def test_1_wrapped_ring_equal_to_the_model(self):
        self.tool("quota", "set", "1", "0")
        self.tool("trace", "arm", "--ring-log2", "10", "--pre", "700", "--post", "300")

        # during the capture
        transport = SimTransport(self.bench.usb_path, self.bench.control_path)
        protocol = Protocol(transport)
        try:
            protocol.open()
            with self.assertRaises(rpchost.TraceBusy):
                protocol.trace_read(0, 1)
        finally:
            protocol.close()
        result = self.tool("trace", "read", self.path("early.raw"), code=None)
        self.assertEqual(result.code, EXIT_STATUS, repr(result))
        self.assertIn("CaptureNotEnded", result.stderr)

        wait_sim(self.bench, 120)
        self.tool("trace", "trigger")
        self.wait_trace("capture", lambda status: status["state"] == 3)
        raw = self.path("capture.raw")
        decoded = self.path("capture.txt")
        result = self.tool("trace", "read", raw, "--decoded", decoded)
        self.tool("quota", "set", "1", "32767")

        records = trace_reference.raw_records(raw)
        self.assertEqual(len(records), 1000)
        model = self.bench.trace_model()
        start = trace_reference.find_run(records, model)
        self.assertGreaterEqual(start, 0, "the readout is not a run of the model's trace stream")
        lines = trace_reference.record_lines(decoded)
        self.assertEqual(lines, [trace_reference.line(i, r) for i, r in enumerate(records)])
        outcomes = [trace_reference.fields(r)["outcome"] for r in records if trace_reference.fields(r)["kind"] == 0]
        self.assertIn(9, outcomes, "no QUOTA record in the capture")
        print(f"{len(records)} records equal to model records {start} on, {outcomes.count(9)} QUOTA", flush=True)
        self.__class__.kept = records
        self.assertBenchClean()

    # DR-18
    def test_2_readout_cut_by_a_time_out(self):
        records = getattr(self.__class__, "kept", None)
        self.assertIsNotNone(records, "needs the capture of the test before")
        marked = [i for i, r in enumerate(records) if r & 0xFF == 0x5A and 8 <= i < len(records) - 8]
        self.assertTrue(marked, "no kept record with digest low byte 0x5A")
        target = marked[0]
        first = target - 6
        transport = SimTransport(self.bench.usb_path, self.bench.control_path, timeout=10)
        protocol = Protocol(transport)
        try:
            # the probes of the opening pass before the hold is set
            protocol.open()
            self.bench.control(f"hold_after {8 + 8 * 3 + 5}")
            with self.assertRaises(rpchost.ReplyTimeout) as caught:
                protocol.trace_read(first, 12)
            self.assertTrue(caught.exception.cut)
            self.assertEqual(len(caught.exception.received), 8 * 3 + 5)
            self.assertGreaterEqual(protocol.discarded_bytes, 8 * 12 - (8 * 3 + 5))
            self.assertEqual(protocol.reg_read(0x0000), ID_VALUE)
            payload = protocol.trace_read(first, 12)
        finally:
            protocol.close()
        self.assertEqual([int.from_bytes(payload[i:i + 8], "little") for i in range(0, 96, 8)],
                         records[first:first + 12])
        self.assertBenchClean()

    # A held ring writer loses records, which the readout shows as gap records
    def test_3_gap_records(self):
        self.tool("trace", "arm", "--ring-log2", "12", "--pre", "4000", "--post", "96")
        wait_sim(self.bench, 20)
        self.tool("reg", "write", "TRACE_TEST", "1")
        wait_sim(self.bench, 100)
        self.tool("reg", "write", "TRACE_TEST", "0")
        wait_sim(self.bench, 40)
        self.tool("trace", "stop")
        self.wait_trace("gaps", lambda status: status["state"] == 3)
        raw = self.path("gaps.raw")
        decoded = self.path("gaps.txt")
        self.tool("trace", "read", raw, "--decoded", decoded)

        records = trace_reference.raw_records(raw)
        faults, lost, gaps = trace_reference.match_with_gaps(records, self.bench.trace_model())
        self.assertEqual(faults, [])
        self.assertGreater(gaps, 0)
        print(f"{len(records)} records read, {gaps} gap records for {lost} lost", flush=True)
        host = counter_lines(self.tool("counters", "--host"))[0]
        self.assertEqual(host["TRACE_GAPS"][0], gaps)
        self.assertEqual(host["TRACE_LOST"][0], lost)
        self.assertEqual(trace_reference.record_lines(decoded),
                         [trace_reference.line(i, r) for i, r in enumerate(records)])
        self.assertBenchClean()


# ============================================================================
# Readouts cut by a clk_sdram reset (DR-19)
# ============================================================================
# The readout reads 92 bytes of replies before its first chunk, and each
# chunk of 256 records takes 2,056 bytes, header included. Of 1,000 kept
# records the last chunk holds 232. Trace capture reads a chunk from the
# SDRAM in about 11 us, while the first 600 bytes of its reply reach the
# bridge, so a reset 48 bytes into a reply meets the readout of the chunk,
# and one 1,200 bytes into the last reply comes after its last record left
# the SDRAM.
class SimTraceReset(TraceCase):

    def readout_with_reset(self, name, after_bytes, chunk_at_reset, reading):
        self.capture(name)
        self.bench.control(f"sdram_reset after {after_bytes}")
        result = self.tool("trace", "read", self.path(name + ".raw"), "--chunk", "256", code=None)
        self.assertEqual(result.code, EXIT_CAPTURE_LOST, repr(result))
        self.assertIn("CaptureLost", result.stderr)
        print(f"{name}: {result.stderr.strip()}", flush=True)
        info = key_values(self.bench.control("sdram_reset_info"))
        self.assertEqual((info["trace_reads"], info["reading"]), (chunk_at_reset, reading),
                         "the reset did not fall where it was meant to")
        self.assertFalse(os.path.exists(self.path(name + ".raw")))
        self.wait_trace(name, lambda status: status["sdram_ready"] == 1)
        self.assertBenchClean()

    def test_1_reset_in_an_earlier_chunk(self):
        self.readout_with_reset("reset_early", 92 + 2056 + 48, 2, 1)

    def test_2_reset_in_the_last_chunk(self):
        self.readout_with_reset("reset_last", 92 + 3 * 2056 + 48, 4, 1)

    def test_3_reset_after_the_last_record(self):
        self.readout_with_reset("reset_after", 92 + 3 * 2056 + 1200, 4, 0)


# ============================================================================
# Counter reads at line rate
# ============================================================================
class SimLineRate(BenchCase):
    rate = 100

    # DR-22
    def test_counter_reads_at_line_rate(self):
        self.bench.reads()
        result = self.tool("counters", "--repeat", "3", "--interval", "0")
        samples = counter_lines(result)
        self.assertEqual(len(samples), 3)
        checked = [entry for entry in self.bench.reads() if 0x0110 <= entry[0] < 0x0200]
        self.assertGreaterEqual(len(checked), 3 * 128)
        for address, value, low, high in checked:
            self.assertLessEqual(low, high)
        self.assertBenchClean()

    # The tool waits in a readout of many samples when the bench ends
    def test_z_simulation_closing(self):
        waiting = subprocess.Popen([sys.executable, "-m", "rpchost", "--sim", self.bench.usb_path, "--control",
                                    self.bench.control_path, "counters", "--port", "0", "--repeat", "100000",
                                    "--interval", "0"], stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                                   text=True)
        wait_sim(self.bench, 20)
        self.assertTrue(self.bench.finish(), f"bench failed, log {self.bench.log_path}")
        _, stderr = waiting.communicate(timeout=300)
        self.assertEqual(waiting.returncode, EXIT_TRANSPORT, stderr)
        self.assertIn("TransportClosed", stderr)
        result = self.tool("identify", code=None)
        self.assertEqual(result.code, EXIT_TRANSPORT, repr(result))


if __name__ == "__main__":
    unittest.main()
