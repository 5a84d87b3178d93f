#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR drop per rail and its map
# ============================================================================
"""Usage: ir_map.py SIGNOFF_OUT SIGNOFF_CONFIG DEF PICTURE

Reads the per-pin voltages that sign-off's ir check wrote for VDD and VSS
(SIGNOFF_OUT/ir/NET.voltage.csv) and the supply of its log, prints the
worst drop of each rail with its place and the nearest bump of the rail,
and draws both rails' drop maps with the macros and bumps of the DEF and
the configuration into PICTURE (PNG, through the KLayout module). The colour
scale ends at the specification's 3% of the supply. Exits 2 on a missing or
unreadable input."""

import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measures"))

from layout import Design, InputError, read_lefs, run, signoff_tables  # noqa: E402

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
TILE_UM = 2.0
PANEL_GAP_UM = 24.0
BUMP_UM = 16.0
COLOURS = [0x2c4fa3, 0x2f7fc1, 0x3aa6c8, 0x52c49b, 0x8fd16a,
           0xd3d84c, 0xf2b73f, 0xf08a34, 0xe0542c, 0xb3202a]
OVER_COLOUR = 0x6b0a4f


def supply_volts(log_path):
    if not os.path.isfile(log_path):
        raise InputError(f"no IR log {log_path}")
    with open(log_path) as text:
        found = re.search(r"^Supply voltage\s*:\s*(\S+) V", text.read(), re.M)
    if not found:
        raise InputError(f"{log_path} gives no supply voltage")
    return float(found.group(1))


def read_voltages(path, rail, supply):
    """(x, y, drop in V, instance, terminal, layer) for every pin of the rail."""
    if not os.path.isfile(path):
        raise InputError(f"no voltage file {path}")
    nodes = []
    with open(path, newline="") as text:
        reader = csv.reader(text)
        header = next(reader, None)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != expected:
            raise InputError(f"{path} has columns {header}, not {expected}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise InputError(f"{path} line {number} is not parsed")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path} line {number} holds no number")
            drop = supply - volts if rail == "VDD" else volts
            nodes.append((x, y, drop, row[0], row[1], row[2]))
    if not nodes:
        raise InputError(f"{path} lists no pin")
    return nodes


def bump_centres(config_path):
    sources = {}
    for table in signoff_tables(config_path):
        sources = sources or table.get("power", {}).get("sources", {})
    centres = {}
    for rail in RAILS:
        if rail not in sources:
            raise InputError(f"{config_path} has no feed points of {rail}")
        centres[rail] = sorted({(round((x - 25.0) / 50.0) * 50.0 + 25.0, y) for _, x, y in sources[rail]})
    return centres


