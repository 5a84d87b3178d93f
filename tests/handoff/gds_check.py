#!/usr/bin/env python3
# ============================================================================
# gds_check.py : filled GDS against the routed DEF
# ============================================================================
"""Usage: gds_check.py GDS DEF

Exits 0 when the GDS holds every instance of the DEF, fillers included,
1 on a miss and 2 when a file cannot be read."""

import os
import re
import sys

import klayout.db as db

TOP = "lychee_orx"

# The SRAM macros have no layout in the kit and stay empty cells.
BLACK_BOXES = re.compile(r"^fakeram_256x(64|128)$")
FILLERS = re.compile(r"^FILLER")

MISSES = []


class InputError(Exception):
    pass


def judge(ok, text):
    print(f"gds_check: {'pass' if ok else 'MISS'}: {text}")
    if not ok:
        MISSES.append(text)


def def_masters(path):
    """Die in database units and the count of each master in COMPONENTS."""
    if not os.path.isfile(path):
        raise InputError(f"no DEF file {path}")
    with open(path) as source:
        text = source.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S)
    if not die or not units or not section:
        raise InputError(f"{path} has no DIEAREA, UNITS or COMPONENTS")
    counts = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component: {statement.strip()[:80]}")
        counts[words[2]] = counts.get(words[2], 0) + 1
    if sum(counts.values()) != int(section.group(1)):
        raise InputError(f"COMPONENTS announces {section.group(1)} and holds {sum(counts.values())}")
    return tuple(int(value) / int(units.group(1)) for value in die.groups()), counts


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    gds, def_file = sys.argv[1:]
    die, expected = def_masters(def_file)
    if not os.path.isfile(gds):
        raise InputError(f"no GDS file {gds}")
    layout = db.Layout()
    layout.read(gds)

    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [TOP], f"top cells {tops}")
    if TOP not in tops:
        return 1
    top = layout.cell(TOP)

    found = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        found[name] = found.get(name, 0) + count
    differ = sorted(name for name in set(expected) | set(found) if expected.get(name, 0) != found.get(name, 0))
    judge(not differ, f"{sum(found.values())} cell instances in the GDS, {sum(expected.values())} in the DEF"
                      + (f", counts differ for {differ[:5]}" if differ else ", each master alike"))

    fillers = sum(count for name, count in found.items() if FILLERS.match(name))
    judge(fillers > 0 and fillers == sum(count for name, count in expected.items() if FILLERS.match(name)),
          f"{fillers} filler cells, as in the DEF")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not BLACK_BOXES.match(cell.name))
    judge(not empty, "every cell but the SRAM macros has a layout" + (f" but for {empty[:5]}" if empty else ""))

    box = top.dbbox()
    inside = (box.left >= die[0] - 1e-3 and box.bottom >= die[1] - 1e-3
              and box.right <= die[2] + 1e-3 and box.top <= die[3] + 1e-3)
    judge(inside, f"layout extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um "
                  f"within the die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um")

    if MISSES:
        print(f"gds_check: {len(MISSES)} misses")
        return 1
    print("gds_check: the GDS holds the filled layout")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"gds_check: cannot check: {error}")
        sys.exit(2)
