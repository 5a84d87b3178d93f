#!/usr/bin/env python3
# ============================================================================
# unit_placement.py : where each unit's cells lie
# ============================================================================
"""Usage: unit_placement.py DEF

Groups the placed cells of a DEF by unit (the first level of the instance
name, with each Gram lane on its own) and prints, for each unit, its cells,
their centroid and the box that holds the middle 80% of them in x and in y.
Cells of the top level and physical cells (taps, fill) form no unit. Exits
2 on a missing file, a component line that cannot be read, or a DEF with no
placed cell of a unit."""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS_HEADER = re.compile(r"^COMPONENTS\s+(\d+)\s*;")
LANE = re.compile(r"^u_gram\.lanes\\?\[(\d+)\\?\]")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


def unit_of(name):
    lane = LANE.match(name)
    if lane:
        return "u_gram lane %s" % lane.group(1)
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main(argv):
    if len(argv) != 2:
        raise InputError("usage: unit_placement.py DEF")
    try:
        text = open(argv[1]).read().splitlines()
    except OSError as error:
        raise InputError(str(error)) from None
    units = 0
    in_components = False
    declared = None
    read = 0
    points = {}
    for line in text:
        if declared is None:
            match = UNITS_HEADER.match(line)
            if match:
                declared = int(match.group(1))
                in_components = True
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            continue
        if not in_components:
            continue
        if line.startswith("END COMPONENTS"):
            in_components = False
            continue
        if not line.strip().startswith("- "):
            continue
        match = COMPONENT.match(line)
        if not match:
            raise InputError("component line not read: %s" % line.strip()[:100])
        read += 1
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        unit = unit_of(name)
        if unit is None:
            continue
        points.setdefault(unit, []).append((x / units, y / units))
    if declared is None or units == 0:
        raise InputError("%s has no COMPONENTS section or no units" % argv[1])
    if read != declared:
        raise InputError("%d of %d components read" % (read, declared))
    if not points:
        raise InputError("no placed cell of a unit in %s" % argv[1])

    print("unit_placement: %s" % argv[1])
    print("%-16s %7s %9s %9s %19s %19s" % ("unit", "cells", "x (um)", "y (um)", "x, middle 80%", "y, middle 80%"))
    for unit in sorted(points):
        xs = [point[0] for point in points[unit]]
        ys = [point[1] for point in points[unit]]
        print("%-16s %7d %9.1f %9.1f %9.1f to %6.1f %9.1f to %6.1f" % (
            unit, len(xs), sum(xs) / len(xs), sum(ys) / len(ys),
            percentile(xs, 0.1), percentile(xs, 0.9), percentile(ys, 0.1), percentile(ys, 0.9)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except InputError as error:
        print("unit_placement: %s" % error, file=sys.stderr)
        sys.exit(2)
