#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py : floorplan, pins, layers and keep-outs of a layout
# ============================================================================
"""Usage: floorplan_check.py DEF [FLOW_DIR]

Holds a placed DEF and the flow's settings (FLOW_DIR, default flow/) to the
floorplan of the specification (section 10) and the ports of the interface
description:

- macro orientations R0, MY, MX or R180;
- each macro's pins facing a channel of 10 to 12 um, across which the other
  macro of its pair faces back;
- no placement row within 2 um of a macro, and a soft placement blockage
  at the mouth of every channel;
- rx ports on the west edge, coef ports on the east edge, all other signal
  ports on the north edge;
- signal ports on M1 to M7, supply straps on M8 and M9, signal wiring (once
  routed) on M1 to M7 only, and the flow's signal layer ranges within M1 to
  M7.

Exits 1 on a miss, 2 on missing input."""

import glob
import os
import re
import sys

from layout import ORIENTATIONS, Design, InputError, read_lefs, run

ALLOWED_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
CHANNEL_UM = (10.0, 12.0)
ROW_HALO_UM = 2.0
EDGE_TOLERANCE_UM = 0.1
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
POWER_LAYERS = ["M8", "M9"]
SUPPLY_NETS = {"VDD", "VSS"}

WEST_PORTS = re.compile(r"^rx_")
EAST_PORTS = re.compile(r"^coef_")

MISSES = []


def judge(ok, text):
    print(f"floorplan_check: {'pass' if ok else 'MISS'}: {text}")
    if not ok:
        MISSES.append(text)


def pin_side(macro):
    """Edge of the macro's signal pins in its own frame: west or east."""
    xs = [(rect[1] + rect[3]) / 2 for name, rects in macro.pins.items()
          if name not in SUPPLY_NETS for rect in rects]
    if not xs:
        raise InputError(f"LEF macro {macro.name} has no signal pin")
    if max(xs) <= EDGE_TOLERANCE_UM:
        return "west"
    if min(xs) >= macro.width - EDGE_TOLERANCE_UM:
        return "east"
    raise InputError(f"the pins of {macro.name} are not on one vertical edge")


def placed_pin_side(side, orientation):
    mirrored = orientation in ("MY", "R180")
    if not mirrored:
        return side
    return "east" if side == "west" else "west"


def check_macros(design, lefs):
    macros = []
    for name, (master, status, x, y, orientation) in design.components.items():
        if master not in lefs or not master.startswith("fakeram"):
            continue
        if x is None:
            raise InputError(f"macro {name} is not placed")
        view = lefs[master]
        usual = ORIENTATIONS.get(orientation, orientation)
        if usual in ("R90", "R270", "MX90", "MY90"):
            width, height = view.height, view.width
        else:
            width, height = view.width, view.height
        macros.append({"name": name, "orientation": usual, "box": (x, y, x + width, y + height),
                       "side": placed_pin_side(pin_side(view), usual)})
    if not macros:
        raise InputError(f"no macro in {design.path}")

    for macro in macros:
        judge(macro["orientation"] in ALLOWED_ORIENTATIONS,
              f"{macro['name']} orientation {macro['orientation']}")

    channels = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        facing = None
        for other in macros:
            if other is macro:
                continue
            ox0, oy0, ox1, oy1 = other["box"]
            overlap = min(y1, oy1) - max(y0, oy0)
            if overlap < 0.5 * min(y1 - y0, oy1 - oy0):
                continue
            gap = ox0 - x1 if macro["side"] == "east" else x0 - ox1
            if gap >= 0 and (facing is None or gap < facing[1]):
                facing = (other, gap)
        if facing is None:
            judge(False, f"{macro['name']} pins face {macro['side']}, towards no macro")
            continue
        other, gap = facing
        faces_back = other["side"] == ("west" if macro["side"] == "east" else "east")
        judge(faces_back and CHANNEL_UM[0] - EDGE_TOLERANCE_UM <= gap <= CHANNEL_UM[1] + EDGE_TOLERANCE_UM,
              f"{macro['name']} pins face {macro['side']} across a {gap:.2f} um channel to {other['name']}"
              f"{'' if faces_back else ', whose pins face away'}")
        if macro["side"] == "east":
            ox0, oy0, ox1, oy1 = other["box"]
            channels.append((x1, max(y0, oy0), ox0, min(y1, oy1), f"{macro['name']} | {other['name']}"))
    return macros, channels


