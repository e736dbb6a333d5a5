# ============================================================================
# test_trace_decode.py : trace decoder against the model's trace stream
# ============================================================================

import os
import tempfile
import unittest

import rpchost
from rpchost import trace_decode

import trace_reference

STREAM = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "model_trace_stream.txt")


def model_stream():
    with open(STREAM) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("#")]


# Records that trace capture adds and the model never produces: a gap
# record with its lost count as digest and the timestamp of the record after
# it, a gap whose count saturated, and a fill record.
CAPTURE_RECORDS = [0x0012AB6000000007, 0x0012AB600000FFFF, 0x0000007000000000]


class ModelStream(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.records = model_stream()

    def test_stream_holds_every_kind_and_outcome(self):
        seen = {(r >> 36 & 0xF, r >> 32 & 0xF) for r in self.records}
        for kind in range(6):
            for outcome, name in enumerate(trace_reference.OUTCOME_NAMES[kind]):
                if name is not None:
                    self.assertIn((kind, outcome), seen, f"{trace_reference.kind_name(kind)} {name}")
        flags = {r >> 16 & 3 for r in self.records}
        self.assertTrue({1, 2} <= flags, "no corrected and no uncorrectable flag in the stream")

    def test_every_line(self):
        for index, value in enumerate(self.records + CAPTURE_RECORDS):
            self.assertEqual(trace_decode.format_line(index, value), trace_reference.line(index, value))

    def test_every_field(self):
        for value in self.records + CAPTURE_RECORDS:
            record = trace_decode.decode(value)
            for name, expected in trace_reference.fields(value).items():
                self.assertEqual(getattr(record, name), expected, f"{name} of {value:016x}")
            kind = value >> 36 & 0xF
            self.assertEqual(record.kind_name, trace_reference.kind_name(kind))
            self.assertEqual(record.outcome_name, trace_reference.outcome_name(kind, value >> 32 & 0xF))

    def test_codes_without_a_name(self):
        request_12 = 0x0000000C00000000
        sweep_0 = 0x0000004000000000
        kind_9 = 0x0000009300000000
        self.assertEqual(trace_decode.decode(request_12).outcome_name, "CODE_12")
        self.assertEqual(trace_decode.decode(sweep_0).outcome_name, "CODE_0")
        self.assertEqual(trace_decode.decode(kind_9).kind_name, "KIND_9")
        self.assertEqual(trace_decode.decode(kind_9).outcome_name, "CODE_3")


class Files(unittest.TestCase):

    def setUp(self):
        self.temporary = tempfile.TemporaryDirectory(prefix="rpchost_decode_")
        self.addCleanup(self.temporary.cleanup)
        self.directory = self.temporary.name
        self.records = model_stream() + CAPTURE_RECORDS

    def write(self, name, data):
        path = os.path.join(self.directory, name)
        with open(path, "wb") as handle:
            handle.write(data)
        return path

    def test_raw_file_and_decoded_file(self):
        raw = self.write("capture.raw", b"".join(r.to_bytes(8, "little") for r in self.records))
        self.assertEqual(trace_decode.read_raw(raw), self.records)
        decoded = os.path.join(self.directory, "capture.txt")
        trace_decode.write_decoded(trace_decode.read_raw(raw), decoded, raw)
        with open(decoded) as handle:
            self.assertTrue(handle.readline().startswith("#"))
        self.assertEqual(trace_reference.record_lines(decoded),
                         [trace_reference.line(i, r) for i, r in enumerate(self.records)])

    def test_hex_file(self):
        path = self.write("model.txt", "".join(f"{r:016x}\n" for r in self.records).encode())
        self.assertEqual(trace_decode.read_hex(path), self.records)

    def test_raw_file_cut_in_a_record(self):
        raw = self.write("cut.raw", bytes(8 * 3 + 5))
        with self.assertRaises(rpchost.TraceFormatError):
            trace_decode.read_raw(raw)


if __name__ == "__main__":
    unittest.main()
