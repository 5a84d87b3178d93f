# ============================================================================
# congestion_map.py : global-route congestion map from the route guides
# ============================================================================
"""Draws the global route's use of each gcell as a PNG heat map.

For every layer from M2 to M7, a guide that runs over more than one gcell
along the layer's direction uses one track in each gcell that it crosses.
A gcell's share is the highest over the layers of tracks used to tracks
there. Gcells under a macro count only the layers above its obstructions
(M5 to M7). The map shows the share from black (0) through blue, green
and yellow to red (100% and more); macros are outlined in white.

Usage: python3 runs/congestion_map.py --guide FILE --def FILE --out FILE.png
"""

import argparse
import re
import struct
import sys
import zlib

# Track pitch (um) and direction of each routing layer of the kit
LAYERS = {
    "M2": (0.036, "H"),
    "M3": (0.036, "V"),
    "M4": (0.048, "H"),
    "M5": (0.048, "V"),
    "M6": (0.064, "H"),
    "M7": (0.064, "V"),
}

# Layers that a fakeram's obstructions cover
MACRO_LAYERS = {"M2", "M3", "M4"}

MACRO_SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0)}

PIXELS_PER_GCELL = 3

# Colour ramp: share of tracks used, RGB
RAMP = [
    (0.00, (0, 0, 0)),
    (0.25, (0, 0, 200)),
    (0.50, (0, 180, 0)),
    (0.75, (230, 220, 0)),
    (1.00, (230, 0, 0)),
]


def read_def(def_file):
    """Database units, die box and macro boxes (um) of the DEF."""
    units = None
    die = None
    macros = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(fakeram_\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:]
            else:
                found = component.match(line)
                if found:
                    width, height = MACRO_SIZES[found.group(2)]
                    orient = found.group(5)
                    if orient in ("R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    x = int(found.group(3)) / units
                    y = int(found.group(4)) / units
                    macros.append((x, y, x + width, y + height))
            if line.startswith("NETS "):
                break
    if units is None or die is None:
        raise SystemExit("congestion map: the DEF has no UNITS or DIEAREA")
    if not macros:
        raise SystemExit("congestion map: no fakeram macro found in the DEF")
    return units, [value / units for value in die], macros


def read_guides(guide_file, units):
    """Guide boxes (um) by layer."""
    boxes = {layer: [] for layer in LAYERS}
    line_format = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(guide_file) as guides:
        for line in guides:
            found = line_format.match(line.strip())
            if found and found.group(5) in boxes:
                boxes[found.group(5)].append([int(found.group(index)) / units for index in range(1, 5)])
    if not any(boxes.values()):
        raise SystemExit("congestion map: no guide on M2 to M7")
    return boxes


def gcell_size(boxes):
    """The smallest guide side, which is one gcell."""
    sides = []
    for layer_boxes in boxes.values():
        for lx, ly, ux, uy in layer_boxes[:20000]:
            sides.extend((ux - lx, uy - ly))
    return min(side for side in sides if side > 0)


def layer_share(layer_boxes, layer, die, macros, gcell, columns, rows):
    """Share of the layer's tracks used in each gcell, rows by columns."""
    pitch, direction = LAYERS[layer]
    demand = [[0] * columns for _ in range(rows)]
    for lx, ly, ux, uy in layer_boxes:
        first_column = int((lx - die[0]) / gcell + 0.5)
        last_column = int((ux - die[0]) / gcell + 0.5) - 1
        first_row = int((ly - die[1]) / gcell + 0.5)
        last_row = int((uy - die[1]) / gcell + 0.5) - 1
        along = last_column - first_column if direction == "H" else last_row - first_row
        if along < 1:
            continue
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                demand[row][column] += 1
    tracks = gcell / pitch
    share = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        y = die[1] + (row + 0.5) * gcell
        for column in range(columns):
            if not demand[row][column]:
                continue
            x = die[0] + (column + 0.5) * gcell
            if layer in MACRO_LAYERS and any(lx <= x <= ux and ly <= y <= uy for lx, ly, ux, uy in macros):
                continue
            share[row][column] = demand[row][column] / tracks
    return share


def usage_map(boxes, die, macros, gcell):
    """Highest share over the layers in each gcell, and each layer's figures."""
    columns = int(round((die[2] - die[0]) / gcell)) + 1
    rows = int(round((die[3] - die[1]) / gcell)) + 1
    highest = [[0.0] * columns for _ in range(rows)]
    figures = {}
    for layer in LAYERS:
        share = layer_share(boxes[layer], layer, die, macros, gcell, columns, rows)
        used = sorted(value for line in share for value in line if value > 0)
        if not used:
            raise SystemExit(f"congestion map: no guide on {layer} spans two gcells")
        figures[layer] = (used[-1], used[int(0.99 * (len(used) - 1))], sum(1 for value in used if value > 1.0))
        for row in range(rows):
            for column in range(columns):
                highest[row][column] = max(highest[row][column], share[row][column])
    return highest, figures


def colour(value):
    if value >= RAMP[-1][0]:
        return RAMP[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if value <= high:
            weight = (value - low) / (high - low)
            return tuple(int(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"tEXt", b"Software\x00generated by runs/congestion_map.py"))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def draw(share, die, macros, gcell, path):
    rows = len(share)
    columns = len(share[0])
    scale = PIXELS_PER_GCELL
    pixels = [[(0, 0, 0)] * (columns * scale) for _ in range(rows * scale)]
    for row in range(rows):
        for column in range(columns):
            rgb = colour(share[row][column])
            for dy in range(scale):
                line = pixels[(rows - 1 - row) * scale + dy]
                for dx in range(scale):
                    line[column * scale + dx] = rgb

    def to_pixel(x, y):
        column = int((x - die[0]) / gcell * scale)
        row = rows * scale - 1 - int((y - die[1]) / gcell * scale)
        return min(max(column, 0), columns * scale - 1), min(max(row, 0), rows * scale - 1)

    white = (255, 255, 255)
    for lx, ly, ux, uy in macros + [die]:
        left, top = to_pixel(lx, uy)
        right, bottom = to_pixel(ux, ly)
        for column in range(left, right + 1):
            pixels[top][column] = white
            pixels[bottom][column] = white
        for row in range(top, bottom + 1):
            pixels[row][left] = white
            pixels[row][right] = white
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, macros = read_def(arguments.def_file)
    boxes = read_guides(arguments.guide, units)
    gcell = gcell_size(boxes)
    share, figures = usage_map(boxes, die, macros, gcell)
    draw(share, die, macros, gcell, arguments.out)

    print(f"congestion map: gcell {gcell:.3f} um; share of tracks used in the gcells that a layer's routes cross")
    print("layer  highest  99th percentile  gcells over their tracks")
    for layer, (highest, percentile, over) in figures.items():
        print(f"{layer:5}  {highest:7.2f}  {percentile:15.2f}  {over:24d}")
    print(f"congestion map: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
