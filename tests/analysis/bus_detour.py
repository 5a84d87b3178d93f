#!/usr/bin/env python3
# ============================================================================
# bus_detour.py : routed length of the capture macros' read buses
# ============================================================================
"""Sum the routed wire of every net on a capture macro's read bus and set it
against the net's half-perimeter, by macro. Exit 2 where the DEF or a LEF
cannot be read in full."""

import argparse
import glob
import os
import re
import sys

ORIENT_FLIPS_X = {"FN", "S", "FW", "W"}
ORIENT_FLIPS_Y = {"FS", "S"}


def fail(message):
    print(f"bus_detour: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef_sizes(lef_dir):
    sizes = {}
    pins = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S):
                rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins[(name, pin.group(1))] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not sizes:
        fail(f"no MACRO with a SIZE in {lef_dir}")
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS line in {path}")
    scale = float(units.group(1))

    components = {}
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    for entry in section.group(2).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orient)
    if len(components) != int(section.group(1)):
        fail(f"{len(components)} placed components read of {section.group(1)} in {path}")

    nets = {}
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {path}")
    for entry in re.split(r"\n\s*-\s+", "\n" + section.group(2)):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split()[0]
        head = entry.split("+", 1)[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        length = 0.0
        for wire in re.findall(r"(?:ROUTED|NEW)\s+\S+(.*?)(?=\bNEW\b|;|\+)", entry, re.S):
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                length += (abs(x1 - x0) + abs(y1 - y0)) / scale
        nets[name] = (terms, length)
    if len(nets) != int(section.group(1)):
        fail(f"{len(nets)} nets read of {section.group(1)} in {path}")
    return components, nets


def pin_position(components, sizes, pins, inst, pin):
    master, x, y, orient = components[inst]
    width, height = sizes.get(master, (0.0, 0.0))
    if (master, pin) in pins:
        px, py = pins[(master, pin)]
    else:
        px, py = width / 2, height / 2
    if orient in ORIENT_FLIPS_X:
        px = width - px
    if orient in ORIENT_FLIPS_Y:
        py = height - py
    return x + px, y + py


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--macro-pattern", default=r"u_cap\d_(?:ref\d|obs)\.u_macro")
    parser.add_argument("--bus-pin", default=r"rd_out\[\d+\]")
    args = parser.parse_args()

    sizes, pins = read_lef_sizes(args.lef_dir)
    components, nets = read_def(args.def_file)
    macros = sorted(name for name in components if re.fullmatch(args.macro_pattern, name))
    if not macros:
        fail(f"no macro matches {args.macro_pattern}")

    by_macro = {macro: [0, 0.0, 0.0, 0.0] for macro in macros}
    for name, (terms, length) in nets.items():
        owners = [inst for inst, pin in terms if inst in by_macro and re.fullmatch(args.bus_pin, pin)]
        if not owners:
            continue
        if length == 0.0:
            fail(f"net {name} of a read bus has no routed wire")
        points = [pin_position(components, sizes, pins, inst, pin) for inst, pin in terms if inst in components]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        half_perimeter = (max(xs) - min(xs)) + (max(ys) - min(ys))
        entry = by_macro[owners[0]]
        entry[0] += 1
        entry[1] += length
        entry[2] += half_perimeter
        entry[3] = max(entry[3], length / half_perimeter if half_perimeter > 0 else 0.0)

    print(f"{'macro':24} {'x um':>8} {'nets':>5} {'routed um':>10} {'HPWL um':>9} {'ratio':>6} {'worst':>6}")
    for macro in macros:
        count, routed, half_perimeter, worst = by_macro[macro]
        if count == 0:
            fail(f"no read bus net found on {macro}")
        ratio = routed / half_perimeter
        print(f"{macro:24} {components[macro][1]:8.2f} {count:5d} {routed:10.1f} {half_perimeter:9.1f} {ratio:6.3f} {worst:6.2f}")
        print(f"bus_detour {macro} nets {count} routed {routed:.1f} um hpwl {half_perimeter:.1f} um ratio {ratio:.3f} worst {worst:.2f}")


if __name__ == "__main__":
    main()
