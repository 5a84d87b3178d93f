#!/usr/bin/env python3
# ============================================================================
# design_defines.py : Verilog macros of a design description
# ============================================================================
"""Prints the design description's defines, one NAME=VALUE a line, so that
synthesis, proofs and the project's own benches elaborate the RTL as the
description does. A description without defines prints nothing."""

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_defines.py DESIGN_JSON")
    with open(sys.argv[1]) as handle:
        description = json.load(handle)
    defines = description.get("defines", {})
    if not isinstance(defines, dict):
        sys.exit(f"design_defines: 'defines' of {sys.argv[1]} is not a table")
    for name, value in defines.items():
        if not name.isidentifier() or not str(value).strip():
            sys.exit(f"design_defines: define '{name}' = '{value}' of {sys.argv[1]} cannot be passed")
        print(f"{name}={value}")


if __name__ == "__main__":
    main()
