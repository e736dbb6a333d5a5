# ============================================================================
# cli.py : command line of the host tool
# ============================================================================

import argparse
import os
import re
import sys
import time

from . import commands
from . import registers
from . import trace_decode
from .commands import Switch, entry_text, lookup, parse_number, register_text
from .errors import EngineNotRunning, HostError, UsageError
from .protocol import Protocol
from .transport import BOARD_URL, BoardTransport, SimTransport


class ArgumentParser(argparse.ArgumentParser):

    def error(self, message):
        raise UsageError(message)


def number(text):
    return parse_number(text)


# ============================================================================
# Arguments
# ============================================================================
def build_parser():
    parser = ArgumentParser(prog="rpchost", description="Host tool of the RPC dispatch switch.")
    parser.add_argument("--sim", metavar="SOCKET", help="simulation byte socket")
    parser.add_argument("--control", metavar="PATH", help="simulation control socket")
    parser.add_argument("--board", metavar="URL", nargs="?", const=BOARD_URL, help="board bridge through pyftdi")
    parser.add_argument("--timeout", type=float, help="reply time-out in seconds")
    parser.add_argument("--sequence", type=number, help="first sequence number, 0 to 255")
    parser.add_argument("--verbose", action="store_true", help="protocol events on standard error")
    sub = parser.add_subparsers(dest="command", required=True, parser_class=ArgumentParser)

    sub.add_parser("identify")

    reg = sub.add_parser("reg").add_subparsers(dest="action", required=True, parser_class=ArgumentParser)
    reg.add_parser("read").add_argument("registers", nargs="+")
    write = reg.add_parser("write")
    write.add_argument("register")
    write.add_argument("values", nargs="+")
    reg.add_parser("list").add_argument("pattern", nargs="?")

    counters = sub.add_parser("counters")
    counters.add_argument("--port", type=number, action="append")
    counters.add_argument("--engine", action="store_true")
    counters.add_argument("--host", action="store_true")
    counters.add_argument("--repeat", type=number, default=1)
    counters.add_argument("--interval", type=float, default=1.0)

    worker = sub.add_parser("worker").add_subparsers(dest="action", required=True, parser_class=ArgumentParser)
    worker.add_parser("show").add_argument("workers", nargs="*")
    worker_set = worker.add_parser("set")
    worker_set.add_argument("workers")
    enable = worker_set.add_mutually_exclusive_group()
    enable.add_argument("--enable", dest="enable", action="store_const", const=True)
    enable.add_argument("--disable", dest="enable", action="store_const", const=False)
    worker_set.add_argument("--port", type=number)
    worker_set.add_argument("--weight", type=number)
    address = worker.add_parser("address")
    address.add_argument("workers")
    address.add_argument("--mac", required=True)
    address.add_argument("--ipv4", required=True)
    address.add_argument("--udp-port", type=number, required=True)

    quota = sub.add_parser("quota").add_subparsers(dest="action", required=True, parser_class=ArgumentParser)
    quota.add_parser("show")
    quota_set = quota.add_parser("set")
    quota_set.add_argument("port")
    quota_set.add_argument("value", type=number)

    threshold = sub.add_parser("threshold").add_subparsers(dest="action", required=True,
                                                           parser_class=ArgumentParser)
    threshold.add_parser("show")
    threshold.add_parser("set").add_argument("value", type=number)

    table = sub.add_parser("table").add_subparsers(dest="action", required=True, parser_class=ArgumentParser)
    table.add_parser("read").add_argument("locations", nargs="+")
    dump = table.add_parser("dump")
    dump.add_argument("--target", choices=sorted(commands.TARGETS))
    dump.add_argument("--first", type=number, default=0)
    dump.add_argument("--count", type=number)
    dump.add_argument("--valid", action="store_true")
    table_write = table.add_parser("write")
    table_write.add_argument("location")
    table_write.add_argument("fields", nargs="*")
    table_write.add_argument("--invalid", action="store_true")
    table_write.add_argument("--no-verify", action="store_true")

    trace = sub.add_parser("trace").add_subparsers(dest="action", required=True, parser_class=ArgumentParser)
    arm = trace.add_parser("arm")
    arm.add_argument("--ring-log2", type=number)
    arm.add_argument("--pre", type=number)
    arm.add_argument("--post", type=number)
    arm.add_argument("--trigger-enable")
    trace.add_parser("trigger")
    trace.add_parser("stop")
    trace.add_parser("status")
    read = trace.add_parser("read")
    read.add_argument("raw")
    read.add_argument("--decoded")
    read.add_argument("--chunk", type=number, default=commands.CHUNK_DEFAULT)
    read.add_argument("--wait", action="store_true")
    decode = trace.add_parser("decode")
    decode.add_argument("raw")
    decode.add_argument("--output")
    decode.add_argument("--hex", action="store_true")

    reset = sub.add_parser("reset")
    reset.add_argument("kind", choices=["engine", "trace", "shell", "usb", "rx"])
    reset.add_argument("port", nargs="?", type=number)
    reset.add_argument("--no-wait", action="store_true")

    bringup = sub.add_parser("bringup")
    bringup.add_argument("--hash-seed0", type=number)
    bringup.add_argument("--hash-seed1", type=number)
    bringup.add_argument("--draw-seed", type=number)
    bringup.add_argument("--engine-reset", action="store_true")
    bringup.add_argument("--udp-port", type=number)
    bringup.add_argument("--mac")
    return parser


