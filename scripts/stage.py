#!/usr/bin/env python3
# ============================================================================
# stage.py : run a flow stage when its inputs' content changed
# ============================================================================
"""Usage: stage.py STAMP INPUT... -- COMMAND...

Hashes the named inputs (files, or folders walked in sorted order) together
with the command line. When STAMP holds the same digest the stage is skipped,
otherwise the command runs and STAMP is written after it succeeds. File dates
play no part, so a fresh checkout over an old build folder redoes only the
stages whose inputs really changed.
"""

import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    for part in command:
        h.update(part.encode() + b"\0")
    for path in paths:
        if os.path.isdir(path):
            files = sorted(
                os.path.join(root, name)
                for root, _, names in os.walk(path)
                for name in names
            )
        else:
            files = [path]
        for name in files:
            if not os.path.exists(name):
                sys.exit(f"stage: input {name} does not exist")
            h.update(name.encode() + b"\0")
            with open(name, "rb") as handle:
                h.update(hashlib.sha256(handle.read()).digest())
    return h.hexdigest()


def main():
    if "--" not in sys.argv or len(sys.argv) < 4:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    stamp, inputs, command = sys.argv[1], sys.argv[2:split], sys.argv[split + 1:]
    if not command:
        sys.exit("stage: no command")

    want = digest(inputs, command)
    if os.path.exists(stamp) and open(stamp).read().strip() == want:
        print(f"stage: {stamp} is up to date")
        return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(want + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
