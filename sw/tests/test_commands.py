# ============================================================================
# test_commands.py : counters, readout and bring-up against an emulated switch
# ============================================================================

import os
import tempfile
import unittest

import rpchost
from rpchost import commands
from rpchost.commands import Switch
from rpchost.protocol import Protocol

import emulated
import trace_reference
from emulated import EmulatedSwitch

RX_FRAMES_0 = 0x0110
SESSIONS_0 = 0x05C8


def open_switch(far_end):
    protocol = Protocol(far_end, sequence=0x40, probe_values=[0x11111111 * n for n in range(1, 10)])
    protocol.open()
    return Switch(protocol)


# ============================================================================
# Counters
# ============================================================================
class Counters(unittest.TestCase):

    def test_delta_across_wrap(self):
        self.assertEqual(commands.counter_delta(0xFFFFFFF0, 0x00000010), 0x20)
        self.assertEqual(commands.counter_delta(5, 5), 0)
        self.assertEqual(commands.counter_delta(0, 0xFFFFFFFF), 0xFFFFFFFF)

    def test_repeated_reads_across_wrap(self):
        far_end = EmulatedSwitch()
        far_end.read_values[RX_FRAMES_0] = [0xFFFFFFF0, 0x00000010, 0x00000030]
        far_end.read_values[SESSIONS_0] = [10, 7, 12]
        sampler = commands.CounterSampler(open_switch(far_end), ["RX_FRAMES[0]", "SESSIONS[0]"])
        samples = [{row[0]: tuple(row[1:]) for row in sampler.sample()} for _ in range(3)]
        frames = [sample["RX_FRAMES[0]"] for sample in samples]
        self.assertEqual(frames, [(0xFFFFFFF0, 0, 0xFFFFFFF0), (0x10, 0x20, 0x100000010),
                                  (0x30, 0x20, 0x100000030)])
        sessions = [sample["SESSIONS[0]"] for sample in samples]
        self.assertEqual(sessions, [(10, 0, 10), (7, -3, 7), (12, 5, 12)])


# ============================================================================
# Readout (DR-19)
# ============================================================================
class Readout(unittest.TestCase):

    def setUp(self):
        self.temporary = tempfile.TemporaryDirectory(prefix="rpchost_readout_")
        self.addCleanup(self.temporary.cleanup)
        self.raw = os.path.join(self.temporary.name, "capture.raw")
        self.decoded = self.raw + ".txt"
        stream = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "model_trace_stream.txt")
        with open(stream) as handle:
            model = [int(line, 16) for line in handle if line.strip() and not line.startswith("#")]
        self.records = (model * 7)[:1200]
        self.far_end = EmulatedSwitch()
        self.far_end.capture(self.records)

    def readout(self, **options):
        return open_switch(self.far_end).trace_readout(self.raw, self.decoded, chunk=256, **options)

    def assertLost(self):
        with self.assertRaises(rpchost.CaptureLost):
            self.readout()
        self.assertFalse(os.path.exists(self.raw))
        self.assertFalse(os.path.exists(self.decoded))

    def test_whole_capture(self):
        self.readout()
        self.assertEqual(trace_reference.raw_records(self.raw), self.records)
        self.assertEqual(trace_reference.record_lines(self.decoded),
                         [trace_reference.line(i, r) for i, r in enumerate(self.records)])
        self.assertEqual(self.far_end.trace_reads, 5)

    def test_fill_record_in_an_earlier_chunk(self):
        self.far_end.chunk_events[1] = "fill"
        self.assertLost()
        self.assertEqual(self.far_end.trace_reads, 2)
        self.assertTrue(os.path.exists(self.raw + ".partial"))

    def test_fill_record_in_the_last_chunk(self):
        self.far_end.chunk_events[4] = "fill"
        self.assertLost()

    def test_status_5_in_state_3(self):
        self.far_end.chunk_events[2] = "status5"
        self.assertLost()
        self.assertEqual(self.far_end.trace_reads, 3)

    def test_status_2_in_state_3(self):
        self.far_end.chunk_events[3] = "status2"
        self.assertLost()

    def test_reset_after_the_last_record_left(self):
        def reset(far_end):
            far_end.registers[emulated.TRACE_STATUS] = 0x80
            far_end.registers[emulated.TRACE_KEPT] = 0
            far_end.registers[emulated.TRACE_WRITE_COUNT] = 0
        self.far_end.after_last_chunk = reset
        self.assertLost()

    def test_new_arm_during_the_readout(self):
        def rearm(far_end):
            far_end.capture(far_end.records, writes=far_end.registers[emulated.TRACE_WRITE_COUNT] + 1)
        self.far_end.after_last_chunk = rearm
        self.assertLost()

    def test_capture_running(self):
        self.far_end.registers[emulated.TRACE_STATUS] = 0x41
        with self.assertRaises(rpchost.CaptureNotEnded):
            self.readout()
        self.assertEqual(self.far_end.trace_reads, 0)

    def test_no_capture(self):
        self.far_end.registers[emulated.TRACE_STATUS] = 0x40
        with self.assertRaises(rpchost.CaptureNotEnded):
            self.readout()


# ============================================================================
# Bring-up (DR-20)
# ============================================================================
class BringUp(unittest.TestCase):

    SEEDS = {"HASH_SEED0": 0x01234567, "HASH_SEED1": 0x89ABCDEF, "DRAW_SEED": 0x0F0F0F0F}

    def test_seeds_written_and_engine_reset(self):
        far_end = EmulatedSwitch()
        open_switch(far_end).bringup(seeds=dict(self.SEEDS), engine_reset=True)
        self.assertEqual(far_end.engine_resets, 1)
        self.assertEqual(far_end.init_accesses, 0)
        self.assertEqual(far_end.registers[emulated.WORKER_GEN], 1)
        writes = [payload[0] | payload[1] << 8 for opcode, payload in far_end.log if opcode == 2]
        reset_at = writes.index(emulated.SOFT_RESET)
        for address in (emulated.HASH_SEED0, emulated.HASH_SEED1, emulated.DRAW_SEED):
            self.assertLess(writes.index(address), reset_at)
        self.assertEqual(far_end.registers[emulated.HASH_SEED1], 0x89ABCDEF)

    # The pass ends between two polls of STATUS, so bit 9 is never seen low
    # and only the generation tells the engine after its pass.
    def test_pass_between_two_polls(self):
        far_end = EmulatedSwitch()
        far_end.reset_delay = 2
        far_end.init_length = 5
        far_end.pass_seen = False
        open_switch(far_end).bringup(seeds={"HASH_SEED0": 0x5555AAAA})
        self.assertEqual(far_end.init_accesses, 0)
        self.assertEqual(far_end.registers[emulated.WORKER_GEN], 1)
        self.assertEqual(far_end.registers[emulated.HASH_SEED0], 0x5555AAAA)

    def test_engine_never_runs(self):
        far_end = EmulatedSwitch()
        far_end.status_low_polls = 10 ** 9
        far_end.init_length = 10 ** 9
        far_end.wait_limit = 0.3
        with self.assertRaises(rpchost.WaitTimeout):
            open_switch(far_end).bringup(engine_reset=True)


if __name__ == "__main__":
    unittest.main()
