#!/usr/bin/env python3
# ============================================================================
# mutate.py : planted-fault draws and runs against the project's checks
# ============================================================================
"""Usage:
  mutate.py draw  --seed S --count N --check CMD [--since REV] FILE...
                                                           add rows to the table
  mutate.py run   [ID...]                                  plant each fault, expect its check to fail
  mutate.py list                                           show the table

The table (tests/mutations/table.csv) is only ever appended to. A row names a
file, the text of the line it changes (its anchor, and which occurrence of
that text), an operator from the fixed list below and the check that must
catch it. RTL, constraint and Python files each have their own operators. The fault follows its line by text, so a line that moves keeps its
fault. A row whose anchor is no longer found fails the run until the row is
pointed at the rewritten line by hand. With --since, only lines added after
that revision are drawn from, so a draw can be aimed at new RTL.
"""

import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutations/table.csv"
FIELDS = ["id", "file", "occurrence", "operator", "check", "anchor"]

# operator: (pattern, replacement); the first match on the line is replaced
OPERATORS = {
    "eq_to_ne":      (r"==", "!="),
    "ne_to_eq":      (r"!=", "=="),
    "ge_to_gt":      (r">=", ">"),
    "and_to_or":     (r"&&", "||"),
    "or_to_and":     (r"\|\|", "&&"),
    "true_to_false": (r"1'b1", "1'b0"),
    "false_to_true": (r"1'b0", "1'b1"),
    "plus_to_minus": (r"(?<=[\w\)\]] )\+ (?=\d)", "- "),
    "invert_if":     (r"\bif \((.*)\)(\s*(begin)?\s*)$", r"if (!(\1))\2"),
    "lvcmos25_to_33": (r"LVCMOS25", "LVCMOS33"),
    "lvcmos33_to_25": (r"LVCMOS33", "LVCMOS25"),
    "halve_frequency": (r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([\d.]+) MHZ",
                        lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHZ"),
    "py_invert_if":  (r"\b(if|elif|while) (.+):$", r"\1 not (\2):"),
    "py_and_to_or":  (r"\band\b", "or"),
    "py_or_to_and":  (r"\bor\b", "and"),
    "py_true_to_false": (r"\bTrue\b", "False"),
    "py_false_to_true": (r"\bFalse\b", "True"),
}
RTL_OPERATORS = ["eq_to_ne", "ne_to_eq", "ge_to_gt", "and_to_or", "or_to_and",
                 "true_to_false", "false_to_true", "plus_to_minus", "invert_if"]
CONSTRAINT_OPERATORS = ["lvcmos25_to_33", "lvcmos33_to_25", "halve_frequency"]
PYTHON_OPERATORS = ["eq_to_ne", "ne_to_eq", "ge_to_gt", "plus_to_minus", "py_invert_if", "py_and_to_or",
                    "py_or_to_and", "py_true_to_false", "py_false_to_true"]


def code_part(line, path):
    if path.endswith(".lpf"):
        return "" if line.lstrip().startswith("#") else line
    if path.endswith(".py"):
        return line.split("#", 1)[0]
    return line.split("//", 1)[0]


def operators_for(path):
    if path.endswith(".lpf"):
        return CONSTRAINT_OPERATORS
    if path.endswith(".py"):
        return PYTHON_OPERATORS
    return RTL_OPERATORS


def applies(operator, line, path):
    pattern = OPERATORS[operator][0]
    return re.search(pattern, code_part(line, path).rstrip("\n")) is not None


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_rows(rows):
    new = not os.path.exists(TABLE)
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        if new:
            writer.writeheader()
        writer.writerows(rows)


def draw(args):
    seed = int(args[args.index("--seed") + 1])
    count = int(args[args.index("--count") + 1])
    check = args[args.index("--check") + 1]
    files = [a for a in args if os.path.isfile(a)]
    if not files:
        sys.exit("mutate: no files to draw from")
    added_lines = None
    if "--since" in args:
        since = args[args.index("--since") + 1]
        added_lines = {}
        for path in files:
            diff = subprocess.run(["git", "diff", "-U0", since, "--", path], capture_output=True,
                                  text=True)
            if diff.returncode != 0:
                sys.exit(f"mutate: git diff {since} failed: {diff.stderr.strip()}")
            numbers = set()
            for hunk in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff.stdout, re.M):
                first, length = int(hunk.group(1)), int(hunk.group(2) or 1)
                numbers.update(range(first, first + length))
            added_lines[path] = numbers
    rng = random.Random(seed)
    rows = read_table()
    taken = {(r["file"], r["anchor"], r["occurrence"]) for r in rows}
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1

    candidates = []
    for path in sorted(files):
        operators = operators_for(path)
        seen = {}
        simulation_only = False
        docstring = False
        for number, line in enumerate(open(path), start=1):
            text = line.strip()
            seen[text] = seen.get(text, 0) + 1
            usable = [op for op in operators if applies(op, line, path)]
            # Assertions and other simulation-only code are not drawn from
            if text.startswith("`ifndef SYNTHESIS"):
                simulation_only = True
            elif simulation_only and text.startswith("`endif"):
                simulation_only = False
            if simulation_only:
                continue
            # nor are Python docstrings
            if path.endswith(".py") and text.count('"""') % 2 == 1:
                docstring = not docstring
                continue
            if docstring or (path.endswith(".py") and text.startswith('"""')):
                continue
            if added_lines is not None and number not in added_lines[path]:
                continue
            if text and usable:
                candidates.append((path, text, seen[text], usable))
    rng.shuffle(candidates)

    added = []
    for path, text, occurrence, usable in candidates:
        if len(added) == count:
            break
        if (path, text, str(occurrence)) in taken:
            continue
        added.append({"id": f"m{next_id:03d}", "file": path, "occurrence": occurrence,
                      "operator": rng.choice(usable), "check": check, "anchor": text})
        next_id += 1
    if len(added) < count:
        sys.exit(f"mutate: only {len(added)} lines could be drawn")
    write_rows(added)
    for row in added:
        print(f"{row['id']}  {row['file']}  {row['operator']}  {row['anchor']}")
    return 0


