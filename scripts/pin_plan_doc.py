#!/usr/bin/env python3
# ============================================================================
# pin_plan_doc.py : generated tables of the pin and bank plan
# ============================================================================

import argparse
import difflib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_pins  # noqa: E402

PACKAGE = check_pins.PACKAGE
DEFAULT_IODB = check_pins.DEFAULT_IODB
CONFIG_BANK = 8
BEGIN = re.compile(r"^\.\. table (\w+) from scripts/pin_plan_doc\.py$")
END = re.compile(r"^\.\. end of table (\w+)$")
BIT = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")

# ----------------------------------------------------------------------------
# Pin budget of the statement of work
# ----------------------------------------------------------------------------
BUDGET = [
    ("RGMII",                  ("rgmii_",),              96),
    ("MDIO",                   ("phy_mdc", "phy_mdio"),  2),
    ("SDRAM",                  ("sdram_",),              40),
    ("USB bridge",             ("usb_",),                15),
    ("clocks, resets and LEDs", ("",),                   None),
]
TOTAL_LIMIT = 180

# ----------------------------------------------------------------------------
# I/O cell use of each signal, as instantiated in the RTL
# ----------------------------------------------------------------------------
# Each entry gives the I/O cell and register clock shown in the document, then
# the I/O primitives that the synthesized netlist must show on the pin and the
# taps its DELAYG must get in nextpnr. IREG and OREG are registers marked for
# the I/O cell, TBUF a tristate buffer that nextpnr turns into a BB.
CLOCK_PIN = ("none, clock pin", "none", (), None)
OUTPUT_REGISTER = ("output register", "``sdram_clk_fb``", ("OREG",), None)
USB_INPUT = ("DELAYG 120 taps, input register", "``clk_usb``", ("DELAYG", "IREG"), 120)
USB_OUTPUT = ("output register", "``clk_usb``", ("OREG",), None)
RGMII_INPUT = ("DELAYG 39 taps, IDDRX1F", "``rx_clk[i]``", ("DELAYG", "IDDRX1F"), 39)
RGMII_OUTPUT = ("ODDRX1F", "``clk_sys``", ("ODDRX1F",), None)
CELL_USE = {
    "rgmii_rxc":     CLOCK_PIN,
    "rgmii_rx_ctl":  RGMII_INPUT,
    "rgmii_rxd":     RGMII_INPUT,
    "rgmii_txc":     ("ODDRX1F, constants 1 and 0", "``clk_tx90``", ("ODDRX1F",), None),
    "rgmii_tx_ctl":  RGMII_OUTPUT,
    "rgmii_txd":     RGMII_OUTPUT,
    "phy_mdc":       ("none, fabric flop", "``clk_sys``", (), None),
    "phy_mdio":      ("BB, fabric flops", "``clk_sys``", ("BB",), None),
    "phy_reset_n":   ("none, fabric flop", "``clk_sys``", (), None),
    "sdram_clk":     ("ODDRX1F, constants 1 and 0", "``clk_sdram``", ("ODDRX1F",), None),
    "sdram_clk_fb":  CLOCK_PIN,
    "sdram_cke":     OUTPUT_REGISTER,
    "sdram_cs_n":    OUTPUT_REGISTER,
    "sdram_ras_n":   OUTPUT_REGISTER,
    "sdram_cas_n":   OUTPUT_REGISTER,
    "sdram_we_n":    OUTPUT_REGISTER,
    "sdram_ba":      OUTPUT_REGISTER,
    "sdram_a":       OUTPUT_REGISTER,
    "sdram_dqm":     OUTPUT_REGISTER,
    "sdram_dq":      ("BB, three registers, DELAYG (4.3)", "``sdram_clk_fb``", ("BB", "OREG", "IREG", "DELAYG"), 59),
    "usb_clkout":    CLOCK_PIN,
    "usb_data":      ("BB, three registers, DELAYG 120 taps", "``clk_usb``", ("BB", "OREG", "IREG", "DELAYG"), 120),
    "usb_rxf_n":     USB_INPUT,
    "usb_txe_n":     USB_INPUT,
    "usb_rd_n":      USB_OUTPUT,
    "usb_wr_n":      USB_OUTPUT,
    "usb_oe_n":      USB_OUTPUT,
    "usb_siwu_n":    ("none, held high", "none", (), None),
    "osc_25m":       ("none, PLL reference", "none", ("EHXPLLL",), None),
    "rst_button_n":  ("none, asynchronous reset", "none", (), None),
    "trace_trigger": ("none, two-flop synchronizer", "``clk_sdram``", (), None),
    "led_link":      ("none, fabric logic", "``clk_sys``", (), None),
    "led_status":    ("none, fabric flop", "``clk_sys``", (), None),
}

