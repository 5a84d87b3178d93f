#!/usr/bin/env python3
# ============================================================================
# abstract_check.py : LEF abstract against the routed DEF
# ============================================================================
"""Usage: abstract_check.py LEF DEF TECH_LEF [DIE_WIDTH DIE_HEIGHT]

TECH_LEF is the kit's technology LEF, whose spacing tables give the
clearance that the obstructions keep from each supply pin shape. DIE_WIDTH
and DIE_HEIGHT (um) are the die of the variant's pinned core, which the LEF
and the DEF must both have. Exits 0 when the abstract matches the layout,
1 on a miss and 2 when a file or a part of it cannot be read."""

import re
import sys

TOP = "lychee_orx"
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 8)]
POWER_LAYERS = ["M8", "M9"]
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientations as maps of a pin shape's corner about its placement point
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

MISSES = []


class InputError(Exception):
    pass


def judge(ok, text):
    print(f"abstract_check: {'pass' if ok else 'MISS'}: {text}")
    if not ok:
        MISSES.append(text)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    text = read_text(path)
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}\n", text, re.M | re.S)
    if not units or not macro:
        raise InputError(f"{path} has no units or no MACRO {TOP}")
    scale = int(units.group(1))
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    if not size:
        raise InputError(f"{path}: MACRO {TOP} has no SIZE")
    view = {
        "class": (re.search(r"^\s*CLASS (\w+)", body, re.M) or [None, None])[1],
        "size": tuple(round(float(value) * scale) for value in size.groups()),
        "pins": {},
        "obstructions": {},
    }
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, pin_body = found.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise InputError(f"unparsed shape of pin {name}: {line.strip()}")
                shapes.add((layer, *(round(float(value) * scale) for value in words[1:5])))
        if not shapes:
            raise InputError(f"pin {name} of the LEF has no shape")
        view["pins"][name] = {"direction": direction.group(1) if direction else None, "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                view["obstructions"].setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                view["obstructions"][layer].append(tuple(round(float(value) * scale) for value in words[1:5]))
            elif words:
                raise InputError(f"unparsed obstruction line: {line.strip()}")
    return view


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS\n", text, re.M | re.S)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not units or not die or not pins or not rows:
        raise InputError(f"{path} has no UNITS, DIEAREA, PINS or ROW")
    x0, y0, x1, y1 = map(int, die.groups())
    row_y = sorted({int(row[1]) for row in rows})
    row_height = min(upper - lower for lower, upper in zip(row_y, row_y[1:]))
    core = (min(int(row[0]) for row in rows), row_y[0],
            max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows), row_y[-1] + row_height)
    layout = {
        "units": int(units.group(1)),
        "origin": (x0, y0),
        "size": (x1 - x0, y1 - y0),
        "core": tuple(value - offset for value, offset in zip(core, (x0, y0, x0, y0))),
        "pins": {},
    }
    for statement in pins.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise InputError(f"unparsed DEF pin: {statement.strip()[:80]}")
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        layout["pins"].setdefault(name, {"direction": direction.group(1) if direction else None,
                                         "use": use.group(1) if use else None, "shapes": set()})
        # A statement holds one or more ports, each its shapes and then its place.
        pending = []
        for item in re.finditer(r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                r"|\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement):
            if item.group(1):
                pending.append((item.group(1), *map(int, item.group(2, 3, 4, 5))))
                continue
            x, y, orient = int(item.group(6)), int(item.group(7)), item.group(8)
            if orient not in ORIENT:
                raise InputError(f"pin {name} has orientation {orient}")
            for layer, ax, ay, bx, by in pending:
                corners = [ORIENT[orient](ax, ay), ORIENT[orient](bx, by)]
                xs = [x + corner[0] - x0 for corner in corners]
                ys = [y + corner[1] - y0 for corner in corners]
                layout["pins"][name]["shapes"].add((layer, min(xs), min(ys), max(xs), max(ys)))
            pending = []
        if pending or not layout["pins"][name]["shapes"]:
            raise InputError(f"DEF pin {name} has a shape without a place, or none")
    return layout


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def read_spacing_tables(path, layers, scale):
    """Parallel run spacing table of each layer, in database units: the run
    lengths and, for each width, the spacings."""
    text = read_text(path)
    tables = {}
    for layer in layers:
        body = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}\n", text, re.M | re.S)
        table = body and re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body.group(1))
        if not table:
            raise InputError(f"{path} has no parallel run spacing table on {layer}")
        words = table.group(1).split()
        first_width = words.index("WIDTH")
        lengths = [round(float(value) * scale) for value in words[:first_width]]
        rows = []
        for row in " ".join(words[first_width:]).split("WIDTH")[1:]:
            values = [round(float(value) * scale) for value in row.split()]
            if len(values) != len(lengths) + 1:
                raise InputError(f"unparsed spacing table row on {layer}: WIDTH{row}")
            rows.append((values[0], values[1:]))
        tables[layer] = (lengths, rows)
    return tables


