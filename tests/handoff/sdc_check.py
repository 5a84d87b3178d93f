#!/usr/bin/env python3
# ============================================================================
# sdc_check.py : hand-off SDC set against sign-off's slack
# ============================================================================
"""Usage: sdc_check.py HANDOFF_DIR GRADE REPORT_JSON INPUTS DEF [MODE_CORNER...]
Environment: HANDOFF_NAME, the views' file name, and ORX_SHIFT_RX_HOLD, the
variant's receiver input hold in shift mode (ps).

Every mode's file of the grade at each corner must stand alone (no path
into the install, no sourced file, no reference pin), carry the core period
of constraints/grade_GRADE.sdc, be read by the timer on the hand-off
netlist and parasitics without a warning, and give the worst setup and hold
slack that sign-off reported for the same layout and constraints at that
grade (REPORT_JSON of a slack-only run of the grade's configuration; INPUTS
the hashes of the DEF and the constraints that it read, as sha256sum writes
them), within TOLERANCE_PS. Sign-off's slack check must also have passed,
so that no grade is handed off on a layout that misses it. Each clock
arrival that a file names beside its port budgets must be the one that the
timer reads at that reference register, within TOLERANCE_PS, so that a
file of another layout fails even where its worst slack agrees. In shift
mode every receiver input (rx_data, rx_valid, rx_band) must ask the chip's
hold of ORX_SHIFT_RX_HOLD past the early scan_clk arrival at its reference
register, within TOLERANCE_PS. MODE_CORNER (such as wide_ss) narrows the
check to some files. Exits 0 on a pass, 1 on a miss and 2 when a file or a
run cannot be read."""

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

# The line that flow/handoff/sdc.tcl writes above the port delays that count
# from one reference register
DERIVATION = re.compile(r"^# (set_input_delay|set_output_delay) (-min|-max): -?[0-9.]+ [+-] (-?[0-9.]+), "
                        r"the (early|late) clock arrival at (\S+)$", re.M)

# Receiver inputs, and the lines of a shift-mode file that give their hold
RECEIVER_INPUTS = ("rx_data", "rx_valid", "rx_band")
MIN_INPUT_DELAY = re.compile(r"^set_input_delay (-?[0-9.]+) -clock \[get_clocks \{scan_clk\}\] -min\b.*"
                             r"\[get_ports \{([^}]+)\}\]\s*$", re.M)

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


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        raise InputError(f"no {name} in the environment")
    return value


