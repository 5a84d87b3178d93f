#!/usr/bin/env python3
# ============================================================================
# power_plan_l4.py : planned power of the four-lane derivative by group
# ============================================================================
"""Usage: power_plan_l4.py RELEASE_PLACED RELEASE_TREE L4_PLACED L4_TREE RELEASE_RTL L4_RTL

The first four are power.txt of make power_estimate at 900 MHz: release
1.4's placed and tree stages and the derivative's. RELEASE_RTL and L4_RTL
are folders holding activity.saif and run.log of the workload run on the
RTL of design.json and design_l4.json. Release 1.4's sign-off power by group
is scaled by each group's activity ratio, its leakage by the group's cell
ratio, and the derivative's own cost at the tree stage is added, with an
allowance for the route stages' repair. Exits 1 on a missing file, group or
signal and on a line that is not parsed."""

import math
import os
import re
import sys

# Release 1.4's sign-off power by group at 900 MHz and its leakage, mW (run
# release-06, tests/analysis/power_groups.py on its sign-off folder)
RELEASE_14 = {"macros": 4.947, "core registers": 7.369, "core clock trees": 2.549,
              "core logic": 3.526, "capture and ring": 0.890}
RELEASE_14_TOTAL = 19.281
RELEASE_14_LEAKAGE = {"macros": 1.0312, "core registers": 0.0154, "core clock trees": 0.0143,
                      "core logic": 0.0342, "capture and ring": 0.0027}

# Groups of the flow's estimate that make up each sign-off group
ESTIMATE_GROUPS = {"macros": ["macros"], "core registers": ["core registers"],
                   "core clock trees": ["core clock tree"], "core logic": ["core logic"],
                   "capture and ring": ["capture and ring", "other"]}
ESTIMATE_ROWS = ("macros", "core registers", "core clock tree", "core logic", "capture and ring", "other", "total")

# Where each group's activity ratio is taken from. The macros draw their
# clock-pin energy in the cycles with ce_in set, so the RTL's request shares
# give their ratio exactly. Registers, clock trees and the capture and ring
# domains have real clock slews only once the trees are built. Logic is
# taken at placement, before the tree stage's hold and setup repair, whose
# power is then the derivative's cost.
RATIO_SOURCE = {"macros": "rtl", "core registers": "tree", "core clock trees": "tree",
                "core logic": "placed", "capture and ring": "tree"}

# Route stages' setup and hold repair beyond release 1.4's proportion
ROUTE_ALLOWANCE = 0.01
MACRO_RATIO_TOLERANCE = 0.01

MACROS = ("u_cap0_ref0", "u_cap0_ref1", "u_cap0_obs", "u_cap1_ref0", "u_cap1_ref1", "u_cap1_obs",
          "u_sums0", "u_sums1")
UNITS = ("u_aligner", "u_basis", "u_gram", "u_solver")
DESIGN_SCOPE = ("lychee_orx_tb", "dut")


class PlanError(Exception):
    pass


# ============================================================================
# Flow estimates
# ============================================================================
ROW = re.compile(r"^(%s)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)%%$"
                 % "|".join(ESTIMATE_ROWS))
HEAD = re.compile(r"^power_estimate: (\S+), wide mode, TT, (.+), grade (\S+) \(core_clk ([0-9.]+) ps\)$")


def read_estimate(path, stage):
    if not os.path.isfile(path):
        raise PlanError(f"no estimate {path}")
    with open(path) as text:
        lines = text.read().splitlines()
    head = HEAD.match(lines[0]) if lines else None
    if not head:
        raise PlanError(f"{path} line 1 is not parsed: {lines[0][:80] if lines else 'empty file'}")
    database, parasitics, grade, period = head.groups()
    if stage not in os.path.basename(database):
        raise PlanError(f"{path} is an estimate of {database}, not of the stage {stage}")
    if grade != "900m" or abs(float(period) - 1111.0) > 0.5:
        raise PlanError(f"{path} is at grade {grade} ({period} ps), not at 900 MHz")
    if not any(re.match(r"^power_estimate: register outputs annotated \d+ of \d+, macro clock pins 8 of 8$", line)
               for line in lines):
        raise PlanError(f"{path} has no annotation line with 8 of 8 macro clock pins")

    try:
        start = next(number for number, line in enumerate(lines) if line.startswith("group "))
    except StopIteration:
        raise PlanError(f"{path} has no table of groups")
    groups = {}
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if not line.strip():
            break
        row = ROW.match(line)
        if not row:
            raise PlanError(f"{path} line {number + 1} is not parsed: {line[:80]}")
        internal, switching, leakage, total = (float(row.group(index)) for index in range(3, 7))
        if abs(internal + switching + leakage - total) > 0.002:
            raise PlanError(f"{path} line {number + 1}: the parts do not add up to {total}")
        groups[row.group(1)] = {"cells": int(row.group(2)), "dynamic": internal + switching,
                                "leakage": leakage, "total": total}
    else:
        raise PlanError(f"{path} ends inside its table of groups")
    for name in ESTIMATE_ROWS:
        if name not in groups:
            raise PlanError(f"{path} has no line for the group '{name}'")
    return {"path": path, "parasitics": parasitics, "groups": groups}