def wide_spacing(table, run):
    """Spacing of the table's widest row at a parallel run length: an
    obstruction may be as wide as the die."""
    lengths, rows = table
    column = max(index for index, length in enumerate(lengths) if index == 0 or run > length)
    return rows[-1][1][column]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def side(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    sides = [name for name, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                        ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    return "+".join(sides) or "area"


def clip(rects, box):
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    return [r for r in clipped if r[0] < r[2] and r[1] < r[3]]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(rects, box, holes=()):
    """True when the rectangles together cover the box, but for the holes."""
    clipped = clip(rects, box)
    holes = clip(holes, box)
    xs = sorted({box[0], box[2], *(r[0] for r in clipped + holes), *(r[2] for r in clipped + holes)})
    ys = sorted({box[1], box[3], *(r[1] for r in clipped + holes), *(r[3] for r in clipped + holes)})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if any(r[0] < x < r[2] and r[1] < y < r[3] for r in holes):
                continue
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in clipped):
                return False
    return True


def grow(shape, margin):
    return (shape[0] - margin, shape[1] - margin, shape[2] + margin, shape[3] + margin)


def main():
    if len(sys.argv) not in (4, 6):
        print(__doc__)
        return 2
    lef = read_lef(sys.argv[1])
    layout = read_def(sys.argv[2])

    if lef["class"] != "BLOCK":
        judge(False, f"the LEF's class is {lef['class']}, not BLOCK")
    judge(lef["size"] == layout["size"],
          f"size {lef['size'][0] / 1000:.3f} x {lef['size'][1] / 1000:.3f} um in the LEF, "
          f"{layout['size'][0] / 1000:.3f} x {layout['size'][1] / 1000:.3f} um in the DEF")
    if len(sys.argv) == 6:
        try:
            die = tuple(round(float(value) * layout["units"]) for value in sys.argv[4:6])
        except ValueError:
            raise InputError(f"unparsed die {sys.argv[4:6]}")
        judge(lef["size"] == die and layout["size"] == die,
              f"the die of the pinned core, {die[0] / 1000:.3f} x {die[1] / 1000:.3f} um, in the LEF and the DEF")

    # Pins: names, directions, layers, shapes, sides
    lef_names, def_names = set(lef["pins"]), set(layout["pins"])
    judge(lef_names == def_names,
          f"{len(lef_names)} pins in the LEF, {len(def_names)} in the DEF"
          + (f"; only in the LEF: {sorted(lef_names - def_names)[:5]}, only in the DEF: "
             f"{sorted(def_names - lef_names)[:5]}" if lef_names != def_names else ", the same names"))
    wrong_direction = [name for name in lef_names & def_names
                       if lef["pins"][name]["direction"] != layout["pins"][name]["direction"]]
    judge(not wrong_direction, "pin directions equal the DEF's"
          + (f" but for {sorted(wrong_direction)[:5]}" if wrong_direction else ""))
    moved = [name for name in lef_names & def_names
             if lef["pins"][name]["shapes"] != layout["pins"][name]["shapes"]]
    judge(not moved, "pin layers and shapes equal the DEF's" + (f" but for {sorted(moved)[:5]}" if moved else ""))

    sides = {}
    for name in sorted(lef_names & def_names):
        lef_sides = {side(shape, lef["size"]) for shape in lef["pins"][name]["shapes"]}
        def_sides = {side(shape, layout["size"]) for shape in layout["pins"][name]["shapes"]}
        layers = sorted({shape[0] for shape in lef["pins"][name]["shapes"]})
        if lef_sides != def_sides:
            judge(False, f"pin {name} lies on {lef_sides} in the LEF and on {def_sides} in the DEF")
        key = ("/".join(sorted(lef_sides)), "/".join(layers))
        sides[key] = sides.get(key, 0) + 1
    for (where, layers), count in sorted(sides.items()):
        print(f"abstract_check: {count:4d} pins on {where}, layer {layers}")

    # Obstructions over the core on every signal layer
    core = layout["core"]
    for layer in BLOCKED_LAYERS:
        rects = lef["obstructions"].get(layer, [])
        judge(bool(rects) and covers(rects, core),
              f"obstructions on {layer} cover the core ({core[0] / 1000:.2f}, {core[1] / 1000:.2f}) to "
              f"({core[2] / 1000:.2f}, {core[3] / 1000:.2f}) um")

    # Supply pins free of obstruction on their own layer, with the layer's
    # spacing, and M8 and M9 blocked over the rest of the die
    supply = {}
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            for layer, *shape in pin["shapes"]:
                supply.setdefault(layer, []).append((name, tuple(shape)))
    judge(bool(supply), f"the DEF has supply pins: {sorted({name for shapes in supply.values() for name, _ in shapes})}")
    tables = read_spacing_tables(sys.argv[3], sorted(set(supply) | set(POWER_LAYERS)), layout["units"])
    openings = {}
    for layer, shapes in sorted(supply.items()):
        rects = lef["obstructions"].get(layer, [])
        counts = ", ".join(f"{name} {sum(owner == name for owner, _ in shapes)}"
                           for name in sorted({owner for owner, _ in shapes}))
        covered = [name for name, shape in shapes if any(overlaps(rect, shape) for rect in rects)]
        judge(not covered, f"{len(shapes)} supply pin shapes on {layer} ({counts}), "
              + (f"{len(covered)} under obstructions on {layer}: {sorted(set(covered))}" if covered
                 else f"none under the {len(rects)} obstruction rectangles on {layer}"))

        runs = [max(shape[2] - shape[0], shape[3] - shape[1]) for _, shape in shapes]
        clearances = [wide_spacing(tables[layer], run) for run in runs]
        openings[layer] = [grow(shape, clearance) for (_, shape), clearance in zip(shapes, clearances)]
        near = [name for (name, _), opening in zip(shapes, openings[layer])
                if any(overlaps(rect, opening) for rect in rects)]
        spacings = sorted(set(clearances))
        runs = sorted(set(runs))
        judge(not near, f"obstructions on {layer} keep {spacings[0] / 1000:.3f}"
              + (f" to {spacings[-1] / 1000:.3f}" if len(spacings) > 1 else "")
              + f" um from them, the spacing of {layer} for the widest shapes at a parallel run of "
              + f"{runs[0] / 1000:.3f}" + (f" to {runs[-1] / 1000:.3f}" if len(runs) > 1 else "") + " um"
              + (f", but not from {sorted(set(near))}" if near else ""))

    die = (0, 0, *layout["size"])
    for layer in POWER_LAYERS:
        rects = lef["obstructions"].get(layer, [])
        holes = openings.get(layer, [])
        judge(bool(rects) and covers(rects, die, holes),
              f"obstructions on {layer} cover the die (0, 0) to ({die[2] / 1000:.2f}, {die[3] / 1000:.2f}) um"
              + (f" but for the {len(holes)} supply pin shapes and their clearance" if holes else "")
              + f", in {len(rects)} RECT")

    if MISSES:
        print(f"abstract_check: {len(MISSES)} misses")
        return 1
    print("abstract_check: the abstract matches the layout")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"abstract_check: cannot check: {error}")
        sys.exit(2)