def draw(picture, design, lefs, maps, centres, summaries, worst_places, full_scale):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    colour_layers = [layout.layer(100 + index, 0) for index in range(len(COLOURS) + 1)]
    outline = layout.layer(1, 0)
    bumps = layout.layer(2, 0)
    labels = layout.layer(3, 0)
    die_x0, die_y0, die_x1, die_y1 = design.die
    width = die_x1 - die_x0

    for panel, rail in enumerate(RAILS):
        offset = panel * (width + PANEL_GAP_UM)
        for (column, row), drop in maps[rail].items():
            level = drop / full_scale
            index = len(COLOURS) if level > 1.0 else min(int(level * len(COLOURS)), len(COLOURS) - 1)
            x0 = offset + column * TILE_UM
            top.shapes(colour_layers[index]).insert(kdb.DBox(x0, row * TILE_UM, x0 + TILE_UM, (row + 1) * TILE_UM))
        top.shapes(outline).insert(kdb.DBox(offset + die_x0, die_y0, offset + die_x1, die_y1))
        for name, (master, _, x, y, _) in design.components.items():
            if master.startswith("fakeram"):
                macro = lefs[master]
                top.shapes(outline).insert(kdb.DBox(offset + x, y, offset + x + macro.width, y + macro.height))
        for x, y in centres[rail]:
            half = BUMP_UM / 2.0
            top.shapes(bumps).insert(kdb.DBox(offset + x - half, y - half, offset + x + half, y + half))
        top.shapes(labels).insert(kdb.DText(summaries[rail], kdb.DTrans(kdb.DVector(offset, die_y1 + 6.0))))
        worst_x, worst_y = worst_places[rail]
        ring = kdb.DPolygon.ellipse(kdb.DBox(offset + worst_x - 5.0, worst_y - 5.0, offset + worst_x + 5.0, worst_y + 5.0), 32)
        top.shapes(bumps).insert(ring)

    # Colour scale under the panels
    step = 2.0 * width / len(COLOURS) / 2.0
    for index in range(len(COLOURS)):
        top.shapes(colour_layers[index]).insert(kdb.DBox(index * step, -20.0, (index + 1) * step, -12.0))
    top.shapes(labels).insert(kdb.DText("0 mV", kdb.DTrans(kdb.DVector(0.0, -28.0))))
    top.shapes(labels).insert(kdb.DText(f"{1000.0 * full_scale:.1f} mV ({LIMIT_PCT:.0f}% of the supply)",
                                        kdb.DTrans(kdb.DVector(len(COLOURS) * step - 40.0, -28.0))))
    top.shapes(labels).insert(kdb.DText("squares: the rail's bumps, circles: worst drop, outlines: die and macros",
                                        kdb.DTrans(kdb.DVector(0.0, -40.0))))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(100 + index, colour, 0) for index, colour in enumerate(COLOURS)]
    styles += [(100 + len(COLOURS), OVER_COLOUR, 0), (1, 0x000000, 1), (2, 0x000000, 1), (3, 0x000000, 1)]
    for number, colour, hollow in styles:
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if hollow else 0
        node.width = 2 if hollow else 0
        view.insert_layer(view.end_layers(), node)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-font", "0"), ("default-text-size", "7"), ("cell-box-visible", "false"),
                       ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.zoom_box(kdb.DBox(-8.0, -50.0, 2.0 * width + PANEL_GAP_UM + 8.0, die_y1 + 20.0))
    view.save_image(picture, 1600, 800)
    if not os.path.isfile(picture):
        raise InputError(f"no picture written to {picture}")


def main():
    if len(sys.argv) != 5:
        raise InputError("usage: ir_map.py SIGNOFF_OUT SIGNOFF_CONFIG DEF PICTURE")
    out_dir, config_path, def_path, picture = sys.argv[1:]
    centres = bump_centres(config_path)
    supply = supply_volts(os.path.join(out_dir, "ir", "VDD.log"))
    full_scale = LIMIT_PCT / 100.0 * supply

    maps, summaries, worst_places = {}, {}, {}
    verdict = 0
    for rail in RAILS:
        nodes = read_voltages(os.path.join(out_dir, "ir", f"{rail}.voltage.csv"), rail, supply)
        worst = max(nodes, key=lambda node: node[2])
        average = sum(node[2] for node in nodes) / len(nodes)
        tiles = {}
        for x, y, drop, *_ in nodes:
            key = (int(x // TILE_UM), int(y // TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
        maps[rail] = tiles
        worst_places[rail] = (worst[0], worst[1])
        nearest = min(centres[rail], key=lambda centre: math.hypot(centre[0] - worst[0], centre[1] - worst[1]))
        distance = math.hypot(nearest[0] - worst[0], nearest[1] - worst[1])
        percent = 100.0 * worst[2] / supply
        summaries[rail] = f"{rail}: worst {1000.0 * worst[2]:.1f} mV ({percent:.2f}%)"
        print(f"ir_map: {rail}: {len(nodes)} pins, worst drop {1000.0 * worst[2]:.2f} mV = {percent:.3f}% of "
              f"{supply:.3f} V at ({worst[0]:.2f}, {worst[1]:.2f}) um, {worst[3]}/{worst[4]} on {worst[5]}; "
              f"average {1000.0 * average:.2f} mV")
        print(f"ir_map: {rail}: nearest bump of the rail at ({nearest[0]:.0f}, {nearest[1]:.0f}) um, "
              f"{distance:.1f} um away; {'within' if percent <= LIMIT_PCT else 'OVER'} the {LIMIT_PCT:.0f}% limit")
        if percent > LIMIT_PCT:
            verdict = 1

    design = Design(def_path)
    draw(picture, design, read_lefs(), maps, centres, summaries, worst_places, full_scale)
    print(f"ir_map: map written to {picture}")
    return verdict


if __name__ == "__main__":
    run(main)
