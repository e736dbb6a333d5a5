#!/usr/bin/env python3
# ============================================================================
# host_mutants.py : run the host testbench on planted faults
# ============================================================================

import argparse
import pathlib
import shlex
import shutil
import subprocess
import sys


def load_table(path):
    mutants = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        if len(fields) != 3 or not all(fields):
            sys.exit(f"host_mutants: FAIL, cannot parse line {number} of {path}")
        mutants.append(fields)
    if not mutants:
        sys.exit(f"host_mutants: FAIL, no faults in {path}")
    return mutants


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--tb", nargs="+", required=True)
    parser.add_argument("--flags", required=True)
    parser.add_argument("--top", default="host_port_tb", help="testbench module, also its binary name")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    shutil.rmtree(build, ignore_errors=True)
    survivors = 0

    for index, (name, original, replacement) in enumerate(load_table(args.table), 1):
        work = build / str(index)
        (work / "rtl").mkdir(parents=True)

        # copy the RTL and plant the fault in one file
        sources = []
        planted = False
        for source in args.rtl:
            path = pathlib.Path(source)
            if path.name == name:
                text = path.read_text()
                if text.count(original) != 1:
                    sys.exit(f"host_mutants: FAIL, fault {index} text found {text.count(original)} times in {name}")
                copy = work / "rtl" / path.name
                copy.write_text(text.replace(original, replacement))
                sources.append(str(copy))
                planted = True
            else:
                sources.append(source)
        if not planted:
            sys.exit(f"host_mutants: FAIL, {name} is not among the RTL files")

        command = ["verilator", *shlex.split(args.flags), "-Mdir", str(work / "obj"),
                   "-o", args.top, *sources, *args.tb]
        with open(work / "build.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                sys.exit(f"host_mutants: FAIL, fault {index} ({name}) does not build")

        with open(work / "run.log", "w") as log:
            try:
                run = subprocess.run([str(work / "obj" / args.top), "+seed=1"],
                                     stdout=log, stderr=subprocess.STDOUT, timeout=600)
                status = run.returncode
            except subprocess.TimeoutExpired:
                status = -1
        output = (work / "run.log").read_text()
        passed = status == 0 and f"{args.top}: PASS" in output
        errors = output.count(" ERROR ")
        if passed:
            survivors += 1
        print(f"fault {index:<2} {name:<18} {'SURVIVED' if passed else f'caught ({errors} errors, exit {status})'}")

    print(f"host_mutants: {index} planted, {survivors} survived")
    print("host_mutants: " + ("PASS" if survivors == 0 else "FAIL"))
    sys.exit(1 if survivors else 0)


if __name__ == "__main__":
    main()
