#!/usr/bin/env python3
# ============================================================================
# abstract_check.py : LEF abstract against the routed DEF
# ============================================================================
"""Usage: abstract_check.py LEF DEF

Exits 0 when the abstract matches the layout, 1 on a miss and 2 when a file
or a part of it cannot be read."""

import re
import sys

TOP = "lychee_orx"
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 8)]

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
        layout["pins"].setdefault(name, {"direction": direction.group(1) if direction else None, "shapes": set()})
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
# Geometry
# ----------------------------------------------------------------------------
def side(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    sides = [name for name, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                        ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    return "+".join(sides) or "area"


def covers(rects, box):
    """True when the rectangles together cover the box."""
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({box[0], box[2], *(r[0] for r in clipped), *(r[2] for r in clipped)})
    ys = sorted({box[1], box[3], *(r[1] for r in clipped), *(r[3] for r in clipped)})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in clipped):
                return False
    return True


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    lef = read_lef(sys.argv[1])
    layout = read_def(sys.argv[2])

    if lef["class"] != "BLOCK":
        judge(False, f"the LEF's class is {lef['class']}, not BLOCK")
    judge(lef["size"] == layout["size"],
          f"size {lef['size'][0] / 1000:.3f} x {lef['size'][1] / 1000:.3f} um in the LEF, "
          f"{layout['size'][0] / 1000:.3f} x {layout['size'][1] / 1000:.3f} um in the DEF")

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
