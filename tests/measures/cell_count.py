#!/usr/bin/env python3
# ============================================================================
# cell_count.py : placed cells against the planned 50,000
# ============================================================================
"""Usage: cell_count.py DEF

Counts the placed logic cells of a DEF (taps, fill, decap and macros
aside) and reports them against the specification's planned 50,000. The
plan is an estimate, so the ratio is reported and not judged. Exits 2 on
missing input or on a cell that is not placed."""

import sys

from layout import Design, InputError, run

PLANNED_CELLS = 50000


def main():
    if len(sys.argv) != 2:
        raise InputError("usage: cell_count.py DEF")
    design = Design(sys.argv[1])
    cells = design.standard_cells()
    unplaced = [name for name in cells if design.components[name][1] == "UNPLACED"]
    if unplaced:
        raise InputError(f"{len(unplaced)} cells are not placed, the first {unplaced[0]}")
    if not cells:
        raise InputError(f"no standard cell in {design.path}")

    registers = sum(1 for master in cells.values() if master.startswith(("SDF", "DFF", "DLL", "DHL")))
    buffers = sum(1 for master in cells.values() if master.startswith(("BUF", "INV", "HB", "CKINV")))
    macros = sum(1 for entry in design.components.values() if entry[0].startswith("fakeram"))
    print(f"cell_count: {design.path}")
    print(f"cell_count: {len(cells)} placed cells ({registers} registers and latches, "
          f"{buffers} buffers and inverters), {macros} macros")
    print(f"cell_count: {len(cells) / PLANNED_CELLS:.2f} times the planned {PLANNED_CELLS} "
          f"(an estimate, not a limit)")
    return 0


if __name__ == "__main__":
    run(main)
