#!/usr/bin/env python3
# ============================================================================
# hold_difference.py : sign-off's hold against the flow's, by endpoint class
# ============================================================================
"""Usage: hold_difference.py FLOW_DIR SIGNOFF_DIR [--near PS] [--table FILE]

FLOW_DIR holds the endpoint listings of hold_difference.tcl (SCENE.end),
SIGNOFF_DIR is a sign-off folder whose timing/MODE/CORNER/sta.tsv list
every endpoint's slack. Exits 2 on a missing or unparsed file and on a
class without endpoints in a mode where it must have some.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

MODES = ("wide", "narrow", "shift")
CORNERS = ("ss", "ff")

# Classes in the order of the table, and the modes in which each must be
# present. Functional inputs have a hold budget of their own (0.25 ns at
# the receiver port), shift-mode inputs count from the mean scan_clk arrival.
CLASSES = (
    ("register to register", MODES),
    ("scan links", MODES),
    ("macro pins", MODES),
    ("synchronisers", MODES),
    ("clock gate enables", MODES),
    ("functional inputs", ("wide", "narrow")),
    ("shift-mode inputs", ("shift",)),
    ("output ports", MODES),
    ("reset removal", ("wide", "narrow")),
)

SYNCHRONISER = re.compile(r"(_sync\.stage[12]|u_clkrst\.(wide|narrow)_(select|other)_stage[12])")
LOCKUP = re.compile(r"^scan_lockup_")
END_LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")


class InputFault(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_flow(path):
    """Worst hold slack (ps) of each endpoint in one scene's listing."""
    if not path.is_file():
        raise InputFault(f"no flow listing {path}")
    slacks = {}
    groups = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.rstrip()
        if not text or set(text) == {"-"}:
            continue
        if text.startswith("min_delay/hold group "):
            groups += 1
            continue
        if re.match(r"^\s+Required\s+Actual$", text) or re.match(r"^Endpoint\s+Delay\s+Delay\s+Slack$", text):
            continue
        match = END_LINE.match(text)
        if not match:
            raise InputFault(f"{path}:{number}: unparsed line: {text}")
        if groups == 0:
            raise InputFault(f"{path}:{number}: endpoint before any group heading")
        pin = plain(match.group(1))
        slack = float(match.group(5))
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise InputFault(f"no endpoint in {path}")
    return slacks


def read_signoff(path):
    """Worst hold slack (ps), role, port flag and startpoint of each endpoint, and the macro pins."""
    if not path.is_file():
        raise InputFault(f"no sign-off table {path}")
    ends = {}
    macro_pins = set()
    worst = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) >= 2 and fields[1] == "min":
            if len(fields) != 7:
                raise InputFault(f"{path}:{number}: unparsed slack line: {line}")
            _, _, role, port, slack, pin, start = fields
            slack_ps = float(slack) * 1000.0
            pin = plain(pin)
            if pin not in ends or slack_ps < ends[pin][0]:
                ends[pin] = (slack_ps, role, port == "1", plain(start))
        elif kind == "macro_pin":
            macro_pins.add(plain(fields[1]))
        elif kind == "worst" and len(fields) == 3 and fields[1] == "min":
            worst = float(fields[2]) * 1000.0
        elif kind == "end":
            ended = True
    if not ended:
        raise InputFault(f"{path} has no end line; sign-off's timing run did not finish")
    if not ends or worst is None:
        raise InputFault(f"{path} lists no hold endpoint or no worst hold")
    return ends, macro_pins, worst


