#!/usr/bin/env python3
# ============================================================================
# check_register_tables.py : generated register map against the documents
# ============================================================================

import argparse
import importlib.util
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PORTS = 8
WORKERS = 64
FAMILY_SIZE = {"w": WORKERS, "p": PORTS}

# Given in the interface specification's text, not in a table
TEXT_ONLY = ("WORKER_MAC_HI[", "WORKER_MAC_LO[", "WORKER_IPV4[", "WORKER_UDP_PORT[")

# PHY set-up settings whose reset is the default of section 15.3
PHY_DEFAULTS = {"PHY_SETUP_REGISTER": "register", "PHY_SETUP_VALUE": "value", "PHY_SETUP_MASK": "check mask"}

HEADING = re.compile(r"^(\d+(?:\.\d+)*)\s+(.+)$")
BITS = re.compile(r"\bbits? (\d+)(?::(\d+))?")


class TableError(Exception):
    pass


# ============================================================================
# reStructuredText simple tables
# ============================================================================
def section(text, number, path):
    lines = text.splitlines()
    start = None
    for index, line in enumerate(lines[:-1]):
        match = HEADING.match(line)
        underline = lines[index + 1]
        if match and underline and set(underline) <= set("=-~") and len(underline) >= len(line) - 2:
            if start is not None:
                return lines[start:index]
            if match.group(1) == number:
                start = index + 2
    if start is None:
        raise TableError("%s: section %s not found" % (path, number))
    return lines[start:]


def tables(lines):
    found = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.fullmatch(r"=+( +=+)+", line.rstrip()):
            spans = [match.span() for match in re.finditer(r"=+", line)]
            borders = [index]
            rows = []
            index += 1
            while index < len(lines) and len(borders) < 3:
                row = lines[index]
                if row.rstrip() == line.rstrip():
                    borders.append(index)
                elif len(borders) == 2 and row.strip():
                    cells = []
                    for column, (begin, end) in enumerate(spans):
                        stop = None if column == len(spans) - 1 else spans[column + 1][0]
                        cells.append(row[begin:stop].strip())
                    if cells[0] == "" and rows:
                        rows[-1][-1] = (rows[-1][-1] + " " + cells[-1]).strip()
                    else:
                        rows.append(cells)
                index += 1
            header = [cell.strip() for cell in
                      [lines[borders[0] + 1][begin:(spans[column + 1][0] if column + 1 < len(spans) else None)]
                       for column, (begin, end) in enumerate(spans)]]
            found.append((header, rows))
        else:
            index += 1
    return found


def table_with(lines, columns, path, number):
    for header, rows in tables(lines):
        if header[:len(columns)] == columns:
            return rows
    raise TableError("%s: section %s has no table with columns %s" % (path, number, ", ".join(columns)))


def number(text):
    return int(text.replace(",", "").replace("_", ""), 0)


# ============================================================================
# Expected registers
# ============================================================================
def expand(address_text, name, where):
    family = re.fullmatch(r"(0x[0-9A-Fa-f]+)\+\\?\s*([wp])", address_text)
    if family:
        base = int(family.group(1), 16)
        return [("%s[%d]" % (name, index), base + index) for index in range(FAMILY_SIZE[family.group(2)])]
    if re.fullmatch(r"0x[0-9A-Fa-f]+", address_text):
        return [(name, int(address_text, 16))]
    raise TableError("%s: unparsed address %r of %s" % (where, address_text, name))


def reset_of(text, where, name):
    if text == "":
        return None
    if text == "see text":
        return "skip"
    try:
        return number(text)
    except ValueError:
        raise TableError("%s: unparsed reset %r of %s" % (where, text, name)) from None


