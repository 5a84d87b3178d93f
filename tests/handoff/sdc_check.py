#!/usr/bin/env python3
# ============================================================================
# sdc_check.py : hand-off SDC set against sign-off's slack
# ============================================================================
"""Usage: sdc_check.py HANDOFF_DIR GRADE REPORT_JSON INPUTS DEF [MODE_CORNER...]

Every mode's file of the grade at each corner must stand alone (no path
into the install, no sourced file, no reference pin), carry the core period
of constraints/grade_GRADE.sdc, be read by the timer on the hand-off
netlist and parasitics without a warning, and give the worst setup and hold
slack that sign-off reported for the same layout and constraints at that
grade (REPORT_JSON of a slack-only run of the grade's configuration; INPUTS
the hashes of the DEF and the constraints that it read, as sha256sum writes
them), within TOLERANCE_PS. Sign-off's slack check must also have passed,
so that no grade is handed off on a layout that misses it. MODE_CORNER
(such as wide_ss) narrows the check to some files. Exits 0 on a pass, 1 on
a miss and 2 when a file or a run cannot be read."""

import hashlib
import json
import os
import re
import sys

import timer

MODES = ["wide", "narrow", "shift"]
CORNERS = ["ss", "ff"]
TOLERANCE_PS = 0.5

# What a stand-alone file must not hold
FOREIGN = re.compile(r"/opt/|^\s*source\b|-reference_pin|at_mean_arrival", re.M)

MISSES = []


class InputError(Exception):
    pass


def judge(ok, text):
    print(f"sdc_check: {'pass' if ok else 'MISS'}: {text}")
    if not ok:
        MISSES.append(text)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_figures(report, inputs, def_file):
    for path in (report, inputs, def_file):
        if not os.path.isfile(path):
            raise InputError(f"no file {path}")
    with open(inputs) as source:
        recorded = [line.split(None, 1) for line in source.read().splitlines() if line.strip()]
    for digest, path in recorded:
        path = path.strip()
        current = def_file if path.endswith(".def") else path
        if not os.path.isfile(current) or file_hash(current) != digest:
            raise InputError(f"sign-off's run read another {path} than {current}: run it again")
    if not any(path.strip().endswith(".def") for _, path in recorded):
        raise InputError(f"{inputs} names no DEF")
    with open(report) as source:
        content = json.load(source)
    for path, digest in content.get("inputs", {}).items():
        if path.endswith(".def") and digest != file_hash(def_file):
            raise InputError(f"{report} is of another layout than {def_file}")
        if path.startswith("constraints/") and (not os.path.isfile(path) or digest != file_hash(path)):
            raise InputError(f"{report} is of other constraints than {path}")
    figures = content.get("figures", {})
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner.upper()}_ns"
                if key not in figures:
                    raise InputError(f"{report} has no figure {key}")
                found[(mode, corner, side)] = float(figures[key]) * 1000.0
    if "period_core_clk_ns" not in figures:
        raise InputError(f"{report} has no figure period_core_clk_ns")
    status = content.get("checks", {}).get("slack", {}).get("status")
    if status is None:
        raise InputError(f"{report} holds no slack check")
    return found, float(figures["period_core_clk_ns"]) * 1000.0, status


def grade_period(grade):
    path = os.path.join("constraints", f"grade_{grade}.sdc")
    if not os.path.isfile(path):
        raise InputError(f"no grade file {path}")
    with open(path) as source:
        found = re.search(r"^set core_period ([0-9.]+)\s*$", source.read(), re.M)
    if not found:
        raise InputError(f"{path} sets no core_period")
    return float(found.group(1))


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        return 2
    views, grade, report, inputs, def_file = sys.argv[1:6]
    chosen = sys.argv[6:] or [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    period = grade_period(grade)
    signoff, signoff_period, signoff_status = signoff_figures(report, inputs, def_file)
    netlist = os.path.join(views, "lychee_orx.v")
    logs = os.path.join(views, "checks")
    os.makedirs(logs, exist_ok=True)

    judge(abs(signoff_period - period) < 0.01,
          f"sign-off's run timed core_clk at {signoff_period:.1f} ps, grade {grade}'s period {period:.1f} ps")
    judge(signoff_status == "pass", f"sign-off's slack check in that run: {signoff_status}")

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            if f"{mode}_{corner}" not in chosen:
                continue
            name = f"lychee_orx_{grade}_{mode}_{corner}.sdc"
            sdc = os.path.join(views, grade, name)
            spef = os.path.join(views, f"lychee_orx_{corner}.spef")
            for path in (sdc, spef, netlist):
                if not os.path.isfile(path):
                    raise InputError(f"no file {path}")
            with open(sdc) as source:
                text = source.read()
            foreign = sorted({found.group(0).strip() for found in FOREIGN.finditer(text)})
            judge(not foreign, f"{name} stands alone" + (f", but holds {foreign}" if foreign else ""))
            judge("Generated by" in "".join(text.splitlines(True)[:8]),
                  f"{name} says in its header that it was generated")
            periods = re.findall(r"^create_clock -name core_clk -period ([0-9.]+) ", text, re.M)
            judge(len(periods) == 1 and abs(float(periods[0]) - period) < 0.01,
                  f"{name}: core_clk period {' and '.join(f'{float(value):.1f}' for value in periods) or 'none'}, "
                  f"grade {grade}'s {period:.1f} ps")

            result = timer.run("sdc_timing.tcl", os.path.join(logs, f"sdc_{grade}_{mode}_{corner}.log"),
                               {"CORNER": corner, "NETLIST": netlist, "SDC": sdc, "SPEF": spef})
            judge(not result.alarms, f"{name}: read without a warning"
                  + (f", but gave {len(result.alarms)}: {result.alarms[:3]}" if result.alarms else ""))
            for side in ("setup", "hold"):
                values = result.values(side)
                if not values:
                    raise InputError(f"no {side} figure for {name}")
                own = float(values[0][0])
                theirs = signoff[(mode, corner, side)]
                rows.append((mode, corner, side, own, theirs))
                judge(abs(own - theirs) <= TOLERANCE_PS,
                      f"{mode} {corner} worst {side} {own:+.2f} ps, sign-off {theirs:+.2f} ps")

    print(f"sdc_check: {'mode':8s} {'corner':6s} {'side':6s} {'hand-off':>10s} {'sign-off':>10s}")
    for mode, corner, side, own, theirs in rows:
        print(f"sdc_check: {mode:8s} {corner:6s} {side:6s} {own:+10.2f} {theirs:+10.2f}")
    if MISSES:
        print(f"sdc_check: {len(MISSES)} misses")
        return 1
    print(f"sdc_check: every mode's file of grade {grade} stands alone and gives sign-off's worst slack "
          f"within {TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, timer.TimerError) as error:
        print(f"sdc_check: cannot check: {error}")
        sys.exit(2)
