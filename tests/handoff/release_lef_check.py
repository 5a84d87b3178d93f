#!/usr/bin/env python3
# ============================================================================
# release_lef_check.py : hand-off LEF against the released one
# ============================================================================
"""Usage: release_lef_check.py LEF REFERENCE

REFERENCE holds, besides comment lines, one line with the SHA-256 of the
released LEF and the release's name. Exits 0 when the LEF is byte for byte that file, 1 when it differs and
2 when a file cannot be read."""

import hashlib
import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    lef, reference = sys.argv[1:]
    for path in (lef, reference):
        if not os.path.isfile(path):
            print(f"release_lef_check: cannot check: no file {path}")
            return 2
    with open(reference) as source:
        lines = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    found = re.fullmatch(r"([0-9a-f]{64})\s+(\S.*)", lines[0]) if len(lines) == 1 else None
    if not found:
        print(f"release_lef_check: cannot check: {reference} holds no SHA-256 and release")
        return 2
    expected, release = found.groups()
    with open(lef, "rb") as source:
        actual = hashlib.sha256(source.read()).hexdigest()
    if actual != expected:
        print(f"release_lef_check: MISS: {os.path.basename(lef)} has SHA-256 {actual}, {release}'s LEF {expected}")
        return 1
    print(f"release_lef_check: pass: {os.path.basename(lef)} equals {release}'s LEF, SHA-256 {actual}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