def expected_registers(spec_path, interface_path):
    with open(spec_path) as handle:
        spec = handle.read()
    with open(interface_path) as handle:
        interface = handle.read()
    expected = []

    def add(name, address, mode, reset, meaning, where):
        expected.append({"name": name, "address": address, "mode": mode, "reset": reset,
                         "meaning": meaning, "where": where})

    # global and engine registers
    where = "%s section 15.1" % spec_path
    for address, name, mode, reset, meaning in table_with(section(spec, "15.1", spec_path),
                                                          ["address", "name", "mode", "reset"], spec_path, "15.1"):
        if not re.fullmatch(r"[A-Z][A-Z0-9_]+", name):
            continue
        if mode not in ("ro", "rw", "wo"):
            raise TableError("%s: mode %r of %s" % (where, mode, name))
        for instance, location in expand(address, name, where):
            add(instance, location, mode, reset_of(reset, where, name), meaning, where)

    # engine counters
    where = "%s section 15.2" % spec_path
    for address, name, counts in table_with(section(spec, "15.2", spec_path), ["address", "name", "counts"],
                                            spec_path, "15.2"):
        for instance, location in expand(address, name, where):
            add(instance, location, "ro", 0, "", where)

    # trace registers
    where = "%s section 18.7" % spec_path
    for address, name, mode, reset, meaning in table_with(section(spec, "18.7", spec_path),
                                                          ["address", "name", "mode", "reset"], spec_path, "18.7"):
        for instance, location in expand(address, name, where):
            add(instance, location, mode, reset_of(reset, where, name), meaning, where)

    # PHY set-up defaults
    defaults = {}
    for setting, default, meaning in table_with(section(spec, "15.3", spec_path), ["setting", "default"],
                                                spec_path, "15.3"):
        defaults[setting] = number(default)

    # port registers
    where = "%s section 3.1" % interface_path
    for offset, name, mode, reset, meaning in table_with(section(interface, "3.1", interface_path),
                                                         ["offset", "name", "mode", "reset"], interface_path, "3.1"):
        for port in range(PORTS):
            add("%s[%d]" % (name, port), 0x0100 + 0x20 * port + number(offset.lstrip("+")), mode,
                reset_of(reset, where, name), meaning, where)

    # PHY management
    where = "%s section 3.4" % interface_path
    for address, name, mode, reset, meaning in table_with(section(interface, "3.4", interface_path),
                                                          ["address", "name", "mode", "reset"], interface_path, "3.4"):
        if reset == "default":
            reset_value = defaults[PHY_DEFAULTS[name]]
        else:
            reset_value = reset_of(reset, where, name)
        add(name, number(address), mode, reset_value, meaning, where)

    return expected


# ============================================================================
# Comparison
# ============================================================================
def load_map(path):
    specification = importlib.util.spec_from_file_location("registers_under_check", path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


def compare(expected, registers):
    differences = []
    by_address = {register.address: register for register in registers}
    seen = set()
    for row in expected:
        register = by_address.get(row["address"])
        label = "%s 0x%04X (%s)" % (row["name"], row["address"], row["where"])
        if register is None:
            differences.append("%s: not in the register map" % label)
            continue
        seen.add(register.address)
        if register.name != row["name"]:
            differences.append("%s: the map names it %s" % (label, register.name))
        if register.mode != row["mode"]:
            differences.append("%s: mode %s in the document, %s in the map" % (label, row["mode"], register.mode))
        if row["reset"] != "skip" and register.reset != row["reset"]:
            differences.append("%s: reset %s in the document, %s in the map"
                               % (label, "none" if row["reset"] is None else "0x%X" % row["reset"],
                                  "none" if register.reset is None else "0x%X" % register.reset))
        for match in BITS.finditer(row["meaning"]):
            high = int(match.group(1))
            low = int(match.group(2)) if match.group(2) else high
            if high > 31 or (high, low) == (31, 0):
                continue
            if not any(field.high == high and field.low == low for field in register.fields):
                differences.append("%s: the document gives bits %d:%d, the map has no such field"
                                   % (label, high, low))
    for register in registers:
        if register.address not in seen and not register.name.startswith(TEXT_ONLY):
            differences.append("%s 0x%04X: in the register map but in no table" % (register.name, register.address))
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare the generated register map with the register tables.")
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "specification.rst"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--map", default=os.path.join(ROOT, "sw", "rpchost", "registers.py"))
    args = parser.parse_args(argv)
    try:
        expected = expected_registers(args.spec, args.interface)
        registers = load_map(args.map).REGISTERS
    except Exception as error:
        print("check_register_tables: cannot run: %s" % error)
        return 1
    differences = compare(expected, registers)
    for difference in differences:
        print("check_register_tables: %s" % difference)
    text_only = sum(1 for register in registers if register.name.startswith(TEXT_ONLY))
    print("check_register_tables: %d table rows against %d registers (%d worker addresses given in text), "
          "%d differences" % (len(expected), len(registers), text_only, len(differences)))
    return 1 if differences or not expected else 0


if __name__ == "__main__":
    sys.exit(main())
