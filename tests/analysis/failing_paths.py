#!/usr/bin/env python3
# ============================================================================
# failing_paths.py : failing setup paths classed by unit and cause
# ============================================================================
"""Usage: failing_paths.py REPORT [TABLE]

REPORT is the output of failing_paths.tcl. Each path is classed by the
first cause that holds, in this order: clock gate enable, macro access,
hold buffers on the path, fanout, wire and placement, logic depth.
"""

import re
import sys
from collections import OrderedDict

FANOUT_LIMIT = 16          # a net of this fanout or more on the data path
WIRE_SHARE = 0.20          # wire delay over data path delay
SINGLE_WIRE_PS = 20.0      # one wire this long
CLASSES = ["clock gate enable", "macro access", "hold buffers on the path",
           "fanout", "wire and placement", "logic depth"]


class InputError(Exception):
    pass


def unit_of(name):
    name = name.split("/")[0]
    match = re.match(r"(u_gram\.lanes\[\d+\])|(u_[a-z0-9_]+)", name)
    if not match:
        return "top"
    return match.group(0)


def parse(text):
    if "end of paths" not in text:
        raise InputError("the report has no end line: it was cut short")
    blocks = text.split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        start = block.split()[0]
        end_match = re.search(r"Endpoint: (\S+)", block)
        slack_match = re.search(r"(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)", block)
        group_match = re.search(r"Path Group: (.+)", block)
        if not end_match or not slack_match or not group_match:
            raise InputError("a path without endpoint, group or slack after " + start)
        lines = block.split("\n")
        arrival_part = block.split("data arrival time")[0]
        network = re.findall(r"([-0-9.]+)\s+[-0-9.]+\s+clock network delay", block)
        cells = []
        wire_total = 0.0
        wire_worst = 0.0
        fanout_worst = 0
        hold_cells = 0
        pin_lines = [l for l in arrival_part.split("\n") if re.search(r" [v^] \S+/\S+ \(", l)]
        previous_output = False
        for line in pin_lines:
            fields = line.split()
            match = re.match(r"\s*(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
            if match:
                fanout_worst = max(fanout_worst, int(match.group(1)))
                instance = match.group(6).rsplit("/", 1)[0]
                cells.append((instance, match.group(7)))
                if "hold" in instance:
                    hold_cells += 1
                continue
            match = re.match(r"\s*([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
            if match:
                delay = float(match.group(2))
                wire_total += delay
                wire_worst = max(wire_worst, delay)
                continue
        launch = float(network[0]) if len(network) > 0 else 0.0
        capture = float(network[1]) if len(network) > 1 else 0.0
        start_time = re.search(r"([-0-9.]+) [v^] " + re.escape(start), arrival_part)
        data_end = re.search(r"([-0-9.]+)\s+data arrival time", block)
        data_delay = float(data_end.group(1)) - launch if data_end else 0.0
        paths.append({"start": start, "end": end_match.group(1), "slack": float(slack_match.group(1)),
                      "group": group_match.group(1).strip(), "cells": cells, "wire_total": wire_total,
                      "wire_worst": wire_worst, "fanout": fanout_worst, "hold_cells": hold_cells,
                      "skew": launch - capture, "data_delay": data_delay})
    return paths


def cause_of(path):
    masters = [master for _, master in path["cells"]]
    if path["group"] == "gated clock" or re.search(r"ICG|clock_gate", path["end"]):
        return "clock gate enable"
    if any(master.startswith("fakeram") for master in masters) or "u_macro" in path["start"] + path["end"]:
        return "macro access"
    if path["hold_cells"] > 0:
        return "hold buffers on the path"
    if path["fanout"] >= FANOUT_LIMIT:
        return "fanout"
    if path["data_delay"] > 0 and (path["wire_total"] / path["data_delay"] > WIRE_SHARE
                                   or path["wire_worst"] > SINGLE_WIRE_PS):
        return "wire and placement"
    return "logic depth"


def main(argv):
    if len(argv) not in (2, 3):
        raise InputError("usage: failing_paths.py REPORT [TABLE]")
    text = open(argv[1]).read()
    header = text.split("\n")[:2]
    paths = parse(text)
    if not re.search(r"worst setup slack ([-0-9.]+)", text):
        raise InputError("the report has no worst slack line")
    worst = float(re.search(r"worst setup slack ([-0-9.]+)", text).group(1))
    if worst < 0 and not paths:
        raise InputError("the worst slack is negative, but no path was read")
    table = OrderedDict((name, []) for name in CLASSES)
    units = OrderedDict()
    for path in paths:
        cause = cause_of(path)
        path["cause"] = cause
        table[cause].append(path)
        units.setdefault((unit_of(path["end"]), cause), []).append(path)
    out = []
    out.extend(header)
    out.append("")
    out.append("%-26s %6s %10s %10s %8s %8s" % ("cause", "paths", "worst ps", "total ps", "cells", "skew ps"))
    for name, members in table.items():
        if not members:
            out.append("%-26s %6d %10s %10s %8s %8s" % (name, 0, "-", "-", "-", "-"))
            continue
        worst_path = min(members, key=lambda p: p["slack"])
        out.append("%-26s %6d %10.2f %10.2f %8d %8.1f" % (name, len(members), worst_path["slack"],
                   sum(p["slack"] for p in members), len(worst_path["cells"]), worst_path["skew"]))
    out.append("%-26s %6d" % ("all", len(paths)))
    out.append("")
    out.append("%-30s %-26s %6s %10s" % ("unit", "cause", "paths", "worst ps"))
    for (unit, cause), members in sorted(units.items(), key=lambda item: min(p["slack"] for p in item[1])):
        out.append("%-30s %-26s %6d %10.2f" % (unit, cause, len(members), min(p["slack"] for p in members)))
    out.append("")
    out.append("%9s %6s %7s %7s %-26s %s" % ("slack ps", "cells", "wire", "skew", "cause", "start -> end"))
    for path in sorted(paths, key=lambda p: p["slack"]):
        out.append("%9.2f %6d %7.1f %7.1f %-26s %s -> %s" % (path["slack"], len(path["cells"]), path["wire_total"],
                   path["skew"], path["cause"], path["start"], path["end"]))
    result = "\n".join(out) + "\n"
    if len(argv) == 3:
        open(argv[2], "w").write(result)
    sys.stdout.write(result)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (InputError, OSError) as error:
        sys.stderr.write("failing_paths: %s\n" % error)
        sys.exit(1)