# ============================================================================
# Helpers
# ============================================================================
def index_list(text, limit, what):
    indexes = []
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part.strip())
        if match is None:
            raise UsageError("%s %r is not a number or a range A-B" % (what, part))
        low = int(match.group(1))
        high = int(match.group(2)) if match.group(2) else low
        if not 0 <= low <= high < limit:
            raise UsageError("%s %s is not within 0 to %d" % (what, part, limit - 1))
        indexes += range(low, high + 1)
    return indexes


def field_assignments(items):
    changes = {}
    for item in items:
        match = re.fullmatch(r"(\w+)=(\S+)", item)
        if match is None:
            raise UsageError("%r is not FIELD=VALUE" % item)
        name = match.group(1).lower()
        if name == "older" and match.group(2).lower() == "unknown":
            changes[name] = commands.OLDER_UNKNOWN
        else:
            changes[name] = parse_number(match.group(2))
    return changes


def trigger_enable(text):
    if text is None:
        return None
    if text == "none":
        return 0
    value = 0
    for item in text.split(","):
        if item == "insert-fail":
            value |= 1
        elif item == "uncorrectable":
            value |= 2
        else:
            raise UsageError("trigger source %r is not insert-fail or uncorrectable" % item)
    return value


def print_register(switch, reference, value=None):
    address = commands.address_of(reference)
    register = lookup(reference)
    if value is None:
        value = switch.read(address)
    print(register_text(register, address, value))


def print_trace_state(switch):
    status, values = switch.trace_state()
    register = registers.BY_NAME["TRACE_STATUS"]
    state = status & 3
    fields = " ".join("%s=%d" % item for item in commands.field_values(register, status) if item[0] != "state")
    print("state=%s %s" % (commands.TRACE_STATES[state], fields))
    for register, value in values:
        print(register_text(register, register.address, value))


# ============================================================================
# Commands
# ============================================================================
def run_identify(switch, args):
    for register, value in switch.identify():
        if value is None:
            print("%s 0x%04X not-running" % (register.name, register.address))
        else:
            print(register_text(register, register.address, value))


def run_reg(switch, args):
    if args.action == "read":
        for reference in args.registers:
            print_register(switch, reference)
    elif args.action == "write":
        if len(args.values) == 1 and "=" not in args.values[0]:
            value = parse_number(args.values[0], "value")
            switch.write(args.register, value)
            print(register_text(lookup(args.register), commands.address_of(args.register), value))
        else:
            value = switch.write_fields(args.register, field_assignments(args.values))
            print(register_text(lookup(args.register), commands.address_of(args.register), value))


def run_list(args):
    for register in registers.REGISTERS:
        if args.pattern and args.pattern.upper() not in register.name:
            continue
        reset = "-" if register.reset is None else "0x%08X" % register.reset
        fields = " ".join("%s[%d:%d]" % (field.name, field.high, field.low) for field in register.fields)
        print(("%-24s 0x%04X %s %-10s %s" % (register.name, register.address, register.mode, reset, fields)).rstrip())