RGMII_COLUMNS = [("RXC", "rgmii_rxc", 1), ("RX_CTL", "rgmii_rx_ctl", 1), ("RXD", "rgmii_rxd", 4),
                 ("TXC", "rgmii_txc", 1), ("TX_CTL", "rgmii_tx_ctl", 1), ("TXD", "rgmii_txd", 4)]
PIN_TABLES = {
    "management": ("phy_",),
    "sdram":      ("sdram_",),
    "usb":        ("usb_",),
    "board":      ("osc_", "rst_", "trace_", "led_"),
}


def fail(message):
    sys.stderr.write("pin_plan_doc: error: " + message + "\n")
    sys.exit(1)


def base_name(signal):
    return BIT.match(signal).group(1)


def bit_index(signal):
    index = BIT.match(signal).group(2)
    return 0 if index is None else int(index)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def load_package(path):
    try:
        with open(path) as handle:
            iodb = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))
    if PACKAGE not in iodb.get("packages", {}):
        fail("package %s missing from %s" % (PACKAGE, path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    max_row = max(m["row"] for m in iodb["pio_metadata"])
    max_col = max(m["col"] for m in iodb["pio_metadata"])
    balls = {}
    for ball, place in iodb["packages"][PACKAGE].items():
        meta = metadata.get((place["row"], place["col"], place["pio"]))
        if meta is None:
            fail("ball %s has no PIO metadata" % ball)
        if place["row"] == 0:
            edge = "top"
        elif place["row"] == max_row:
            edge = "bottom"
        elif place["col"] == 0:
            edge = "left"
        elif place["col"] == max_col:
            edge = "right"
        else:
            fail("ball %s is on no edge" % ball)
        balls[ball] = {
            "bank": meta["bank"],
            "function": meta.get("function", ""),
            "edge": edge,
            "site": "R%dC%d_P%s" % (place["row"], place["col"], place["pio"]),
        }
    return balls


def load_design(args):
    plan = check_pins.read_plan(args.plan)
    report = check_pins.Report()
    sites, standards, _ = check_pins.read_lpf(args.lpf, report)
    for message in report.errors:
        fail("%s: %s" % (args.lpf, message))
    balls = load_package(args.iodb)

    pins = []
    for signal, row in plan.items():
        if signal not in sites or signal not in standards:
            fail("%s has no LOCATE or IOBUF line in %s" % (signal, args.lpf))
        ball = sites[signal]
        if ball not in balls:
            fail("%s: ball %s is not a %s pin" % (signal, ball, PACKAGE))
        if base_name(signal) not in CELL_USE:
            fail("%s has no I/O cell entry" % signal)
        settings = dict(standards[signal])
        pins.append({
            "signal": signal,
            "base": base_name(signal),
            "group": row["group"].strip(),
            "ball": ball,
            "bank": balls[ball]["bank"],
            "function": balls[ball]["function"],
            "site": balls[ball]["site"],
            "io_type": settings.pop("IO_TYPE", ""),
            "drive": settings.pop("DRIVE", ""),
            "slew": settings.pop("SLEWRATE", ""),
            "pull": settings.pop("PULLMODE", ""),
            "other": settings,
        })
    for name in sorted(set(sites) - set(plan)):
        fail("%s is in %s but not in the pin plan" % (name, args.lpf))
    unused = sorted(set(CELL_USE) - {pin["base"] for pin in pins})
    if unused:
        fail("I/O cell entries without a signal: %s" % ", ".join(unused))
    return pins, balls


# ----------------------------------------------------------------------------
# Table writer
# ----------------------------------------------------------------------------
def table(headers, rows):
    for row in rows:
        if len(row) != len(headers) or not row[0]:
            fail("malformed table row %r" % (row,))
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def drive_text(pin):
    parts = []
    if pin["drive"]:
        parts.append("%s mA" % pin["drive"])
    if pin["slew"]:
        parts.append(pin["slew"].lower())
    if pin["pull"]:
        parts.append("pull %s" % pin["pull"].lower())
    for key, value in sorted(pin["other"].items()):
        parts.append("%s=%s" % (key, value))
    return ", ".join(parts) if parts else "default"


def group_label(group):
    match = re.match(r"^port(\d+)$", group)
    if match:
        return "RGMII port %s" % match.group(1)
    labels = {"management": "PHY management", "sdram": "SDRAM", "usb": "USB bridge",
              "oscillator": "oscillator", "control": "reset, trigger, LEDs"}
    if group not in labels:
        fail("no label for pin group %s" % group)
    return labels[group]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def bank_table(pins, balls):
    banks = sorted({ball["bank"] for ball in balls.values()})
    rows = []
    for bank in banks:
        members = [pin for pin in pins if pin["bank"] == bank]
        edges = sorted({ball["edge"] for ball in balls.values() if ball["bank"] == bank})
        levels = sorted({check_pins.VCCIO.get(pin["io_type"], "?") for pin in members})
        if "?" in levels:
            fail("bank %d has an I/O type of unknown voltage" % bank)
        groups = []
        for pin in members:
            if group_label(pin["group"]) not in groups:
                groups.append(group_label(pin["group"]))
        clocks = sorted(pin["function"] for pin in members if pin["function"])
        if bank == CONFIG_BANK and not members:
            carries = "configuration pins only"
        else:
            carries = ", ".join(groups) if groups else "not used"
        rows.append((str(bank), "/".join(edges), " ".join(level + " V" for level in levels) or "not set",
                     carries, ", ".join(clocks) or "none", str(len(members)),
                     str(sum(1 for ball in balls.values() if ball["bank"] == bank))))
    rows.append(("total", "", "", "", "", str(len(pins)), str(len(balls))))
    return table(("bank", "edge", "VCCIO", "carries", "clock and PLL pins", "used", "pins"), rows)


def budget_table(pins):
    counts = {}
    for pin in pins:
        for name, prefixes, _ in BUDGET:
            if any(pin["signal"].startswith(prefix) for prefix in prefixes):
                counts[name] = counts.get(name, 0) + 1
                break
    rows = []
    for name, _, budget in BUDGET:
        count = counts.get(name, 0)
        if budget is not None and count != budget:
            fail("%s takes %d pins against the budget of %d" % (name, count, budget))
        rows.append((name, str(count), str(budget) if budget is not None else "none stated"))
    if len(pins) >= TOTAL_LIMIT:
        fail("%d pins against the limit of fewer than %d" % (len(pins), TOTAL_LIMIT))
    rows.append(("total", str(len(pins)), "under %d" % TOTAL_LIMIT))
    return table(("interface", "pins", "budget"), rows)


def rgmii_ball_table(pins):
    by_signal = {pin["signal"]: pin for pin in pins}
    ports = sorted({bit_index(pin["signal"]) for pin in pins if pin["base"] == "rgmii_rxc"})
    headers = ["port", "bank"]
    for label, _, width in RGMII_COLUMNS:
        headers += [label] if width == 1 else ["%s%d" % (label, bit) for bit in range(width)]
    rows = []
    for port in ports:
        row = [str(port)]
        banks = set()
        for _, base, width in RGMII_COLUMNS:
            for bit in range(width):
                signal = "%s[%d]" % (base, port * width + bit)
                if signal not in by_signal:
                    fail("%s is missing" % signal)
                banks.add(by_signal[signal]["bank"])
                row.append(by_signal[signal]["ball"])
        if len(banks) != 1:
            fail("RGMII port %d spans banks %s" % (port, sorted(banks)))
        rows.append(row[:1] + [str(banks.pop())] + row[1:])
    return table(headers, rows)


def rgmii_signal_table(pins):
    rows = []
    for label, base, _ in RGMII_COLUMNS:
        members = [pin for pin in pins if pin["base"] == base]
        kinds = {(pin["io_type"], drive_text(pin)) for pin in members}
        if len(kinds) != 1:
            fail("%s pins differ in I/O settings" % base)
        io_type, drive = kinds.pop()
        functions = sorted({pin["function"] for pin in members})
        if functions == [""]:
            ball = "plain"
        elif "" in functions:
            fail("%s pins are partly on special balls" % base)
        else:
            ball = "PCLKT"
        cell, clock, _, _ = CELL_USE[base]
        rows.append((label, ball, io_type, drive, cell, clock))
    return table(("signal", "ball", "I/O type", "drive, slew, pull", "I/O cell", "register clock"), rows)


def pin_table(pins, prefixes):
    rows = []
    for pin in pins:
        if not any(pin["signal"].startswith(prefix) for prefix in prefixes):
            continue
        cell, clock, _, _ = CELL_USE[pin["base"]]
        rows.append(("``%s``" % pin["signal"], pin["ball"], str(pin["bank"]), pin["site"],
                     pin["function"] or "plain", pin["io_type"], drive_text(pin), cell, clock))
    if not rows:
        fail("no pins start with %s" % ", ".join(prefixes))
    return table(("signal", "ball", "bank", "site", "ball function", "I/O type", "drive, slew, pull",
                  "I/O cell", "register clock"), rows)


def all_tables(pins, balls):
    tables = {
        "banks": bank_table(pins, balls),
        "budget": budget_table(pins),
        "rgmii_balls": rgmii_ball_table(pins),
        "rgmii_signals": rgmii_signal_table(pins),
    }
    for name, prefixes in PIN_TABLES.items():
        tables[name] = pin_table(pins, prefixes)
    covered = sum(1 for pin in pins if pin["base"].startswith("rgmii_"))
    covered += sum(1 for pin in pins for prefixes in PIN_TABLES.values()
                   if any(pin["signal"].startswith(prefix) for prefix in prefixes))
    if covered != len(pins):
        fail("%d pins in the tables, %d in the plan" % (covered, len(pins)))
    return tables


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def render(lines, tables, path):
    out, seen, index = [], [], 0
    while index < len(lines):
        line = lines[index]
        out.append(line)
        index += 1
        match = BEGIN.match(line)
        if match is None:
            if END.match(line):
                fail("%s line %d: end of table without its start" % (path, index))
            continue
        name = match.group(1)
        if name not in tables:
            fail("%s line %d: unknown table %s" % (path, index, name))
        if name in seen:
            fail("%s line %d: table %s given twice" % (path, index, name))
        seen.append(name)
        while index < len(lines) and not END.match(lines[index]):
            if BEGIN.match(lines[index]):
                fail("%s line %d: table %s has no end" % (path, index + 1, name))
            index += 1
        if index == len(lines) or END.match(lines[index]).group(1) != name:
            fail("%s: table %s has no end" % (path, name))
        out += [""] + tables[name] + [""]
        out.append(lines[index])
        index += 1
    missing = [name for name in tables if name not in seen]
    if missing:
        fail("%s has no place for the tables %s" % (path, ", ".join(missing)))
    return out


# ----------------------------------------------------------------------------
# Netlist comparison
# ----------------------------------------------------------------------------
# Yosys maps BB to TRELLIS_IO and the IFS1P3/OFS1P3 registers to TRELLIS_FF
# marked syn_useioff, which nextpnr then packs into the I/O cell. A clock pin
# is followed through its data loads only, not the registers it clocks.
CLOCK_PORTS = ("CLK", "SCLK", "ECLK")

# nextpnr presets of DEL_MODE, in taps
DELAY_PRESETS = {
    "USER_DEFINED": 0, "DQS_ALIGNED_X2": 6, "DQS_CMD_CLK": 9, "ECLK_ALIGNED": 21, "ECLK_CENTERED": 11,
    "ECLKBRIDGE_ALIGNED": 39, "ECLKBRIDGE_CENTERED": 29, "SCLK_ALIGNED": 50, "SCLK_CENTERED": 39,
    "SCLK_ZEROHOLD": 59,
}


# nextpnr takes any DEL_VALUE over the preset of DEL_MODE, and read_slang
# passes DEL_VALUE even when the RTL leaves it at its default.
def delay_taps(parameters):
    mode = parameters.get("DEL_MODE", "USER_DEFINED")
    value = str(parameters.get("DEL_VALUE", ""))
    if re.match(r"^[01]+$", value):
        return int(value, 2)
    if value and not value.startswith("DELAY"):
        return "DEL_VALUE %s" % value
    return DELAY_PRESETS.get(mode, "DEL_MODE %s" % mode)


def io_cell_kind(cell):
    kind = cell["type"]
    if kind == "TRELLIS_IO":
        return "BB"
    if kind == "$_TBUF_":
        return "TBUF"
    if kind == "TRELLIS_FF":
        if "syn_useioff" not in cell.get("attributes", {}):
            return None
        return "IREG" if cell["attributes"].get("ioff_dir") == "input" else "OREG"
    if kind in ("DELAYG", "IDDRX1F", "ODDRX1F", "EHXPLLL"):
        return kind
    return None


def check_netlist(path, pins):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))
    top = [module for module in netlist.get("modules", {}).values()
           if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
    if len(top) != 1:
        fail("%s has %d top modules" % (path, len(top)))
    module = top[0]

    users = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int) and port not in CLOCK_PORTS:
                    users.setdefault(bit, []).append(name)

    errors = []
    for pin in pins:
        port = module["ports"].get(pin["base"])
        index = bit_index(pin["signal"])
        if port is None or index >= len(port["bits"]):
            errors.append("%s is not a port of the netlist" % pin["signal"])
            continue
        seen, kinds, delays = set(), set(), set()
        frontier = [bit for bit in port["bits"][index:index + 1] if isinstance(bit, int)]
        while frontier:
            for name in users.get(frontier.pop(), []):
                if name in seen:
                    continue
                seen.add(name)
                cell = module["cells"][name]
                kind = io_cell_kind(cell)
                if kind is None:
                    continue
                kinds.add(kind)
                if kind == "DELAYG":
                    delays.add(delay_taps(cell["parameters"]))
                if kind in ("DELAYG", "BB", "TBUF"):
                    for bits in cell["connections"].values():
                        frontier += [bit for bit in bits if isinstance(bit, int)]
        _, _, expected_kinds, expected_delay = CELL_USE[pin["base"]]
        if kinds != set(expected_kinds):
            errors.append("%s: I/O cells %s, expected %s" % (
                pin["signal"], ", ".join(sorted(kinds)) or "none", ", ".join(sorted(expected_kinds)) or "none"))
        expected_delays = {expected_delay} if expected_delay else set()
        if delays != expected_delays:
            errors.append("%s: DELAYG of %s taps in nextpnr, expected %s" % (
                pin["signal"], ", ".join(str(taps) for taps in sorted(delays, key=str)) or "no",
                ", ".join(str(taps) for taps in sorted(expected_delays)) or "none"))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Write or check the generated tables of the pin plan document.")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--plan", default="constraints/pin_plan.csv")
    parser.add_argument("--lpf", default="constraints/rpc_switch.lpf")
    parser.add_argument("--doc", default="doc/pin_plan.rst")
    parser.add_argument("--write", action="store_true", help="rewrite the tables in the document")
    parser.add_argument("--netlist", help="also compare the I/O cells with a synthesized netlist")
    args = parser.parse_args()

    pins, balls = load_design(args)
    tables = all_tables(pins, balls)
    try:
        with open(args.doc) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (args.doc, error))
    expected = render(lines, tables, args.doc)

    failed = False
    if args.write:
        with open(args.doc, "w") as handle:
            handle.write("\n".join(expected) + "\n")
        print("pin_plan_doc: %d tables written to %s" % (len(tables), args.doc))
    elif expected != lines:
        sys.stdout.writelines(difflib.unified_diff([line + "\n" for line in lines],
                                                   [line + "\n" for line in expected],
                                                   args.doc, "generated"))
        print("pin_plan_doc: FAIL, the tables of %s differ from the pin plan" % args.doc)
        failed = True
    else:
        print("pin_plan_doc: %d tables of %s match %d pins" % (len(tables), args.doc, len(pins)))

    if args.netlist:
        errors = check_netlist(args.netlist, pins)
        for message in errors:
            print("pin_plan_doc: " + message)
        if errors:
            print("pin_plan_doc: FAIL, %d differences from %s" % (len(errors), args.netlist))
            failed = True
        else:
            print("pin_plan_doc: I/O cells of %d pins match %s" % (len(pins), args.netlist))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
