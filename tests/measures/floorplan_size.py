#!/usr/bin/env python3
# ============================================================================
# floorplan_size.py : starting utilisation and die aspect
# ============================================================================
"""Usage: floorplan_size.py DEF [CELL_AREA_BUDGET_UM2]

Reads the DEF of the scan-swapped netlist on its floorplan (before
placement adds buffers) and measures the starting utilisation, the cell
area of the netlist (taps aside) plus the macro area over the core area,
and the die's aspect, width over height (specification, section 10).

Limits: utilisation 54% within 1.0 point, since the core height steps by
2.16 um (macro pins on the M4 track grid and whole rows), which moves the
utilisation by up to 0.8 point; aspect 3:2 within 0.5%. With a budget, the
cell area must also stay within it: the layout's cell area at 55.0% starting
utilisation on its pinned core. Exits 1 on a miss, 2 on missing input."""

import sys

from layout import PHYSICAL_ONLY, Design, InputError, read_lefs, run

UTILISATION_PCT = 54.0
UTILISATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE_PCT = 0.5


def main():
    if len(sys.argv) not in (2, 3):
        raise InputError("usage: floorplan_size.py DEF [CELL_AREA_BUDGET_UM2]")
    budget = None
    if len(sys.argv) == 3:
        try:
            budget = float(sys.argv[2])
        except ValueError:
            raise InputError(f"cell area budget '{sys.argv[2]}' is not a number") from None
    design = Design(sys.argv[1])
    masters = read_lefs()

    cell_area = macro_area = 0.0
    for name, entry in design.components.items():
        master = entry[0]
        if master not in masters:
            raise InputError(f"no LEF view of {master} ({name})")
        if PHYSICAL_ONLY.match(master):
            continue
        area = masters[master].width * masters[master].height
        if master.startswith("fakeram"):
            macro_area += area
        else:
            cell_area += area

    x0, y0, x1, y1 = design.core_box()
    core_area = (x1 - x0) * (y1 - y0)
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    utilisation = 100.0 * (cell_area + macro_area) / core_area
    aspect = die_width / die_height

    utilisation_ok = abs(utilisation - UTILISATION_PCT) <= UTILISATION_TOLERANCE
    aspect_ok = abs(aspect / ASPECT - 1.0) * 100.0 <= ASPECT_TOLERANCE_PCT
    print(f"floorplan_size: {design.path}")
    print(f"floorplan_size: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"core {x1 - x0:.3f} x {y1 - y0:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
    print(f"floorplan_size: starting utilisation {utilisation:.2f} % (limit {UTILISATION_PCT:.0f} "
          f"+- {UTILISATION_TOLERANCE:.1f}, {'pass' if utilisation_ok else 'MISS'})")
    print(f"floorplan_size: die aspect {aspect:.4f} (limit {ASPECT} +- {ASPECT_TOLERANCE_PCT} %, "
          f"{'pass' if aspect_ok else 'MISS'})")
    budget_ok = True
    if budget is not None:
        budget_ok = cell_area <= budget
        print(f"floorplan_size: cell area {cell_area:.1f} um2 of the budget {budget:.0f} um2, "
              f"{budget - cell_area:.1f} um2 left ({'pass' if budget_ok else 'MISS'})")
    return 0 if utilisation_ok and aspect_ok and budget_ok else 1


if __name__ == "__main__":
    run(main)
