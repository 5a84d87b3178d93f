#!/usr/bin/env python3
# ============================================================================
# grade_table.py : sign-off figures by release and speed grade
# ============================================================================
"""Usage: grade_table.py [--start LABEL=DEF]... LABEL=RUN [LABEL=RUN ...]

Each RUN is a finished sign-off output folder (report.json with its
verdict, layout/final.def, timing/MODE/CORNER/sta.tsv), read only, and
LABEL names its release in the column heading. The grade is the run's own
core period. A --start DEF is the scan-swapped floorplan of the release
LABEL, from which its starting utilisation is measured; columns without one
say so. Prints a reStructuredText table with one column per run. Exits 2
when a run, a figure, an item or a file that the table needs is missing or
does not parse."""

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measures"))

from layout import PHYSICAL_ONLY, STANDARD_CELL, Design, InputError, read_lefs, run  # noqa: E402

MODES = ("wide", "narrow", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")

# Clock domains: heading, sign-off clock name and the mode that times it
DOMAINS = (("core", "core_clk", "wide"),
           ("capture, wide", "cap_w", "wide"),
           ("capture, narrow", "cap_n", "narrow"),
           ("ring", "ring_clk", "wide"),
           ("scan", "scan_clk", "shift"))
TREE_CORNERS = ("SS", "FF")

# IR estimate of each macro, which sign-off adds to its Liberty power
MACRO_ESTIMATE_MW = {"fakeram_256x64": 3.0, "fakeram_256x128": 5.0}

# The mean of a domain's sinks must equal sign-off's arrival figure.
ARRIVAL_TOLERANCE_NS = 0.0005


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def labelled(argument):
    label, separator, path = argument.partition("=")
    if not separator or not label or not path:
        raise InputError(f"'{argument}' is not LABEL=PATH")
    return label, path


def read_report(run_dir):
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"no report {path}")
    try:
        with open(path) as text:
            report = json.load(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    for key in ("name", "verdict", "figures", "checks"):
        if not report.get(key):
            raise InputError(f"{path} has no {key}; the run may not have finished")
    return report


def figure(report, run_dir, name):
    if name not in report["figures"]:
        raise InputError(f"{run_dir}/report.json has no figure {name}")
    value = report["figures"][name]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise InputError(f"{run_dir}/report.json figure {name} is not a number: {value!r}")
    return float(value)


def rail_drop_pct(report, run_dir, rail):
    items = report["checks"].get("ir", {}).get("items", [])
    texts = [item["text"] for item in items if item.get("name") == f"drop/{rail}"]
    if len(texts) != 1:
        raise InputError(f"{run_dir}/report.json has {len(texts)} ir items drop/{rail}, not one")
    found = re.match(r"(\d+(?:\.\d+)?) % ", texts[0])
    if not found:
        raise InputError(f"{run_dir}/report.json ir item drop/{rail} is not parsed: {texts[0]}")
    return float(found.group(1))


def read_components(path):
    """name -> master of every component of a DEF."""
    if not os.path.isfile(path):
        raise InputError(f"no DEF file {path}")
    components = {}
    expected = None
    statement = ""
    with open(path) as text:
        for line in text:
            if expected is None:
                found = re.match(r"COMPONENTS (\d+) ;", line)
                if found:
                    expected = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise InputError(f"unparsed component in {path}: {statement.strip()[:80]}")
            components[words[1]] = words[2]
            statement = ""
    if expected is None or len(components) != expected:
        raise InputError(f"{path}: {len(components)} components read, its header gives {expected}")
    return components


def layout_figures(run_dir, masters):
    """Standard cells, their area, SLVT share and macro estimate of a run's layout."""
    components = read_components(os.path.join(run_dir, "layout", "final.def"))
    cells = area = slvt = 0
    estimate = 0.0
    for name, master in components.items():
        if master in MACRO_ESTIMATE_MW:
            estimate += MACRO_ESTIMATE_MW[master]
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        vt = STANDARD_CELL.search(master)
        if not vt:
            raise InputError(f"{run_dir}/layout/final.def: {name} is of {master}, neither a kit cell nor a known macro")
        if master not in masters:
            raise InputError(f"no LEF view of {master} ({name})")
        cells += 1
        area += masters[master].width * masters[master].height
        slvt += vt.group(1) == "SL"
    if cells == 0:
        raise InputError(f"{run_dir}/layout/final.def holds no standard cell")
    return {"cells": cells, "area": area, "slvt_pct": 100.0 * slvt / cells, "macro_estimate_mw": estimate}


def start_utilisation_pct(path, masters):
    """Cells and macros over the core of a scan-swapped floorplan, taps aside."""
    design = Design(path)
    used = 0.0
    for name, entry in design.components.items():
        master = entry[0]
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in masters:
            raise InputError(f"no LEF view of {master} ({name})")
        used += masters[master].width * masters[master].height
    x0, y0, x1, y1 = design.core_box()
    return 100.0 * used / ((x1 - x0) * (y1 - y0))


def clock_trees(report, run_dir):
    """(clock, mode, corner) -> (mean arrival, skew) in ns, from the sinks of sta.tsv."""
    trees = {}
    for _, clock, mode in DOMAINS:
        for corner in TREE_CORNERS:
            path = os.path.join(run_dir, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                raise InputError(f"no timing table {path}")
            arrivals = []
            with open(path) as text:
                for number, line in enumerate(text, 1):
                    if not line.startswith("sink\t"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 4:
                        raise InputError(f"{path} line {number} is not parsed: {line[:80]}")
                    if fields[1] == clock:
                        try:
                            arrivals.append(float(fields[3]))
                        except ValueError:
                            raise InputError(f"{path} line {number} holds no arrival: {line[:80]}")
            if not arrivals:
                raise InputError(f"{path} has no sink of {clock}")
            mean = sum(arrivals) / len(arrivals)
            stated = figure(report, run_dir, f"clock_arrival_{clock}_{mode}_{corner}_ns")
            if abs(mean - stated) > ARRIVAL_TOLERANCE_NS:
                raise InputError(f"{path}: mean sink arrival of {clock} {mean:.6f} ns, "
                                 f"report.json gives {stated:.6f} ns")
            trees[clock, mode, corner] = (stated, max(arrivals) - min(arrivals))
    return trees


def column(label, run_dir, masters, start_defs):
    report = read_report(run_dir)
    values = {"name": report["name"], "verdict": report["verdict"]}
    values["period"] = figure(report, run_dir, "period_ns")

    for check in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                values[check, mode, corner] = figure(report, run_dir, f"{check}_slack_{mode}_{corner}_ns")

    layout = layout_figures(run_dir, masters)
    values.update(layout)
    for name, key, tolerance in (("placed_cells", "cells", 0.0), ("cell_area_um2", "area", 0.01)):
        if name in report["figures"] and abs(figure(report, run_dir, name) - layout[key]) > tolerance:
            raise InputError(f"{run_dir}: {name} {report['figures'][name]} in report.json, "
                             f"{layout[key]} in layout/final.def")
    values["start_pct"] = start_utilisation_pct(start_defs[label], masters) if label in start_defs else None

    # Power once: the macros' IR estimate is taken off, as in the core_power_mw goal.
    values["power"] = figure(report, run_dir, "power_mw")
    values["core_power"] = values["power"] - layout["macro_estimate_mw"]
    if "core_power_mw" in report["figures"]:
        stated = figure(report, run_dir, "core_power_mw")
        if abs(stated - values["core_power"]) > 0.001:
            raise InputError(f"{run_dir}: core_power_mw {stated:.3f} in report.json, "
                             f"{values['core_power']:.3f} from power_mw and the macros")

    values["trees"] = clock_trees(report, run_dir)
    for rail in RAILS:
        values["ir", rail] = rail_drop_pct(report, run_dir, rail)
    return values


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def rows(columns):
    yield "configuration", [values["name"] for values in columns]
    yield "core period", [f"{values['period']:.3f} ns" for values in columns]
    yield "verdict", [values["verdict"] for values in columns]
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                yield f"{check} WNS, {mode} at {corner}", \
                    [f"{1000.0 * values[check, mode, corner]:+.2f} ps" for values in columns]
    yield "standard cells", [f"{values['cells']:,}" for values in columns]
    yield "cell area", [f"{values['area']:,.1f} um2" for values in columns]
    yield "starting utilisation", \
        ["not given" if values["start_pct"] is None else f"{values['start_pct']:.2f} %" for values in columns]
    yield "SLVT share of cells", [f"{values['slvt_pct']:.2f} %" for values in columns]
    yield "power_mw", [f"{values['power']:.2f} mW" for values in columns]
    yield "macro IR estimate", [f"{values['macro_estimate_mw']:.1f} mW" for values in columns]
    yield "core_power_mw", [f"{values['core_power']:.2f} mW" for values in columns]
    for heading, clock, mode in DOMAINS:
        for corner in TREE_CORNERS:
            yield f"{heading} tree at {corner}, mean and skew", \
                [f"{1000.0 * values['trees'][clock, mode, corner][0]:.1f}, "
                 f"{1000.0 * values['trees'][clock, mode, corner][1]:.1f} ps" for values in columns]
    for rail in RAILS:
        yield f"static IR drop, {rail}", [f"{values['ir', rail]:.2f} %" for values in columns]


def print_table(headings, table):
    widths = [max(len(row[0]) for row in table)]
    for index, heading in enumerate(headings):
        widths.append(max(len(heading), *(len(row[1][index]) for row in table)))
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    print(rule)
    print(line(["figure", *headings]))
    print(rule)
    for name, cells in table:
        print(line([name, *cells]))
    print(rule)


def main():
    arguments = sys.argv[1:]
    start_defs = {}
    runs = []
    while arguments:
        argument = arguments.pop(0)
        if argument == "--start":
            if not arguments:
                raise InputError("--start needs LABEL=DEF")
            label, path = labelled(arguments.pop(0))
            start_defs[label] = path
        else:
            runs.append(labelled(argument))
    if not runs:
        raise InputError("usage: grade_table.py [--start LABEL=DEF]... LABEL=RUN [LABEL=RUN ...]")
    unused = set(start_defs) - {label for label, _ in runs}
    if unused:
        raise InputError(f"--start names releases without a run: {', '.join(sorted(unused))}")

    masters = read_lefs()
    columns = [column(label, run_dir, masters, start_defs) for label, run_dir in runs]
    headings = [f"{label}, {values['period']:.3f} ns" for (label, _), values in zip(runs, columns)]
    print_table(headings, list(rows(columns)))
    print()
    print("A tree's mean is sign-off's clock_arrival figure and its skew the spread of the "
          "sink arrivals in the run's sta.tsv, both in ps.")
    for (label, run_dir), values in zip(runs, columns):
        print(f"{label}, {values['period']:.3f} ns: {os.path.abspath(run_dir)}")
    return 0


if __name__ == "__main__":
    run(main)