def run_counters(switch, args):
    if args.repeat < 1:
        raise UsageError("--repeat must be 1 or more")
    ports = args.port
    for port in ports or []:
        if not 0 <= port < commands.PORTS:
            raise UsageError("port %d is not 0 to %d" % (port, commands.PORTS - 1))
    names = commands.counter_names(ports, args.engine, args.host)
    sampler = commands.CounterSampler(switch, names)
    for sample in range(args.repeat):
        if sample:
            time.sleep(args.interval)
        rows = sampler.sample()
        if args.repeat > 1:
            print("# sample %d" % (sample + 1))
        for name, value, delta, total in rows:
            if args.repeat > 1:
                print("%s %d %d %d" % (name, value, delta, total))
            else:
                print("%s %d" % (name, value))
        sys.stdout.flush()


def print_worker(state):
    print("worker %(worker)d enabled=%(enabled)d port=%(port)d weight=%(weight)d load=%(load)d "
          "generation=%(generation)d" % state)


def run_worker(switch, args):
    if args.action == "show":
        indexes = []
        for text in args.workers or ["0-%d" % (commands.WORKERS - 1)]:
            indexes += index_list(text, commands.WORKERS, "worker")
        for index in indexes:
            print_worker(switch.worker(index))
    elif args.action == "set":
        if args.enable is None and args.port is None and args.weight is None:
            raise UsageError("worker set needs --enable, --disable, --port or --weight")
        for index in index_list(args.workers, commands.WORKERS, "worker"):
            print_worker(switch.set_worker(index, args.enable, args.port, args.weight))
    else:
        mac = commands.parse_mac(args.mac)
        ipv4 = commands.parse_ipv4(args.ipv4)
        if not 0 <= args.udp_port <= 0xFFFF:
            raise UsageError("UDP port %d is not 16 bits" % args.udp_port)
        for index in index_list(args.workers, commands.WORKERS, "worker"):
            switch.set_worker_address(index, mac, ipv4, args.udp_port)
            print("worker %d mac=%s ipv4=%s udp_port=%d" % (index, commands.format_mac(mac), args.ipv4,
                                                             args.udp_port))


def run_quota(switch, args):
    shown = range(commands.PORTS)
    if args.action == "set":
        port = "all" if args.port == "all" else parse_number(args.port, "port")
        switch.set_quota(port, args.value)
        shown = shown if port == "all" else [port]
    for port, quota, sessions in switch.quotas():
        if port in shown:
            print("port %d quota=%d sessions=%d" % (port, quota, sessions))


def run_threshold(switch, args):
    if args.action == "set":
        switch.set_threshold(args.value)
    print_register(switch, "THRESHOLD")


def run_table(switch, args):
    if args.action == "read":
        for text in args.locations:
            print(entry_text(switch.table_read(commands.parse_location(text))))
    elif args.action == "dump":
        totals = {"entries": 0, "valid": 0, "corrected": 0, "uncorrectable": 0}
        for entry in switch.table_dump(args.target, args.first, args.count):
            totals["entries"] += 1
            totals["valid"] += entry.fields["valid"]
            if entry.check != "ok":
                totals[entry.check] += 1
            if args.valid and not entry.fields["valid"] and entry.check == "ok":
                continue
            print(entry_text(entry))
        print("# entries %(entries)d valid %(valid)d corrected %(corrected)d uncorrectable %(uncorrectable)d"
              % totals)
    else:
        location = commands.parse_location(args.location)
        changes = field_assignments(args.fields)
        next_way = changes.pop("next_way", 0)
        if args.invalid:
            if changes:
                raise UsageError("--invalid writes an all-zero entry and takes no fields")
            fields = {}
        else:
            names = {name for name, high, low in commands.ENTRY_FIELDS}
            unknown = sorted(set(changes) - names)
            if unknown:
                raise UsageError("no entry field %s (fields: %s, next_way)" % (", ".join(unknown),
                                                                              ", ".join(sorted(names))))
            fields = dict(changes)
            fields.setdefault("valid", 1)
        if next_way not in (0, 1):
            raise UsageError("next_way is 0 or 1")
        entry = switch.table_write(location, fields, next_way, verify=not args.no_verify)
        if entry is not None:
            print(entry_text(entry))


