# ============================================================================
# test_protocol.py : protocol layer against scripted streams
# ============================================================================

import unittest

import rpchost
from rpchost.protocol import Protocol

from scripted import ScriptedTransport, load

PROBES = [0xC0FFEE01, 0xC0FFEE02, 0xC0FFEE03, 0xC0FFEE04]
ID_VALUE = 0x52505357
SCRATCH = 0x0002


class StreamCase(unittest.TestCase):

    def start(self, name, sequence=0x10):
        self.transport = ScriptedTransport(load(name), name)
        self.protocol = Protocol(self.transport, sequence=sequence, probe_values=list(PROBES))
        return self.protocol

    def assertFinished(self, link_drops=0):
        transport = self.transport
        self.assertEqual(transport.problems, [])
        self.assertTrue(transport.finished(), f"script not used up: {transport.remaining()}")
        self.assertEqual(transport.link_drops, link_drops)


class Normal(StreamCase):

    def test_register_read(self):
        protocol = self.start("reg_read")
        self.assertEqual(protocol.reg_read(SCRATCH), 0x12345678)
        self.assertEqual(protocol.stray_bytes, 0)
        self.assertEqual(protocol.sequence, 0x11)
        self.assertFinished()

    def test_sequence_wrap(self):
        protocol = self.start("sequence_wrap", sequence=0xFF)
        self.assertEqual(protocol.reg_read(0x0000), ID_VALUE)
        self.assertEqual(protocol.sequence, 0)
        self.assertEqual(protocol.reg_read(0x0001), 0x00020000)
        self.assertEqual(protocol.sequence, 1)
        self.assertFinished()

    def test_open_probes_and_discards(self):
        protocol = self.start("open")
        protocol.open()
        self.assertEqual(self.transport.discarded, 12)
        self.assertEqual(protocol.resyncs, 1)
        self.assertFinished(link_drops=1)


class StrayAndLost(StreamCase):

    def test_stray_bytes(self):
        protocol = self.start("stray_bytes")
        self.assertEqual(protocol.reg_read(SCRATCH), 0x12345678)
        self.assertEqual(protocol.stray_bytes, 8)
        self.assertFinished()

    def test_stale_sequence(self):
        protocol = self.start("stale_sequence")
        self.assertEqual(protocol.reg_read(SCRATCH), 0x12345678)
        self.assertEqual(protocol.stray_bytes, 12)
        self.assertFinished()

    def test_lost_start_byte(self):
        protocol = self.start("lost_start")
        with self.assertRaises(rpchost.ReplyTimeout) as caught:
            protocol.reg_read(SCRATCH)
        self.assertFalse(caught.exception.cut)
        self.assertEqual(protocol.resyncs, 1)
        self.assertFinished(link_drops=1)

    def test_lost_length_byte(self):
        protocol = self.start("lost_length_byte")
        with self.assertRaises(rpchost.MalformedReply):
            protocol.reg_read(SCRATCH)
        self.assertEqual(protocol.resyncs, 1)
        self.assertFinished(link_drops=1)


class Cuts(StreamCase):

    def test_reply_cut_in_payload(self):
        protocol = self.start("cut_payload")
        with self.assertRaises(rpchost.ReplyTimeout) as caught:
            protocol.trace_read(0, 2)
        self.assertTrue(caught.exception.cut)
        self.assertEqual(bytes(caught.exception.received), bytes.fromhex("01020304050607080102"))
        self.assertEqual(protocol.reg_read(0x0000), ID_VALUE)
        self.assertFinished(link_drops=1)

    # DR-18
    def test_cut_before_a_record_that_looks_like_a_header(self):
        protocol = self.start("cut_record_5a")
        chunks = []
        with self.assertRaises(rpchost.ReplyTimeout) as caught:
            protocol.trace_read(16, 4, sink=chunks.append)
        self.assertTrue(caught.exception.cut)
        self.assertEqual(len(caught.exception.received), 12)
        self.assertEqual(b"".join(bytes(c) for c in chunks), bytes(caught.exception.received))
        self.assertEqual(protocol.reg_read(0x0000), ID_VALUE)
        self.assertEqual(protocol.resyncs, 1)
        self.assertFinished(link_drops=1)


class Status(StreamCase):

    def test_every_status_code(self):
        protocol = self.start("status_codes")
        expected = [
            (lambda: protocol.command(0x09, b"", 0), rpchost.UnknownOpcode, 1),
            (lambda: protocol.table_read(0x0000), rpchost.BadLength, 2),
            (lambda: protocol.reg_read(0x0400), rpchost.EngineNotRunning, 3),
            (lambda: protocol.trace_read(0, 1), rpchost.NotBuilt, 4),
            (lambda: protocol.trace_read(0, 1), rpchost.TraceBusy, 5),
        ]
        for call, error, status in expected:
            with self.assertRaises(error) as caught:
                call()
            self.assertIsInstance(caught.exception, rpchost.StatusError)
            self.assertEqual(caught.exception.status, status)
            self.assertTrue(caught.exception.name)
        self.assertEqual(protocol.reg_read(SCRATCH), 0x12345678)
        self.assertEqual(protocol.resyncs, 0)
        self.assertFinished()

    def test_status_above_5(self):
        protocol = self.start("status_above_5")
        with self.assertRaises(rpchost.MalformedReply):
            protocol.reg_read(SCRATCH)
        self.assertFinished(link_drops=1)

    def test_large_payload_length(self):
        protocol = self.start("large_length")
        with self.assertRaises(rpchost.MalformedReply):
            protocol.reg_read(SCRATCH)
        self.assertFinished(link_drops=1)

    def test_readout_length_that_does_not_fit(self):
        protocol = self.start("trace_length")
        with self.assertRaises(rpchost.MalformedReply):
            protocol.trace_read(0, 3)
        self.assertFinished(link_drops=1)


class Timeouts(StreamCase):

    def test_no_reply(self):
        protocol = self.start("no_reply")
        with self.assertRaises(rpchost.ReplyTimeout) as caught:
            protocol.reg_read(SCRATCH)
        self.assertFalse(caught.exception.cut)
        self.assertFinished(link_drops=1)

    def test_resynchronization_fails_three_times(self):
        protocol = self.start("resync_fails")
        with self.assertRaises(rpchost.LinkError):
            protocol.reg_read(SCRATCH)
        self.assertFinished(link_drops=3)

    def test_simulation_closed(self):
        protocol = self.start("closed")
        with self.assertRaises(rpchost.TransportClosed):
            protocol.reg_read(SCRATCH)
        self.assertFinished()

    # DR-21
    def test_soft_reset_of_the_usb_port(self):
        protocol = self.start("soft_reset_usb")
        protocol.reg_write(0x0003, 0x4)
        self.assertEqual(self.transport.settles, 1)
        self.assertEqual(protocol.reg_read(0x0000), ID_VALUE)
        self.assertFinished(link_drops=1)


if __name__ == "__main__":
    unittest.main()