def receiver_inputs(netlist):
    """Every bit of the receiver inputs, from the netlist's module header."""
    with open(netlist) as source:
        header = source.read(1 << 20)
    bits = []
    for name in RECEIVER_INPUTS:
        found = re.search(rf"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?{name}\s*;", header, re.M)
        if not found:
            raise InputError(f"{netlist} declares no input {name}")
        if found.group(1) is None:
            bits.append(name)
        else:
            high, low = sorted(map(int, found.groups()), reverse=True)
            bits += [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return bits


def derivations(text, name):
    """(command, side, arrival, edge, pin) of each reference arrival that
    the file names."""
    found = [(command, side, float(arrival), edge, pin) for command, side, arrival, edge, pin
             in DERIVATION.findall(text)]
    if not found:
        raise InputError(f"{name} names no reference register beside its port delays")
    return found


def receiver_hold(text, name, inputs, found):
    """The receiver inputs' -min delay, which every bit must share, and the
    reference pin of the file's minimum input delays."""
    delays = {}
    for line in MIN_INPUT_DELAY.finditer(text):
        for port in line.group(2).split():
            delays.setdefault(port, []).append(float(line.group(1)))
    missing = [port for port in inputs if len(delays.get(port, [])) != 1]
    if missing:
        raise InputError(f"{name}: no single scan_clk -min input delay on {len(missing)} receiver inputs, such as "
                         f"{missing[:3]}")
    values = sorted({delays[port][0] for port in inputs})
    pins = sorted({pin for command, side, _, _, pin in found if (command, side) == ("set_input_delay", "-min")})
    if len(pins) != 1:
        raise InputError(f"{name}: the minimum input delays name {len(pins)} reference registers, not one: {pins[:3]}")
    return values, pins[0]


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
    view_name = environment("HANDOFF_NAME")
    try:
        shift_hold = float(environment("ORX_SHIFT_RX_HOLD"))
    except ValueError:
        raise InputError(f"ORX_SHIFT_RX_HOLD is no number: {os.environ['ORX_SHIFT_RX_HOLD']}")
    period = grade_period(grade)
    signoff, signoff_period, signoff_status = signoff_figures(report, inputs, def_file)
    netlist = os.path.join(views, f"{view_name}.v")
    logs = os.path.join(views, "checks")
    os.makedirs(logs, exist_ok=True)

    judge(abs(signoff_period - period) < 0.01,
          f"sign-off's run timed core_clk at {signoff_period:.1f} ps, grade {grade}'s period {period:.1f} ps")
    judge(signoff_status == "pass", f"sign-off's slack check in that run: {signoff_status}")

    rows = []
    holds = []
    for mode in MODES:
        for corner in CORNERS:
            if f"{mode}_{corner}" not in chosen:
                continue
            name = f"{view_name}_{grade}_{mode}_{corner}.sdc"
            sdc = os.path.join(views, grade, name)
            spef = os.path.join(views, f"{view_name}_{corner}.spef")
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

            found = derivations(text, name)
            pins = sorted({pin for *_, pin in found})
            settings = {"CORNER": corner, "NETLIST": netlist, "SDC": sdc, "SPEF": spef, "REFERENCE_PINS": " ".join(pins)}
            if mode == "shift":
                delays, reference = receiver_hold(text, name, receiver_inputs(netlist), found)
            result = timer.run("sdc_timing.tcl", os.path.join(logs, f"sdc_{grade}_{mode}_{corner}.log"), settings)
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
            arrivals = {}
            for words in result.values("reference_arrival"):
                arrivals[words[0]] = None if words[1:] == ["none"] else tuple(map(float, words[1:3]))
            if set(arrivals) != set(pins):
                raise InputError(f"the timer gave no clock arrival at {sorted(set(pins) - set(arrivals))[:3]} for {name}")
            wrong = []
            for command, side, arrival, edge, pin in found:
                timed = arrivals[pin]
                if timed is None:
                    wrong.append(f"{pin} not in the netlist")
                elif abs(timed[0 if edge == "early" else 1] - arrival) > TOLERANCE_PS:
                    wrong.append(f"{command} {side} {arrival:.2f} ps at {pin}, timed "
                                 f"{timed[0 if edge == 'early' else 1]:.2f} ps")
            judge(not wrong, f"{name}: {len(found)} port budgets count from the clock arrivals that the timer "
                  f"reads at the file's reference registers ({len(pins)})" + (f", but not {wrong[:3]}" if wrong else ""))
            if mode == "shift":
                early = arrivals[reference][0] if arrivals[reference] else None
                held = [value - early for value in delays] if early is not None else []
                holds.append((corner, reference, early, held))
                judge(len(held) == 1 and abs(held[0] - shift_hold) <= TOLERANCE_PS,
                      f"{name}: receiver inputs held {' and '.join(f'{value:.2f}' for value in held) or 'unknown'} "
                      f"ps past the early scan_clk arrival of "
                      f"{'none' if early is None else f'{early:.2f} ps'} at {reference}, the variant's setting "
                      f"{shift_hold:.2f} ps")

    print(f"sdc_check: {'mode':8s} {'corner':6s} {'side':6s} {'hand-off':>10s} {'sign-off':>10s}")
    for mode, corner, side, own, theirs in rows:
        print(f"sdc_check: {mode:8s} {corner:6s} {side:6s} {own:+10.2f} {theirs:+10.2f}")
    for corner, reference, early, held in holds:
        print(f"sdc_check: shift    {corner:6s} rx hold {' '.join(f'{value:+.2f}' for value in held) or 'unknown'} ps, "
              f"setting {shift_hold:+.2f} ps, early arrival "
              f"{'none' if early is None else f'{early:.2f} ps'} at {reference}")
    if MISSES:
        print(f"sdc_check: {len(MISSES)} misses")
        return 1
    print(f"sdc_check: every mode's file of grade {grade} stands alone and gives sign-off's worst slack "
          f"within {TOLERANCE_PS} ps" + (f", and shift mode holds the receiver inputs {shift_hold:.2f} ps"
                                         if holds else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, timer.TimerError) as error:
        print(f"sdc_check: cannot check: {error}")
        sys.exit(2)