def plant(row, root):
    path = os.path.join(root, row["file"])
    lines = open(path).read().split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    occurrence = int(row["occurrence"])
    if len(hits) < occurrence:
        return f"anchor not found ({len(hits)} matches)"
    index = hits[occurrence - 1]
    pattern, replacement = OPERATORS[row["operator"]]
    line = lines[index]
    code = code_part(line, row["file"])
    changed = re.sub(pattern, replacement, code.rstrip("\n"), count=1)
    if changed == code.rstrip("\n"):
        return "operator does not apply to the anchor"
    lines[index] = changed + line[len(code):]
    open(path, "w").write("\n".join(lines))
    return None


def copy_tree(root):
    if os.path.exists(root):
        shutil.rmtree(root)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True,
                           text=True, check=True).stdout.split("\n")
    for name in filter(None, files):
        if not os.path.isfile(name):
            continue
        target = os.path.join(root, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run(ids):
    rows = read_table()
    if not rows:
        sys.exit(f"mutate: {TABLE} is empty")
    if ids:
        rows = [r for r in rows if r["id"] in ids]
    faults = 0
    for row in rows:
        root = os.path.abspath(os.path.join("build", "mutants", row["id"]))
        copy_tree(root)
        problem = plant(row, root)
        if problem:
            print(f"NOT PLANTED  {row['id']}  {row['file']}: {problem}", flush=True)
            faults += 1
            continue
        log = os.path.join(root, "check.log")
        with open(log, "w") as handle:
            code = subprocess.run(row["check"], shell=True, cwd=root, stdout=handle,
                                  stderr=subprocess.STDOUT, executable="/bin/bash").returncode
        verdict = "caught" if code != 0 else "SURVIVED"
        faults += code == 0
        print(f"{verdict:<12} {row['id']}  {row['operator']:<16} {row['file']}: {row['anchor']}", flush=True)
    print(f"{len(rows) - faults} passed, {faults} failed")
    return 1 if faults else 0


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    if sys.argv[1] == "draw":
        return draw(sys.argv[2:])
    if sys.argv[1] == "run":
        return run(sys.argv[2:])
    if sys.argv[1] == "list":
        for row in read_table():
            print(f"{row['id']}  {row['operator']:<16} {row['file']}: {row['anchor']}")
        return 0
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