def endpoint_class(pin, role, port, start, mode, macro_pins):
    instance = pin.rsplit("/", 1)[0]
    terminal = pin.rsplit("/", 1)[-1]
    if port:
        return "output ports"
    if role == "removal":
        return "reset removal"
    if pin in macro_pins:
        return "macro pins"
    if terminal == "ENA" or re.match(r"^u_clkrst\.u_rate_and_[wn]/B$", pin):
        return "clock gate enables"
    if "/" not in start:
        return "shift-mode inputs" if mode == "shift" else "functional inputs"
    if terminal == "SI" or LOCKUP.match(instance):
        return "scan links"
    if SYNCHRONISER.search(instance):
        return "synchronisers"
    if role == "hold" and terminal == "D":
        return "register to register"
    raise InputFault(f"endpoint {pin} (role {role}, from {start}) fits no class")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("flow_dir", type=Path)
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--near", type=float, default=30.0,
                        help="flow slack (ps) under which an endpoint counts as near the margin")
    parser.add_argument("--table", type=Path, help="per-endpoint table to write (TSV)")
    options = parser.parse_args()

    rows = []
    endpoint_rows = []
    for mode in MODES:
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            flow = read_flow(options.flow_dir / f"{scene}.end")
            signoff, macro_pins, signoff_worst = read_signoff(
                options.signoff_dir / "timing" / mode / corner.upper() / "sta.tsv")
            if abs(min(value[0] for value in signoff.values()) - signoff_worst) > 0.01:
                raise InputFault(f"{scene}: sign-off's worst hold {signoff_worst:.3f} ps is not that of its endpoints")
            only_signoff = sorted(set(signoff) - set(flow))
            only_flow = sorted(set(flow) - set(signoff))
            classes = {name: [] for name, _ in CLASSES}
            for pin in sorted(set(signoff) & set(flow)):
                slack, role, port, start = signoff[pin]
                name = endpoint_class(pin, role, port, start, mode, macro_pins)
                classes[name].append((pin, slack, flow[pin], start))
                endpoint_rows.append((scene, name, pin, start, slack, flow[pin], slack - flow[pin]))
            print(f"hold_difference: {scene}: {len(set(signoff) & set(flow))} endpoints in both, "
                  f"{len(only_signoff)} timed by sign-off alone, {len(only_flow)} by the flow alone")
            for pin in only_signoff[:5]:
                print(f"hold_difference: {scene}:   sign-off alone {pin} {signoff[pin][0]:+.2f} ps")
            for pin in only_flow[:5]:
                print(f"hold_difference: {scene}:   flow alone {pin} {flow[pin]:+.2f} ps")
            for name, modes in CLASSES:
                members = classes[name]
                if not members:
                    if mode in modes:
                        raise InputFault(f"{scene}: class '{name}' has no endpoint")
                    continue
                signoff_end = min(members, key=lambda member: member[1])
                flow_end = min(members, key=lambda member: member[2])
                differences = [member[1] - member[2] for member in members]
                near = [member[1] - member[2] for member in members if member[2] < options.near]
                rows.append((scene, name, len(members), signoff_end[1], flow_end[2],
                             signoff_end[1] - flow_end[2], signoff_end[1] - signoff_end[2],
                             min(differences), statistics.median(differences), max(differences),
                             len(near), min(near) if near else None,
                             signoff_end[0]))

    print()
    print("hold_difference: sign-off hold minus the flow's, ps, per endpoint class and scene")
    print("hold_difference: worst: each side's worst endpoint; at worst: both sides at sign-off's worst endpoint;")
    print(f"hold_difference: near: the least difference over endpoints under {options.near:g} ps in the flow")
    header = (f"{'scene':<10} {'class':<22} {'ends':>6} {'signoff':>8} {'flow':>8} {'worst':>7} "
              f"{'at worst':>8} {'least':>7} {'median':>7} {'most':>7} {'near':>5} {'least near':>10}  sign-off's worst endpoint")
    print("hold_difference: " + header)
    for row in rows:
        scene, name, count, signoff_slack, flow_slack, worst_gap, at_worst, least, median, most, near, least_near, pin = row
        near_text = f"{least_near:+10.2f}" if least_near is not None else f"{'--':>10}"
        print(f"hold_difference: {scene:<10} {name:<22} {count:6d} {signoff_slack:+8.2f} {flow_slack:+8.2f} "
              f"{worst_gap:+7.2f} {at_worst:+8.2f} {least:+7.2f} {median:+7.2f} {most:+7.2f} {near:5d} {near_text}  {pin}")

    if options.table:
        with options.table.open("w") as table:
            table.write("scene\tclass\tendpoint\tstartpoint\tsignoff_ps\tflow_ps\tdifference_ps\n")
            for row in endpoint_rows:
                table.write("\t".join(row[:4]) + "\t" + "\t".join(f"{value:.3f}" for value in row[4:]) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputFault as fault:
        print(f"hold_difference: cannot compare: {fault}")
        sys.exit(2)