def group_sum(estimate, group, part):
    return sum(estimate["groups"][name][part] for name in ESTIMATE_GROUPS[group])


# ============================================================================
# RTL activity
# ============================================================================
SAIF_RECORD = re.compile(r"^\s*\((\S+)\s+(\(T0 .*\))\)\s*$")
SAIF_FIELD = re.compile(r"\((T0|T1|TX|TZ|TC|TB|IG)\s+(\d+)\)")
SAIF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")


def plain(name):
    return name.replace("\\", "")


def read_activity(folder):
    """Static probability of the wanted signals and toggles by unit."""
    saif = os.path.join(folder, "activity.saif")
    log = os.path.join(folder, "run.log")
    for path in (saif, log):
        if not os.path.isfile(path):
            raise PlanError(f"no file {path}")
    with open(log) as text:
        bench = text.read()
    if not re.search(r"^BENCH PASS$", bench, re.M) or not re.search(r"^test workload, seed 1: 0 errors$", bench, re.M):
        raise PlanError(f"the workload run of {log} did not pass")
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", bench, re.M)}
    for name in ("lanes", "cycles", "fold_cycles"):
        if name not in figures:
            raise PlanError(f"{log} has no FIGURE {name}")

    duration = None
    stack = []
    depth = 0
    signals = {}
    toggles = {unit: 0 for unit in UNITS + ("other",)}
    lanes = {}
    in_body = False
    with open(saif) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not in_body and stripped.startswith("//"):
                continue
            if not in_body:
                found = re.match(r"^\(DURATION\s+(\d+)\)$", stripped)
                if found:
                    duration = int(found.group(1))
                if stripped.startswith("(INSTANCE"):
                    in_body = True
                elif stripped and not re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|"
                                               r"VERSION|DIVIDER|TIMESCALE|DURATION)\b", stripped):
                    raise PlanError(f"{saif} line {number} is not parsed: {stripped[:80]}")
            if not in_body:
                continue
            instance = SAIF_INSTANCE.match(line)
            record = SAIF_RECORD.match(line)
            if instance:
                stack.append((plain(instance.group(1)), depth))
            elif record:
                fields = dict((key, int(value)) for key, value in SAIF_FIELD.findall(record.group(2)))
                if "T1" not in fields or "TC" not in fields:
                    raise PlanError(f"{saif} line {number} has no T1 or TC: {stripped[:80]}")
                path = [name for name, _ in stack]
                if tuple(path[:2]) == DESIGN_SCOPE:
                    inner = path[2:]
                    unit = inner[0] if inner and inner[0] in UNITS else "other"
                    if "u_macro" not in inner:
                        toggles[unit] += fields["TC"]
                    signals["/".join(inner + [plain(record.group(1))])] = fields
                    lane = re.match(r"^u_gram/lanes[\[(](\d+)[\])]/u_lane$", "/".join(inner))
                    if lane and plain(record.group(1)) == "active":
                        lanes[int(lane.group(1))] = fields
                depth += line.count("(") - line.count(")")
                continue
            elif stripped not in ("(NET", "(PORT", ")", "") and not stripped.startswith("(INSTANCE"):
                raise PlanError(f"{saif} line {number} is not parsed: {stripped[:80]}")
            depth += line.count("(") - line.count(")")
            while stack and depth <= stack[-1][1]:
                stack.pop()
    if not duration:
        raise PlanError(f"{saif} has no DURATION")

    def share(name):
        if name not in signals:
            raise PlanError(f"{saif} has no record of {name}")
        return signals[name]["T1"] / duration

    activity = {"figures": figures, "duration": duration, "toggles": toggles}
    activity["macros"] = {macro: share(f"{macro}/request_ce") for macro in MACROS}
    activity["reads"] = {macro: share(f"{macro}/read_done") for macro in MACROS}
    activity["units"] = {unit: share(f"{unit}/u_clock_gate/enable") for unit in UNITS}
    if sorted(lanes) != list(range(figures["lanes"])):
        raise PlanError(f"{saif} holds the active signal of lanes {sorted(lanes)}, "
                        f"the run reports {figures['lanes']} lanes")
    activity["lanes"] = [lanes[index]["T1"] / duration for index in sorted(lanes)]
    return activity


