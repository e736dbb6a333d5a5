#!/usr/bin/env python3
# ============================================================================
# release_rule_stub.py : stand-in checks for the release rule cases
# ============================================================================
"""Usage: release_rule_stub.py timing|crossings PATH ... [--markdown OUT]

Takes the place of timing_check.py or cdc_check.py in release-check, so that
the rule itself can be driven through its cases. PATH names a seed folder
(or a file in it). The verdict of seed N is word N of RULE_TIMING or
RULE_CROSSINGS. A missing seed folder is not reported, as with the real
checks.
"""

import os
import re
import sys


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("timing", "crossings"):
        sys.exit(__doc__)
    path = sys.argv[2]
    folder = path if os.path.isdir(path) else os.path.dirname(path)
    match = re.search(r"seed(\d+)$", folder.rstrip("/"))
    if not match or not os.path.isdir(folder):
        sys.exit(f"release_rule_stub: {folder}: no such seed run")
    verdicts = os.environ.get("RULE_" + sys.argv[1].upper(), "").split()
    seed = int(match.group(1))
    if seed > len(verdicts) or verdicts[seed - 1] not in ("met", "missed"):
        sys.exit(f"release_rule_stub: no {sys.argv[1]} verdict for seed {seed}")
    if "--markdown" in sys.argv:
        with open(sys.argv[sys.argv.index("--markdown") + 1], "w") as handle:
            handle.write(f"seed {seed}: {sys.argv[1]} {verdicts[seed - 1]}\n")
    print(f"seed {seed}: {sys.argv[1]} {verdicts[seed - 1]}")
    return 0 if verdicts[seed - 1] == "met" else 1


if __name__ == "__main__":
    sys.exit(main())
