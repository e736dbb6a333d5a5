#!/usr/bin/env python3
# ============================================================================
# line_coverage.py : line coverage of one source tree from an info file
# ============================================================================

import os
import re
import sys

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
FUNCTION = re.compile(r"\bfunction\b[^;(]*?(\w+)\s*\(")
END_FUNCTION = re.compile(r"\bendfunction\b")
CONSTANT = re.compile(r"\b(localparam|parameter)\b")


def blank_comments(text):
    return COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def elaboration_only_lines(prefix):
    """Lines of the functions under prefix that run only at elaboration.

    Verilator evaluates a function called only in parameter values while it
    elaborates, so the line points of its body can never be hit. A function
    counts as such when each of its calls is in a localparam or parameter
    declaration or in another function of this kind.
    """
    texts = {}
    for folder, _, names in os.walk(prefix):
        for name in names:
            if name.endswith((".sv", ".svh")):
                path = os.path.normpath(os.path.join(folder, name))
                texts[path] = blank_comments(open(path, errors="replace").read())

    functions = []
    for path, text in texts.items():
        for match in FUNCTION.finditer(text):
            end = END_FUNCTION.search(text, match.end())
            if end:
                functions.append({"path": path, "name": match.group(1), "start": match.start(),
                                  "header": match.end(), "end": end.end(), "calls": []})

    def enclosing(path, position):
        for function in functions:
            if function["path"] == path and function["header"] <= position < function["end"]:
                return function
        return None

    for function in functions:
        call = re.compile(r"\b%s\s*\(" % re.escape(function["name"]))
        for path, text in texts.items():
            local = any(f["path"] == path and f["name"] == function["name"] for f in functions)
            if local and path != function["path"]:
                continue
            for match in call.finditer(text):
                if path == function["path"] and function["start"] <= match.start() < function["header"]:
                    continue
                caller = enclosing(path, match.start())
                if caller is function:
                    continue
                statement = text[text.rfind(";", 0, match.start()) + 1:match.start()]
                constant = caller is None and bool(CONSTANT.search(statement))
                function["calls"].append((caller, constant))

    # Largest set closed under the rule
    only = {id(f) for f in functions if f["calls"]}
    changed = True
    while changed:
        changed = False
        for function in functions:
            if id(function) in only and not all(constant or (caller is not None and id(caller) in only)
                                                for caller, constant in function["calls"]):
                only.discard(id(function))
                changed = True

    lines = {}
    for function in functions:
        if id(function) in only:
            text = texts[function["path"]]
            first = text.count("\n", 0, function["start"]) + 1
            last = text.count("\n", 0, function["end"]) + 1
            lines.setdefault(function["path"], set()).update(range(first, last + 1))
    return lines


def read_info(info_path, prefix):
    files = {}
    current = None
    with open(info_path) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.normpath(os.path.relpath(line[3:]))
                current = files.setdefault(path, {}) if path.startswith(prefix) else None
            elif line.startswith("DA:") and current is not None:
                number, hits = line[3:].split(",")[:2]
                current[int(number)] = max(current.get(int(number), 0), int(hits))
            elif line == "end_of_record":
                current = None
    return files


def report(files, prefix):
    """Prints the table and returns the percent of the counted lines hit."""
    left_out = elaboration_only_lines(prefix)
    total_lines = 0
    total_hit = 0
    dropped = []
    print("%-44s %7s %7s %8s %9s" % ("file", "lines", "hit", "percent", "left out"))
    for path in sorted(files):
        counted = {number: hits for number, hits in files[path].items() if number not in left_out.get(path, ())}
        lines = len(counted)
        hit = sum(1 for hits in counted.values() if hits > 0)
        total_lines += lines
        total_hit += hit
        if len(files[path]) != lines:
            dropped.append(path)
        print("%-44s %7d %7d %7s %9d" % (path, lines, hit, "%.1f%%" % (100.0 * hit / lines) if lines else "-",
                                          len(files[path]) - lines))
    percent = 100.0 * total_hit / total_lines if total_lines else 0.0
    print("%-44s %7d %7d %6.1f%% %9d" % ("total", total_lines, total_hit, percent,
                                          sum(len(files[p]) for p in files) - total_lines))
    if dropped:
        print("left out: lines of functions evaluated only at elaboration, in %s" % ", ".join(dropped))
    return percent if total_lines else None


def main():
    if len(sys.argv) != 3:
        print("usage: line_coverage.py INFO_FILE SOURCE_PREFIX")
        return 2
    info_path, prefix = sys.argv[1], sys.argv[2]
    prefix = os.path.normpath(prefix)
    if not os.path.isfile(info_path):
        print("coverage file %s missing" % info_path)
        return 1

    files = read_info(info_path, prefix)
    if not files:
        print("no lines of %s in %s" % (prefix, info_path))
        return 1
    if report(files, prefix) is None:
        print("no counted line of %s in %s" % (prefix, info_path))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
