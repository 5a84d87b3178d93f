#!/usr/bin/env python3
# ============================================================================
# power_plan.py : planned power of the fast grade by group
# ============================================================================
"""Usage: power_plan.py BEFORE_ESTIMATE AFTER_ESTIMATE

Both files are power.txt of make power_estimate on the tree stage at the
standard grade's activity: BEFORE of release 1.3's layout, AFTER of the
layout repaired at the fast grade. Release 1.3's sign-off figures by group
are scaled to 1 GHz in their switching and internal parts (the capture and
ring domains keep their clocks), and the change's cost at the tree stage is
added, scaled the same way. The allowance covers the route stages' repair
at the faster clock, which the tree-stage estimate does not see.
"""

import math
import re
import sys

# Release 1.3's sign-off power by group, mW (run release-05)
RELEASE_13 = {"macros": 4.947, "core registers": 7.368, "core clock tree": 2.464,
              "core logic": 3.548, "capture and ring": 0.938}
RELEASE_13_TOTAL = 19.265
SCALE = 1.111 / 1.000
CORE_GROUPS = ("macros", "core registers", "core clock tree", "core logic")
ALLOWANCE_SHARE = 0.01
STANDARD_GOAL = 20.87


class InputError(Exception):
    pass


def read_estimate(path):
    groups = {}
    for line in open(path):
        match = re.match(r"(macros|core registers|core clock tree|core logic|capture and ring|other|total)"
                         r"\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s", line)
        if match:
            groups[match.group(1)] = {"dynamic": float(match.group(3)) + float(match.group(4)),
                                      "leakage": float(match.group(5)), "total": float(match.group(6))}
    for name in list(RELEASE_13) + ["total"]:
        if name not in groups:
            raise InputError("%s has no line for the group '%s'" % (path, name))
    if "10_cts_repair" not in open(path).readline() and "10_cts_repair" not in open(path).read(400):
        raise InputError("%s is not an estimate of the tree stage" % path)
    return groups


def main(argv):
    if len(argv) != 3:
        raise InputError("usage: power_plan.py BEFORE_ESTIMATE AFTER_ESTIMATE")
    before = read_estimate(argv[1])
    after = read_estimate(argv[2])
    print("%-18s %9s %9s %9s %9s %9s" % ("group", "1.3", "scaled", "cost", "planned", "900 MHz"))
    planned_total = 0.0
    standard_total = 0.0
    for name, figure in RELEASE_13.items():
        leakage = before[name]["leakage"]
        scale = SCALE if name in CORE_GROUPS else 1.0
        scaled = (figure - leakage) * scale + leakage
        cost_dynamic = after[name]["dynamic"] - before[name]["dynamic"]
        cost_leakage = after[name]["leakage"] - before[name]["leakage"]
        cost = cost_dynamic * scale + cost_leakage
        planned = scaled + cost
        standard = figure + cost_dynamic + cost_leakage
        planned_total += planned
        standard_total += standard
        print("%-18s %9.3f %9.3f %+9.3f %9.3f %9.3f" % (name, figure, scaled, cost, planned, standard))
    allowance = ALLOWANCE_SHARE * planned_total
    print("%-18s %9s %9s %9s %9.3f" % ("route allowance", "", "", "", allowance))
    print("%-18s %9.3f %9s %9s %9.3f %9.3f" % ("total", RELEASE_13_TOTAL, "", "", planned_total + allowance,
                                               standard_total))
    goal = math.ceil((planned_total + allowance) * 100.0 - 1e-6) / 100.0
    print("power_plan: fast grade planned %.3f mW, goal core_power_mw <= %.2f" % (planned_total + allowance, goal))
    print("power_plan: standard grade expected %.3f mW against its goal of %.2f" % (standard_total, STANDARD_GOAL))
    if standard_total > STANDARD_GOAL:
        raise InputError("the standard grade's expected power is over its goal")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (InputError, OSError) as error:
        sys.stderr.write("power_plan: %s\n" % error)
        sys.exit(1)
