#!/usr/bin/env python3
# ============================================================================
# relocate_design.py : design.json of the patched copy, paths from the root
# ============================================================================
"""Rewrites the copied design.json so that each file it names is the copy's.

Usage: relocate_design.py COPY_DIR

Sign-off and the bench run from the repository root, so the copy's sources,
bench, case files and model are named by their path from there. The
specification stays the repository's. Each bench run reads the case files of
the copy, by a plusarg of the bench.
"""

import json
import os
import sys


def relocated(copy_dir, path):
    moved = os.path.join(copy_dir, path)
    if not os.path.exists(moved):
        sys.exit(f"relocate_design: {moved} does not exist")
    return moved


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: relocate_design.py COPY_DIR")
    copy_dir = os.path.normpath(sys.argv[1])
    design_file = os.path.join(copy_dir, "design.json")
    with open(design_file) as handle:
        design = json.load(handle)

    design["files"] = [relocated(copy_dir, path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [relocated(copy_dir, path) for path in bench["files"]]
    bench["data"] = [relocated(copy_dir, path) for path in bench["data"]]
    cases_dir = relocated(copy_dir, "tests/cases")
    bench["plusargs"] = [f"{entry} +cases_dir={cases_dir}" for entry in bench["plusargs"]]
    design["model"] = relocated(copy_dir, design["model"])

    with open(design_file, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"relocate_design: {design_file} names the copy's files")


if __name__ == "__main__":
    main()