def run_trace(switch, args):
    if args.action == "arm":
        switch.trace_arm(args.ring_log2, args.pre, args.post, trigger_enable(args.trigger_enable))
        print_trace_state(switch)
    elif args.action == "trigger":
        switch.trace_trigger()
        print_trace_state(switch)
    elif args.action == "stop":
        switch.trace_stop()
        print_trace_state(switch)
    elif args.action == "status":
        print_trace_state(switch)
    elif args.action == "read":
        summary = switch.trace_readout(args.raw, args.decoded, args.chunk, args.wait)
        print("records %(records)d raw %(raw)s decoded %(decoded)s" % summary)


def run_decode(args):
    records = trace_decode.read_hex(args.raw) if args.hex else trace_decode.read_raw(args.raw)
    if args.output:
        trace_decode.write_decoded(records, args.output, args.raw)
        print("records %d decoded %s" % (len(records), args.output))
    else:
        for index, value in enumerate(records):
            print(trace_decode.format_line(index, value))


def run_reset(switch, args):
    if args.kind == "rx" and args.port is None:
        raise UsageError("reset rx needs a port")
    switch.soft_reset(args.kind, args.port, wait=not args.no_wait)
    print("reset %s%s done" % (args.kind, "" if args.port is None else " %d" % args.port))


def run_bringup(switch, args):
    mac = commands.parse_mac(args.mac) if args.mac else None
    seeds = {"HASH_SEED0": args.hash_seed0, "HASH_SEED1": args.hash_seed1, "DRAW_SEED": args.draw_seed}
    switch.bringup(seeds, args.engine_reset, args.udp_port, mac)


RUNNERS = {"identify": run_identify, "reg": run_reg, "counters": run_counters, "worker": run_worker,
           "quota": run_quota, "threshold": run_threshold, "table": run_table, "trace": run_trace,
           "reset": run_reset, "bringup": run_bringup}


# ============================================================================
# Entry
# ============================================================================
def open_transport(args):
    if args.board is not None and args.sim:
        raise UsageError("give --sim or --board, not both")
    if args.board is not None:
        return BoardTransport(args.board, args.timeout)
    socket_path, control_path = args.sim, args.control
    if socket_path is None and control_path is None:
        socket_path, control_path = os.environ.get("RPCHOST_SOCKET"), os.environ.get("RPCHOST_CONTROL")
    if not socket_path or not control_path:
        raise UsageError("give --sim SOCKET with --control PATH, or --board [URL], "
                         "or set RPCHOST_SOCKET and RPCHOST_CONTROL")
    return SimTransport(socket_path, control_path, args.timeout)


def explain(switch, error):
    if isinstance(error, EngineNotRunning) and switch is not None:
        try:
            running = switch.engine_running()
        except HostError:
            return ""
        if running:
            return " (STATUS bit 9 is set: the engine did not answer within 100 us)"
        return " (STATUS bit 9 is clear: the engine is not running, in reset or in its initialization pass)"
    return ""


def main(argv=None):
    switch = None
    protocol = None
    try:
        args = build_parser().parse_args(argv)
        if args.command == "reg" and args.action == "list":
            run_list(args)
            return 0
        if args.command == "trace" and args.action == "decode":
            run_decode(args)
            return 0
        if args.sequence is not None and not 0 <= args.sequence <= 255:
            raise UsageError("--sequence must be 0 to 255")
        transport = open_transport(args)
        protocol = Protocol(transport, args.sequence)
        if args.verbose:
            protocol.log = lambda text: print("rpchost: %s" % text, file=sys.stderr)
        switch = Switch(protocol, report=print)
        protocol.open()
        RUNNERS[args.command](switch, args)
        return 0
    except HostError as error:
        print("rpchost: %s: %s%s" % (type(error).__name__, error, explain(switch, error)), file=sys.stderr)
        return error.exit_code
    except KeyboardInterrupt:
        print("rpchost: interrupted", file=sys.stderr)
        return 130
    except BrokenPipeError:
        # standard output closed early, as by head
        os.dup2(os.open(os.devnull, os.O_WRONLY), sys.stdout.fileno())
        return 0
    finally:
        if protocol is not None:
            if args.verbose:
                print("rpchost: %d commands, %d stray bytes, %d discarded, %d resynchronizations"
                      % (protocol.commands, protocol.stray_bytes, protocol.discarded_bytes, protocol.resyncs),
                      file=sys.stderr)
            try:
                protocol.close()
            except HostError:
                pass