def check_keep_outs(design, macros, channels):
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        near = [row for row in design.rows
                if row[0] < x1 + ROW_HALO_UM - EDGE_TOLERANCE_UM and row[2] > x0 - ROW_HALO_UM + EDGE_TOLERANCE_UM
                and row[1] < y1 + ROW_HALO_UM - EDGE_TOLERANCE_UM
                and row[1] + design.row_height > y0 - ROW_HALO_UM + EDGE_TOLERANCE_UM]
        judge(not near, f"{macro['name']}: {len(near)} rows within the {ROW_HALO_UM} um halo")

    soft = [blockage for blockage in design.blockages if blockage[0] == "PLACEMENT" and blockage[1]]
    judge(len(channels) > 0, f"{len(channels)} pin channels between facing macros")
    for x0, y0, x1, y1, name in channels:
        mouths = [b for b in soft
                  if b[2] < x1 and b[4] > x0 and (b[3] <= y0 <= b[5] or b[3] <= y1 <= b[5])]
        judge(bool(mouths), f"channel {name}: {len(mouths)} soft placement blockages at its mouth")


def check_ports(design):
    x0, y0, x1, y1 = design.die
    counts = {"west": 0, "east": 0, "north": 0}
    wrong = 0
    for name, pin in design.pins.items():
        if pin["special"] or pin["net"] in SUPPLY_NETS:
            continue
        if pin["x"] is None:
            raise InputError(f"port {name} is not placed")
        if abs(pin["x"] - x0) <= EDGE_TOLERANCE_UM:
            side = "west"
        elif abs(pin["x"] - x1) <= EDGE_TOLERANCE_UM:
            side = "east"
        elif abs(pin["y"] - y1) <= EDGE_TOLERANCE_UM:
            side = "north"
        elif abs(pin["y"] - y0) <= EDGE_TOLERANCE_UM:
            side = "south"
        else:
            side = "inside"
        wanted = "west" if WEST_PORTS.match(name) else "east" if EAST_PORTS.match(name) else "north"
        if side != wanted:
            judge(False, f"port {name} on the {side} edge, wanted {wanted}")
            wrong += 1
        elif pin["layer"] not in SIGNAL_LAYERS:
            judge(False, f"port {name} on layer {pin['layer']}, not M1 to M7")
            wrong += 1
        else:
            counts[side] += 1
    judge(wrong == 0 and sum(counts.values()) > 0,
          f"ports on their edges of the interface description, on M1 to M7: "
          f"west {counts['west']}, east {counts['east']}, north {counts['north']}, misplaced {wrong}")


def layer_range(text):
    found = re.match(r"^(M\d+)-(M\d+)$", text)
    if not found:
        return None
    return int(found.group(1)[1:]), int(found.group(2)[1:])


def check_layers(design, flow_dir):
    for net in sorted(SUPPLY_NETS):
        layers = design.special_layers.get(net)
        if layers is None:
            raise InputError(f"no special net {net}")
        judge(all(layer in layers for layer in POWER_LAYERS),
              f"{net} straps on {', '.join(sorted(layers & set(POWER_LAYERS))) or 'neither of M8 and M9'}")
    high = design.net_layers - set(SIGNAL_LAYERS)
    judge(not high, f"signal wiring on {', '.join(sorted(design.net_layers)) or 'no layer yet'}"
                    f"{'' if not high else ' (above M7: ' + ', '.join(sorted(high)) + ')'}")

    settings = []
    pattern = re.compile(r"^\s*(?:set\s+\w*signal_layers\s+|set_routing_layers\b.*?-signal\s+)(\S+)", re.M)
    files = sorted(glob.glob(os.path.join(flow_dir, "*.tcl")))
    if not files:
        raise InputError(f"no flow scripts in {flow_dir}")
    for path in files:
        with open(path) as text:
            for value in pattern.findall(text.read()):
                settings.append((os.path.basename(path), value))
    judge(bool(settings), f"{len(settings)} signal layer settings in {flow_dir}")
    for file_name, value in settings:
        if value.startswith("$"):
            continue
        bounds = layer_range(value)
        judge(bounds is not None and bounds[0] >= 1 and bounds[1] <= 7,
              f"{file_name}: signal layers {value}")


def main():
    if len(sys.argv) not in (2, 3):
        raise InputError("usage: floorplan_check.py DEF [FLOW_DIR]")
    flow_dir = sys.argv[2] if len(sys.argv) == 3 else "flow"
    design = Design(sys.argv[1])
    lefs = read_lefs()
    print(f"floorplan_check: {design.path}, flow settings in {flow_dir}")

    macros, channels = check_macros(design, lefs)
    check_keep_outs(design, macros, channels)
    check_ports(design)
    check_layers(design, flow_dir)

    print(f"floorplan_check: {'every check passes' if not MISSES else f'{len(MISSES)} misses'}")
    return 1 if MISSES else 0


if __name__ == "__main__":
    run(main)