# ============================================================================
# Plan
# ============================================================================
def main(argv):
    if len(argv) != 7:
        raise PlanError("usage: power_plan_l4.py RELEASE_PLACED RELEASE_TREE L4_PLACED L4_TREE RELEASE_RTL L4_RTL")
    if abs(sum(RELEASE_14.values()) - RELEASE_14_TOTAL) > 0.002:
        raise PlanError("release 1.4's groups do not add up to its total")
    release_placed = read_estimate(argv[1], "8_detail_place")
    release_tree = read_estimate(argv[2], "10_cts_repair")
    l4_placed = read_estimate(argv[3], "8_detail_place")
    l4_tree = read_estimate(argv[4], "10_cts_repair")
    release_rtl = read_activity(argv[5])
    l4_rtl = read_activity(argv[6])
    if release_rtl["figures"]["lanes"] != 2 or l4_rtl["figures"]["lanes"] != 4:
        raise PlanError(f"the RTL runs report {release_rtl['figures']['lanes']} and "
                        f"{l4_rtl['figures']['lanes']} lanes, not 2 and 4")

    # Workload activity on the RTL
    print("power_plan_l4: workload on the RTL, share of the run in which each signal is high")
    print(f"{'signal':<28} {'2 lanes':>9} {'4 lanes':>9} {'ratio':>7}")
    print(f"{'core cycles (FIGURE)':<28} {release_rtl['figures']['cycles']:>9} {l4_rtl['figures']['cycles']:>9} "
          f"{l4_rtl['figures']['cycles'] / release_rtl['figures']['cycles']:>7.3f}")
    print(f"{'fold_cycles':<28} {release_rtl['figures']['fold_cycles']:>9} {l4_rtl['figures']['fold_cycles']:>9} "
          f"{l4_rtl['figures']['fold_cycles'] / release_rtl['figures']['fold_cycles']:>7.3f}")
    rows = [(f"{macro} ce_in", release_rtl["macros"][macro], l4_rtl["macros"][macro]) for macro in MACROS]
    rows += [(f"{macro} read bank", release_rtl["reads"][macro], l4_rtl["reads"][macro]) for macro in MACROS]
    rows += [(f"{unit} unit gate", release_rtl["units"][unit], l4_rtl["units"][unit]) for unit in UNITS]
    rows += [(f"Gram lane {index} active",
              release_rtl["lanes"][index] if index < len(release_rtl["lanes"]) else 0.0, share)
             for index, share in enumerate(l4_rtl["lanes"])]
    for name, before, after in rows:
        ratio = f"{after / before:7.3f}" if before > 0 else "     --"
        print(f"{name:<28} {before:>9.4f} {after:>9.4f} {ratio}")
    lane_ratio = sum(l4_rtl["lanes"]) / sum(release_rtl["lanes"])
    print(f"{'Gram lanes active, summed':<28} {sum(release_rtl['lanes']):>9.4f} {sum(l4_rtl['lanes']):>9.4f} "
          f"{lane_ratio:>7.3f}")
    for unit in UNITS + ("other",):
        before = release_rtl["toggles"][unit] / release_rtl["duration"]
        after = l4_rtl["toggles"][unit] / l4_rtl["duration"]
        print(f"{'toggle rate, ' + unit:<28} {'':>9} {'':>9} {after / before:>7.3f}")
    macro_ratio = sum(l4_rtl["macros"].values()) / sum(release_rtl["macros"].values())
    print()

    # Flow estimates
    print("power_plan_l4: flow estimates at 900 MHz, TT, wide mode, mW")
    print(f"{'group':<18} {'1.4 placed':>10} {'1.4 tree':>10} {'l4 placed':>10} {'l4 tree':>10}")
    for group in RELEASE_14:
        print(f"{group:<18} " + " ".join(f"{group_sum(estimate, group, 'total'):>10.3f}"
                                        for estimate in (release_placed, release_tree, l4_placed, l4_tree)))
    print(f"{'total':<18} " + " ".join(f"{estimate['groups']['total']['total']:>10.3f}"
                                      for estimate in (release_placed, release_tree, l4_placed, l4_tree)))
    print()

    # Ratios by group
    ratios = {}
    for group in RELEASE_14:
        source = RATIO_SOURCE[group]
        if source == "rtl":
            ratio = macro_ratio
            cells = 1.0
        else:
            release, l4 = (release_placed, l4_placed) if source == "placed" else (release_tree, l4_tree)
            if group_sum(release, group, "dynamic") <= 0 or group_sum(release, group, "cells") <= 0:
                raise PlanError(f"{release['path']} gives no power or cell to the group '{group}'")
            ratio = group_sum(l4, group, "dynamic") / group_sum(release, group, "dynamic")
            cells = group_sum(l4, group, "cells") / group_sum(release, group, "cells")
        ratios[group] = (ratio, cells, source)
    # The RTL and the netlists run one workload, so their macro ratios agree
    # unless an input is stale.
    estimate_macro_ratio = (group_sum(l4_placed, "macros", "dynamic") / group_sum(release_placed, "macros", "dynamic"))
    if abs(estimate_macro_ratio - macro_ratio) > MACRO_RATIO_TOLERANCE * macro_ratio:
        raise PlanError(f"the macro ratio is {macro_ratio:.3f} on the RTL and {estimate_macro_ratio:.3f} "
                        f"in the placed estimates")

    # Planned figure
    print("power_plan_l4: planned core_power_mw by group, mW")
    print(f"{'group':<18} {'1.4':>7} {'ratio':>6} {'source':<8} {'cells':>6} {'scaled':>7} "
          f"{'leakage':>8} {'tree':>7} {'planned':>8} {'l4 placed':>10}")
    planned_total = 0.0
    for group, figure in RELEASE_14.items():
        ratio, cells, source = ratios[group]
        leakage = RELEASE_14_LEAKAGE[group]
        scaled = (figure - leakage) * ratio + leakage * cells
        leakage_cost = group_sum(l4_tree, group, "leakage") - group_sum(release_tree, group, "leakage") * cells
        if source == "placed":
            tree_cost = group_sum(l4_tree, group, "dynamic") - ratio * group_sum(release_tree, group, "dynamic")
        else:
            tree_cost = 0.0
        planned = scaled + leakage_cost + tree_cost
        planned_total += planned
        print(f"{group:<18} {figure:>7.3f} {ratio:>6.3f} {source:<8} {cells:>6.3f} {scaled:>7.3f} "
              f"{leakage_cost:>+8.3f} {tree_cost:>+7.3f} {planned:>8.3f} {group_sum(l4_placed, group, 'total'):>10.3f}")
    allowance = ROUTE_ALLOWANCE * planned_total
    total = planned_total + allowance
    print(f"{'route allowance':<18} {'':>7} {'':>6} {'':<8} {'':>6} {'':>7} {'':>8} {'':>7} {allowance:>8.3f}")
    print(f"{'total':<18} {RELEASE_14_TOTAL:>7.3f} {'':>6} {'':<8} {'':>6} {'':>7} {'':>8} {'':>7} {total:>8.3f} "
          f"{l4_placed['groups']['total']['total']:>10.3f}")
    print()
    print(f"power_plan_l4: macro ratio {macro_ratio:.3f} from the RTL's ce_in shares, "
          f"{estimate_macro_ratio:.3f} from the placed estimates")
    goal = math.ceil(total * 100.0 - 1e-6) / 100.0
    print(f"power_plan_l4: planned {total:.3f} mW, goal core_power_mw <= {goal:.2f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (PlanError, OSError, ValueError) as error:
        print(f"power_plan_l4: FAIL, {error}")
        sys.exit(1)
