#!/usr/bin/env python3
# ============================================================================
# tap_check.py : input delay taps of a routed netlist against the plan
# ============================================================================
"""Usage: tap_check.py ROUTED.json PIN_PLAN.csv [--markdown OUT]

nextpnr packs each DELAYG into the I/O logic cell of its pad, where the
setting is left as DELAY.DEL_VALUE and the delayed input as INDD. For every
pin of PIN_PLAN.csv whose I/O cells in scripts/pin_plan_doc.py include a
DELAYG, the I/O logic cell on that pad must take its data from INDD with
DEL_VALUE equal to the planned taps. Every other input pin must have no
delay. The check fails on a pin or cell that cannot be found, a group with
fewer pins than the plan, a tap count that differs, or a missing file.
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_plan_doc  # noqa: E402

LOGIC_CELLS = ("IOLOGIC", "SIOLOGIC")
SIGNAL = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")


def fail(message):
    print(f"tap_check: {message}")
    print("tap_check: FAIL")
    sys.exit(2)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def load_plan(path):
    if not os.path.exists(path):
        fail(f"cannot read {path}")
    return sorted(pin_plan_doc.check_pins.read_plan(path))


def taps_of(parameters):
    value = str(parameters.get("DELAY.DEL_VALUE", "0"))
    if not re.match(r"^[01]+$", value):
        return f"unparsed DEL_VALUE {value}"
    return int(value, 2)


def main(argv):
    if len(argv) < 2 or argv[0].startswith("-"):
        fail(__doc__)
    routed, plan = argv[0], argv[1]
    markdown = argv[argv.index("--markdown") + 1] if "--markdown" in argv else None
    module = load_json(routed).get("modules", {}).get("top")
    if module is None:
        fail(f"{routed} has no top module")
    cells = module["cells"]
    ports = module["ports"]

    # Pad buffer of each port bit, and the logic cell on each pad input
    pad_of = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pad_of[bit] = name
    logic_on = {}
    for name, cell in cells.items():
        if cell["type"] in LOGIC_CELLS:
            for bit in cell["connections"].get("PADDI", []):
                logic_on.setdefault(bit, []).append(name)

    rows = []
    errors = 0
    checked = {}
    for signal in load_plan(plan):
        base, index = SIGNAL.match(signal).groups()
        use = pin_plan_doc.CELL_USE.get(base)
        if use is None:
            fail(f"{signal}: no I/O cell use in pin_plan_doc.py")
        planned = use[3] if "DELAYG" in use[2] else 0
        port = ports.get(base)
        index = int(index or 0)
        if port is None or index >= len(port["bits"]):
            rows.append((signal, planned, "no port", "FAIL"))
            errors += 1
            continue
        if port["direction"] == "output":
            continue
        pad = pad_of.get(port["bits"][index])
        if pad is None:
            rows.append((signal, planned, "no pad", "FAIL"))
            errors += 1
            continue
        inputs = cells[pad]["connections"].get("O", [])
        logic = logic_on.get(inputs[0], []) if inputs else []
        if not logic:
            found, verdict = (0, "pass") if planned == 0 else ("no I/O logic", "FAIL")
        elif len(logic) > 1:
            found, verdict = f"{len(logic)} I/O logic cells", "FAIL"
        else:
            cell = cells[logic[0]]
            delayed = cell["connections"].get("INDD", [])
            in_path = bool(delayed) and delayed == cell["connections"].get("DI", [])
            found = taps_of(cell["parameters"]) if in_path else 0
            verdict = "pass" if found == planned else "FAIL"
        errors += verdict == "FAIL"
        if planned:
            checked[base] = checked.get(base, 0) + 1
        rows.append((signal, planned, found, verdict))

    # A plan whose delayed pins were not all seen in the netlist is no pass
    for base, use in pin_plan_doc.CELL_USE.items():
        if "DELAYG" not in use[2]:
            continue
        planned_pins = sum(1 for row in rows if SIGNAL.match(row[0]).group(1) == base)
        if checked.get(base, 0) == 0 or checked[base] != planned_pins:
            rows.append((base, use[3], f"{checked.get(base, 0)} pins checked", "FAIL"))
            errors += 1

    lines = ["| pin | planned taps | routed taps | result |", "|---|---|---|---|"]
    lines += [f"| `{s}` | {p} | {f} | {v} |" for s, p, f, v in rows if p or v == "FAIL"]
    text = "\n".join(lines)
    print(text)
    for signal, planned, found, verdict in rows:
        if verdict == "FAIL":
            print(f"FAIL: {signal} {found} taps, planned {planned}")
    delayed = sum(1 for row in rows if row[1] and row[3] == "pass")
    print(f"tap_check: {delayed} delayed inputs and {len(rows) - delayed - errors} undelayed inputs "
          f"match the plan, {errors} failed")
    if markdown:
        with open(markdown, "w") as handle:
            handle.write(text + "\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
