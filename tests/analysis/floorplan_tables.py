#!/usr/bin/env python3
# ============================================================================
# floorplan_tables.py : pin map, macros, keep-outs and bumps as tables
# ============================================================================
"""Usage: floorplan_tables.py DEF SIGNOFF_CONFIG

Prints the pin map, the macro placement, the placement keep-outs and the
bump feed points of a placed or routed DEF as reStructuredText tables for
the integration notes. The bump points come from the [power] table of the
sign-off configuration, and each must lie inside the die. Exits 2 on a
missing or unreadable input, or on a pin that lies on no edge."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measures"))

from layout import Design, InputError, ORIENTATIONS, read_lefs, run, signoff_tables  # noqa: E402

# A pin lies on an edge when its centre is this close to it (um).
EDGE_TOLERANCE = 1.0

# The chip's bump grid (um), as the power grid stage lays it out
BUMP_ORIGIN = 25.0
BUMP_PITCH = 50.0
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def edge_of(design, pin):
    x0, y0, x1, y1 = design.die
    distances = {"west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1),
                 "south": abs(pin["y"] - y0), "north": abs(pin["y"] - y1)}
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE:
        raise InputError(f"pin at ({pin['x']}, {pin['y']}) lies on no edge of the die")
    return edge


def pin_map(design):
    groups = {}
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            raise InputError(f"pin {name} is not placed")
        found = BUS_BIT.match(name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        groups.setdefault(base, []).append((bit, pin))
    if not groups:
        raise InputError(f"no signal pin in {design.path}")

    rows = []
    for base, bits in groups.items():
        edge = edge_of(design, bits[0][1])
        along = "y" if edge in ("west", "east") else "x"
        for _, pin in bits:
            if edge_of(design, pin) != edge:
                raise InputError(f"the bits of {base} lie on more than one edge")
        layers = sorted({pin["layer"] for _, pin in bits})
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        if bits[0][0] is None:
            label = base
            span = f"{bits[0][1][along]:.2f}"
        else:
            label = f"{base}[{bits[-1][0]}:{bits[0][0]}]"
            span = f"{bits[-1][1][along]:.2f} to {bits[0][1][along]:.2f}"
        direction = bits[0][1]["direction"].lower()
        rows.append((edge, min(pin[along] for _, pin in bits), label, direction, ",".join(layers), along, span))

    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], -row[1] if row[0] in ("west", "east") else row[1]))
    return table(("edge", "port", "dir", "layer", "axis", "position (um)"),
                 [(edge, label, direction, layers, along, span)
                  for edge, _, label, direction, layers, along, span in rows])


def macro_placement(design, lefs):
    rows = []
    for name, (master, status, x, y, orientation) in design.components.items():
        if master not in lefs or not master.startswith("fakeram"):
            continue
        if status == "UNPLACED":
            raise InputError(f"macro {name} is not placed")
        width, height = lefs[master].width, lefs[master].height
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        pins_face = "west" if ORIENTATIONS[orientation] in ("R0", "MX") else "east"
        rows.append((name, master, ORIENTATIONS[orientation], status.lower(),
                     f"{x:.3f}", f"{y:.3f}", f"{x + width:.3f}", f"{y + height:.3f}", pins_face))
    if not rows:
        raise InputError(f"no macro in {design.path}")
    rows.sort(key=lambda row: (float(row[5]), float(row[4])))
    return table(("instance", "master", "orient", "status", "x0", "y0", "x1", "y1", "pins face"), rows)


def keep_outs(design, lefs):
    rows = []
    for kind, soft, x0, y0, x1, y1 in design.blockages:
        rows.append((f"{kind.lower()}{', soft' if soft else ''}", f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}"))

    # Row halo: the least distance from a macro to a placement row
    halos = []
    for name, (master, status, x, y, orientation) in design.components.items():
        if not master.startswith("fakeram") or master not in lefs:
            continue
        macro_x1, macro_y1 = x + lefs[master].width, y + lefs[master].height
        for row_x0, row_y0, row_x1, _ in design.rows:
            row_y1 = row_y0 + design.row_height
            gap_x = max(0.0, row_x0 - macro_x1, x - row_x1)
            gap_y = max(0.0, row_y0 - macro_y1, y - row_y1)
            gap = max(gap_x, gap_y)
            if gap < 1e-6:
                raise InputError(f"a placement row at ({row_x0}, {row_y0}) overlaps macro {name}")
            halos.append(gap)
    return table(("kind", "x0", "y0", "x1", "y1"), rows), (min(halos) if halos else None)


def bump_points(config_path, design):
    sources = None
    for config in signoff_tables(config_path):
        sources = sources or config.get("power", {}).get("sources")
    if not sources:
        raise InputError(f"{config_path} and its includes have no [power] sources")
    x0, y0, x1, y1 = design.die

    # Feed points of one bump share its y and lie within a bump width in x.
    bumps = {}
    for net in sorted(sources):
        for layer, x, y in sources[net]:
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                raise InputError(f"{net} feed point ({x}, {y}) lies outside the die")
            key = (net, y, round((x - BUMP_ORIGIN) / BUMP_PITCH))
            bumps.setdefault(key, []).append((layer, x))
    rows = []
    for (net, y, column), points in sorted(bumps.items(), key=lambda item: (item[0][1], item[0][2])):
        straps = ", ".join(f"{x:.2f}" for _, x in sorted(points, key=lambda point: point[1]))
        layers = ",".join(sorted({layer for layer, _ in points}))
        rows.append((net, f"{BUMP_ORIGIN + column * BUMP_PITCH:.0f}", f"{y:.0f}", layers, straps))
    counts = {net: sum(1 for key in bumps if key[0] == net) for net in sources}
    return table(("net", "bump x", "bump y", "layer", "straps fed, x (um)"), rows), counts


def main():
    if len(sys.argv) != 3:
        raise InputError("usage: floorplan_tables.py DEF SIGNOFF_CONFIG")
    design = Design(sys.argv[1])
    lefs = read_lefs()
    x0, y0, x1, y1 = design.die
    cx0, cy0, cx1, cy1 = design.core_box()
    print(f"floorplan_tables: {design.path}")
    print(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, core ({cx0:.3f}, {cy0:.3f}) to ({cx1:.3f}, {cy1:.3f}) um\n")

    print("Pin map\n")
    print(pin_map(design), "\n")

    print("Macros\n")
    print(macro_placement(design, lefs), "\n")

    blockages, halo = keep_outs(design, lefs)
    print("Placement blockages\n")
    print(blockages, "\n")
    if halo is None:
        raise InputError(f"no macro or no row in {design.path}")
    print(f"least distance from a macro to a placement row: {halo:.3f} um\n")

    bumps, counts = bump_points(sys.argv[2], design)
    print("Bump feed points\n")
    print(bumps)
    print("\n" + ", ".join(f"{net} {count} bumps" for net, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    run(main)
