# ============================================================================
# test_cli.py : command line against an emulated switch behind sockets
# ============================================================================

import unittest

from emulated import EmulatedSwitch
from socket_switch import SocketSwitch
from toolrun import entry_fields

EXIT_STATUS = 1
EXIT_USAGE = 2

FIELDS = {"valid": 1, "key": 0x0123456789ABCDEF, "worker": 45, "generation": 5, "client": 6, "pin_epoch": 2,
          "current": 126, "older": 5, "age": 127}


def entry_data(fields):
    return (fields["valid"] << 99 | fields["key"] << 35 | fields["worker"] << 29 | fields["generation"] << 26
            | fields["client"] << 23 | fields["pin_epoch"] << 21 | fields["current"] << 14 | fields["older"] << 7
            | fields["age"])


def line_values(line):
    location, *words = line.split()
    target, index = location.split(":")
    values = {"target": target, "index": int(index, 0)}
    for word in words:
        name, value = word.split("=", 1)
        try:
            values[name] = int(value, 0)
        except ValueError:
            values[name] = value
    return values


class CommandLine(unittest.TestCase):

    def setUp(self):
        self.far_end = EmulatedSwitch()
        self.switch = SocketSwitch(self.far_end)
        self.addCleanup(self.switch.close)

    def run_tool(self, *arguments, code=0):
        exit_code, output, errors = self.switch.run("--timeout", "2", *arguments)
        self.assertEqual(exit_code, code, output + errors)
        return [line for line in output.splitlines() if line.strip()]

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    def test_table_read_last_row_of_way_1(self):
        self.far_end.table[1 << 14 | 8191] = (entry_data(FIELDS), 0)
        self.far_end.table_status[1 << 14 | 8191] = (1, 0)
        shown = line_values(self.run_tool("table", "read", "way1:8191")[0])
        self.assertEqual((shown["target"], shown["index"]), ("way1", 8191))
        self.assertEqual(shown["check"], "corrected")
        for name, value in FIELDS.items():
            self.assertEqual(shown[name], value, name)

    def test_table_read_stash_slot(self):
        self.far_end.table[2 << 14 | 7] = (entry_data(FIELDS), 1)
        self.far_end.table_status[2 << 14 | 7] = (0x4, 9)
        shown = line_values(self.run_tool("table", "read", "stash:7")[0])
        self.assertEqual((shown["target"], shown["index"]), ("stash", 7))
        self.assertEqual((shown["busy"], shown["next_way"], shown["kick"]), (1, 1, 9))
        self.assertEqual(shown["key"], FIELDS["key"])

    def test_locations_past_the_table(self):
        for location in ("stash:8", "way0:8192", "way2:1", "stash"):
            self.run_tool("table", "read", location, code=EXIT_USAGE)
        self.assertFalse([entry for entry in self.far_end.log if entry[0] == 3])

    def test_table_write_and_read_back(self):
        lines = self.run_tool("table", "write", "way0:4660", *[f"{k}={v}" for k, v in FIELDS.items()])
        data, next_way = self.far_end.table[4660]
        self.assertEqual(entry_fields(data), FIELDS)
        self.assertEqual(line_values(lines[-1])["key"], FIELDS["key"])
        self.run_tool("table", "write", "way0:4660", "--invalid")
        self.assertEqual(entry_fields(self.far_end.table[4660][0])["valid"], 0)

    def test_held_entry_and_unknown_older_count(self):
        held = dict(FIELDS, pin_epoch=0, current=0, older=0)
        released = dict(FIELDS, pin_epoch=1, current=0, older=127)
        idle = dict(FIELDS, pin_epoch=3, current=0, older=0)
        self.far_end.table[10] = (entry_data(held), 0)
        self.far_end.table[11] = (entry_data(released), 0)
        self.far_end.table[12] = (entry_data(idle), 0)
        shown = [line_values(line) for line in self.run_tool("table", "read", "way0:10", "way0:11", "way0:12")]
        self.assertEqual((shown[0]["pin_epoch"], shown[0]["state"]), (0, "held"))
        self.assertEqual((shown[1]["current"], shown[1]["older"], shown[1]["state"]), (0, "unknown", "busy"))
        self.assertEqual(shown[2]["state"], "idle")
        self.assertEqual(line_values(self.run_tool("table", "read", "way0:13")[0])["state"], "empty")

    def test_table_write_of_counts(self):
        self.run_tool("table", "write", "way0:20", "key=7", "pin_epoch=1", "current=3", "older=unknown")
        self.assertEqual(self.far_end.table[20][0] >> 7 & 0x3FFF, 3 << 7 | 127)
        for refused in ("current=127", "current=128", "older=128", "count=5"):
            self.run_tool("table", "write", "way0:21", "key=7", refused, code=EXIT_USAGE)
        self.assertNotIn(21, self.far_end.table)

    def test_table_dump_of_the_stash(self):
        self.far_end.table[2 << 14 | 3] = (entry_data(FIELDS), 0)
        self.far_end.table_status[2 << 14 | 5] = (2, 0)
        lines = self.run_tool("table", "dump", "--target", "stash")
        self.assertEqual(len(lines), 9)
        self.assertEqual(lines[-1], "# entries 8 valid 1 corrected 0 uncorrectable 1")
        self.assertEqual(line_values(lines[3])["key"], FIELDS["key"])
        self.assertEqual(line_values(lines[5])["check"], "uncorrectable")

    # ------------------------------------------------------------------------
    # Registers, counters and errors
    # ------------------------------------------------------------------------
    def test_register_by_name_and_address(self):
        self.run_tool("reg", "write", "RPC_UDP_PORT", "7001")
        words = self.run_tool("reg", "read", "0x0004")[0].split()
        self.assertEqual(words[:3], ["RPC_UDP_PORT", "0x0004", "0x00001B59"])

    def test_refused_writes(self):
        self.run_tool("reg", "write", "ID", "5", code=EXIT_USAGE)
        self.run_tool("reg", "read", "NO_SUCH_REGISTER", code=EXIT_USAGE)
        self.run_tool("quota", "set", "3", "32768", code=EXIT_USAGE)

    def test_engine_not_running(self):
        self.far_end.init_length = 10 ** 9
        self.far_end.reset_delay = 0
        self.far_end.init_accesses = 10 ** 9
        self.far_end.pass_seen = True
        self.run_tool("reg", "read", "ENGINE_ID", code=EXIT_STATUS)

    def test_counters_repeated_across_wrap(self):
        self.far_end.read_values[0x0110] = [0xFFFFFFFE, 0x00000003]
        lines = self.run_tool("counters", "--port", "0", "--repeat", "2", "--interval", "0")
        rows = [line.split() for line in lines if line.startswith("RX_FRAMES[0]")]
        self.assertEqual(rows[0][1:], ["4294967294", "0", "4294967294"])
        self.assertEqual(rows[1][1:], ["3", "5", "4294967299"])


if __name__ == "__main__":
    unittest.main()
