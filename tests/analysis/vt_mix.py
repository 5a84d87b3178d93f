#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : threshold-voltage mix of the placed cells, by stage
# ============================================================================
"""Usage: vt_mix.py PNR_DIR

Counts the logic cells of PNR_DIR/final.def by threshold voltage, by number
and by area (taps, fill, decap and macros aside), and holds the SLVT share
of cells to at most 35%. The stage DEFs before it tell at which stage each
SLVT cell of the final layout became SLVT, and which of the synthesised
ones are kit cells that the RTL places itself. Exits 1 over the limit, 2 on
a missing or unreadable input."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measures"))

from layout import Design, InputError, read_lefs, run  # noqa: E402

RTL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl")
SLVT_LIMIT_PCT = 35.0
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
VT_OF = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Flow order; the floorplan's DEF holds the synthesised netlist as read.
STAGES = [
    ("1_floorplan", "synthesis"),
    ("4_scan_swap", "scan flop swap"),
    ("7_resize", "port buffers and electrical repair"),
    ("8_detail_place", "detailed placement"),
    ("9_cts", "clock trees"),
    ("10_cts_repair", "timing repair after the trees"),
    ("12_route_repair", "timing repair on global routes"),
    ("final", "routed and filled"),
]


def vt_of(master):
    found = VT_OF.search(master)
    if not found:
        raise InputError(f"master {master} has no threshold-voltage suffix")
    return found.group(1)


def rtl_kit_cells():
    """Local instance names of the kit cells that the RTL places."""
    names = set()
    sources = [name for name in sorted(os.listdir(RTL_DIR)) if name.endswith(".v")] if os.path.isdir(RTL_DIR) else []
    if not sources:
        raise InputError(f"no RTL in {RTL_DIR}")
    for source in sources:
        with open(os.path.join(RTL_DIR, source)) as text:
            names.update(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+(\w+)\s*\(", text.read(), re.M))
    return names


def main():
    if len(sys.argv) != 2:
        raise InputError("usage: vt_mix.py PNR_DIR")
    pnr_dir = sys.argv[1]
    lefs = read_lefs()

    # Stage netlists
    stage_cells = []
    for stage, _ in STAGES:
        design = Design(os.path.join(pnr_dir, f"{stage}.def"))
        cells = design.standard_cells()
        if not cells:
            raise InputError(f"no standard cell in {design.path}")
        stage_cells.append(cells)
    final_design = design
    final_cells = stage_cells[-1]

    unplaced = [name for name in final_cells if final_design.components[name][1] == "UNPLACED"]
    if unplaced:
        raise InputError(f"{len(unplaced)} cells of {final_design.path} are not placed, the first {unplaced[0]}")

    # Count and area by threshold voltage
    counts = {vt: 0 for vt in VT_NAMES}
    areas = {vt: 0.0 for vt in VT_NAMES}
    for master in final_cells.values():
        if master not in lefs:
            raise InputError(f"no LEF size for {master}")
        vt = vt_of(master)
        counts[vt] += 1
        areas[vt] += lefs[master].width * lefs[master].height
    total_count = sum(counts.values())
    total_area = sum(areas.values())

    print(f"vt_mix: {final_design.path}: {total_count} logic cells, {total_area:.1f} um2")
    print(f"vt_mix: {'vt':<5} {'cells':>7} {'share':>8} {'area um2':>10} {'share':>8}")
    for vt in ("SL", "L", "R"):
        print(f"vt_mix: {VT_NAMES[vt]:<5} {counts[vt]:>7} {100.0 * counts[vt] / total_count:>7.2f}% "
              f"{areas[vt]:>10.1f} {100.0 * areas[vt] / total_area:>7.2f}%")

    # SLVT share at each stage
    print("vt_mix: SLVT at each stage")
    for (stage, label), cells in zip(STAGES, stage_cells):
        slvt = sum(1 for master in cells.values() if vt_of(master) == "SL")
        print(f"vt_mix:   {stage:<16} {label:<36} {len(cells):>7} cells {slvt:>6} SLVT "
              f"{100.0 * slvt / len(cells):>6.2f}%")

    # Stage at which each final SLVT cell became SLVT: the earliest stage of
    # the unbroken run of stages, back from the final one, in which the
    # instance exists with an SLVT master.
    chosen_at = {stage: 0 for stage, _ in STAGES}
    placed_by_rtl = 0
    rtl_names = rtl_kit_cells()
    for name, master in final_cells.items():
        if vt_of(master) != "SL":
            continue
        first = len(STAGES) - 1
        while first > 0:
            earlier = stage_cells[first - 1].get(name)
            if earlier is None or vt_of(earlier) != "SL":
                break
            first -= 1
        chosen_at[STAGES[first][0]] += 1
        if first == 0 and name.split(".")[-1] in rtl_names:
            placed_by_rtl += 1
    print("vt_mix: SLVT cells of the final layout by the stage that made them SLVT")
    for stage, label in STAGES:
        if chosen_at[stage]:
            print(f"vt_mix:   {stage:<16} {label:<36} {chosen_at[stage]:>6} "
                  f"({100.0 * chosen_at[stage] / counts['SL']:.1f}% of SLVT)")
    print(f"vt_mix:   of the synthesised ones, {placed_by_rtl} are kit cells that the RTL places "
          f"(rate mux, test muxes, clock gates)")

    share = 100.0 * counts["SL"] / total_count
    verdict = "pass" if share <= SLVT_LIMIT_PCT else "MISS"
    print(f"vt_mix: SLVT {share:.2f}% of cells, {100.0 * areas['SL'] / total_area:.2f}% of cell area "
          f"(limit {SLVT_LIMIT_PCT:.0f}% of cells, {verdict})")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    run(main)
