#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffers by cause, stage and setup slack
# ============================================================================
"""Usage: hold_buffers.py TRACE_DIR PNR_DIR FLOW_DIR

Classes the hold buffers that hold_buffers.tcl traced, with the stage DEFs
and logs of the layout and the hold margins of its stage scripts. Exits 2
on a missing or unreadable input."""

import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measures"))

from layout import InputError, read_lefs, run  # noqa: E402

# A path under this setup slack at 900 MHz fails at 1 GHz (ps).
NEAR_CRITICAL_PS = 110.0

# Capture clocks moved this much earlier (ps) in the estimate of buffers left
EARLIER_CAPTURE_PS = (10.0, 20.0, 30.0)

HOLD_NAME = re.compile(r"^hold[0-9]+$")
DELAY_CELL = re.compile(r"^(HB|DLY)")

# Stages that add hold buffers, with the stage before each
REPAIR_STAGES = [
    ("10_cts_repair", "9_cts"),
    ("12_route_repair", "11_global_route"),
    ("15_hold_eco", "14_detail_route"),
]

CLASSES = [
    "scan shift",
    "functional short path",
    "macro inputs",
    "gated branch skew",
    "other: receiver port",
    "other: crossing in shift mode",
    "other: skew, unit gate or ungated",
    "other",
]

SCENES = ["wide_ss", "wide_ff", "narrow_ss", "narrow_ff", "shift_ss", "shift_ff"]
FUNCTIONAL_SCENES = SCENES[:4]

COLUMNS = ["buffer", "master", "scene", "hold_slack", "startpoint", "start_kind", "endpoint", "end_kind",
           "launch_gate", "capture_gate", "launch_domain", "capture_domain", "launch_latency", "capture_latency",
           "reconvergence", "uncertainty", "hold_time", "input_delay", "output_delay", "data_delay",
           "buffers_on_path", "buffer_delay", "setup_slack", "setup_endpoint"] + [f"slack_{scene}" for scene in SCENES]


def read_components(path):
    """Instance name to master of a DEF's COMPONENTS section."""
    if not os.path.isfile(path):
        raise InputError(f"no DEF {path}")
    components = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside:
                words = line.split()
                if words and words[0] == "-":
                    components[words[1].replace("\\", "")] = words[2]
    raise InputError(f"{path} has no complete COMPONENTS section")


def repair_log(pnr_dir, stage):
    """Hold endpoints found and buffers inserted by each repair call of a stage."""
    path = os.path.join(pnr_dir, "logs", f"{stage}.log")
    if not os.path.isfile(path):
        raise InputError(f"no log {path}")
    with open(path) as text:
        content = text.read()
    found = [int(count) for count in re.findall(r"RSZ-0046\] Found (\d+) endpoints with hold violations", content)]
    inserted = [int(count) for count in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", content)]
    if not inserted:
        raise InputError(f"{path} reports no hold buffers inserted (RSZ-0032)")
    return found, inserted


def hold_margin(flow_dir, stage):
    path = os.path.join(flow_dir, f"{stage}.tcl")
    if not os.path.isfile(path):
        raise InputError(f"no stage script {path}")
    with open(path) as text:
        found = re.search(r"^set hold_margin\s+([0-9.]+)", text.read(), re.M)
    if not found:
        raise InputError(f"{path} sets no hold_margin")
    return float(found.group(1))


def read_table(path, columns):
    if not os.path.isfile(path):
        raise InputError(f"no table {path}")
    with open(path, newline="") as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows:
        raise InputError(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise InputError(f"{path} has no column {missing[0]}")
    return rows


def number(row, column):
    try:
        return float(row[column])
    except ValueError:
        raise InputError(f"{row['buffer']}: {column} is '{row[column]}', not a number")


def classify(row, margin, gate_kinds):
    """Class of a buffer by the worst hold path through it.

    Scan, port and crossing paths are known by their ends. On the others
    the largest term of the hold requirement names the cause: the capture
    clock's lateness (skew), the hold time of a macro pin, or, at a flop,
    its hold time with the uncertainty and the stage's margin, which only a
    short path fails."""
    start, end = row["startpoint"], row["endpoint"]
    start_kind, end_kind = row["start_kind"], row["end_kind"]
    if end_kind in ("flop_SI", "latch_D") or start.startswith("scan_in") or end.startswith("scan_out"):
        return "scan shift"
    if start_kind == "port" or end_kind == "port":
        return "other: receiver port" if start.startswith("rx_") or end.startswith("rx_") else "other"
    if row["launch_domain"] != row["capture_domain"]:
        return "other: crossing in shift mode" if row["scene"].startswith("shift") else "other"
    skew = capture_skew(row)
    hold_time = number(row, "hold_time")
    if end_kind == "macro":
        by_skew = skew > hold_time
    else:
        by_skew = skew > hold_time + number(row, "uncertainty") + margin
    if by_skew:
        kinds = {gate_kinds.get(row["launch_gate"]), gate_kinds.get(row["capture_gate"])}
        return "gated branch skew" if kinds & {"inferred", "macro"} else "other: skew, unit gate or ungated"
    if end_kind == "macro":
        return "macro inputs"
    if end_kind == "flop_D":
        return "functional short path"
    return "other"


def capture_skew(row):
    """Capture clock latency less launch latency, after the reconvergence credit."""
    return number(row, "capture_latency") + number(row, "reconvergence") - number(row, "launch_latency")


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def surplus_buffers(rows, added_at, margin, earlier=0.0):
    """Buffers whose worst path would keep the margin without them.

    Buffers whose worst hold path is the same form a group. The slack above
    the margin, over the mean delay of one hold buffer on that path, gives
    how many of them the path could lose; the latest added count first.
    With earlier, the capture clock is taken that much earlier."""
    order = {stage: index for index, (stage, _) in enumerate(REPAIR_STAGES)}
    groups = {}
    for row in rows:
        if row["scene"] != "-":
            key = (row["startpoint"], row["endpoint"], row["scene"], row["hold_slack"])
            groups.setdefault(key, []).append(row)
    surplus = set()
    for members in groups.values():
        row = members[0]
        count = int(row["buffers_on_path"])
        each = number(row, "buffer_delay") / count
        spare = number(row, "hold_slack") + earlier - margin
        removable = min(len(members), int(spare // each)) if spare > 0.0 and each > 0.0 else 0
        members = sorted(members, key=lambda member: order[added_at[member["buffer"]]], reverse=True)
        surplus.update(member["buffer"] for member in members[:removable])
    return surplus


def shift_only(row, margin):
    """The functional modes would keep the margin without the path's hold buffers."""
    if not row["scene"].startswith("shift"):
        return False
    functional = [number(row, f"slack_{scene}") for scene in FUNCTIONAL_SCENES if row[f"slack_{scene}"] != "-"]
    return not functional or min(functional) - number(row, "buffer_delay") >= margin


def main():
    if len(sys.argv) != 4:
        raise InputError("usage: hold_buffers.py TRACE_DIR PNR_DIR FLOW_DIR")
    trace_dir, pnr_dir, flow_dir = sys.argv[1:]

    rows = read_table(os.path.join(trace_dir, "hold_buffers.tsv"), COLUMNS)
    branches = read_table(os.path.join(trace_dir, "gated_branches.tsv"),
                          ["branch", "kind", "cell", "scene", "sinks", "mean", "earliest", "latest"])
    macros = read_table(os.path.join(trace_dir, "macro_pins.tsv"), ["macro", "input_setup", "output_setup", "output_hold"])
    gate_kinds = {branch["branch"]: branch["kind"] for branch in branches}
    margins = {stage: hold_margin(flow_dir, stage) for stage, _ in REPAIR_STAGES}
    final_margin = margins[REPAIR_STAGES[-1][0]]

    # Stage that added each buffer
    final = read_components(os.path.join(pnr_dir, "final.def"))
    final_hold = {name: master for name, master in final.items() if HOLD_NAME.match(name)}
    traced = {row["buffer"] for row in rows}
    if traced != set(final_hold):
        raise InputError(f"the trace holds {len(traced)} buffers and final.def {len(final_hold)}")
    added_at = {}
    stage_lines = []
    for stage, before in REPAIR_STAGES:
        before_names = read_components(os.path.join(pnr_dir, f"{before}.def"))
        after_names = read_components(os.path.join(pnr_dir, f"{stage}.def"))
        new = {name for name in after_names if HOLD_NAME.match(name) and name not in before_names}
        found, inserted = repair_log(pnr_dir, stage)
        kept = new & set(final_hold)
        resized = sum(1 for name in kept if final_hold[name] != after_names[name])
        for name in kept:
            added_at[name] = stage
        stage_lines.append((stage, margins[stage], "+".join(map(str, found)) or "-",
                            "+".join(map(str, inserted)), len(new), len(kept), resized))
    unplaced = set(final_hold) - set(added_at)
    if unplaced:
        raise InputError(f"{len(unplaced)} hold buffers of final.def were added by no repair stage, "
                         f"the first {sorted(unplaced)[0]}")

    print(f"hold_buffers: {len(rows)} hold buffers in {os.path.join(pnr_dir, 'final.def')} "
          f"(instances named hold<N>, every one a buffer or a delay cell)")
    lefs = read_lefs()
    masters = {}
    for master in final_hold.values():
        if master not in lefs:
            raise InputError(f"no LEF size for {master}")
        masters[master] = masters.get(master, 0) + 1
    for master in sorted(masters):
        kind = "delay cell" if DELAY_CELL.match(master) else "buffer"
        area = masters[master] * lefs[master].width * lefs[master].height
        print(f"hold_buffers: master {master:<22} {masters[master]:>5} {kind:<10} {area:>7.1f} um2")

    print("hold_buffers: by the stage that added them (endpoints under the margin and buffers inserted, "
          "per repair call, from the stage's log)")
    print(f"hold_buffers: {'stage':<16} {'margin':>6} {'endpoints':>10} {'inserted':>10} {'new':>6} "
          f"{'in final':>8} {'resized':>7}")
    for stage, margin, found, inserted, new, kept, resized in stage_lines:
        print(f"hold_buffers: {stage:<16} {margin:>6.1f} {found:>10} {inserted:>10} {new:>6} {kept:>8} {resized:>7}")

    # Classes
    by_class = {name: [] for name in CLASSES}
    for row in rows:
        row["class"] = "other" if row["scene"] == "-" else classify(row, margins[added_at[row["buffer"]]], gate_kinds)
        by_class[row["class"]].append(row)
    surplus = surplus_buffers(rows, added_at, final_margin)

    print(f"hold_buffers: by class (near: on a path under {NEAR_CRITICAL_PS:.0f} ps of setup slack at SS in "
          f"wide or narrow mode at 900 MHz; surplus: the path keeps {final_margin:.0f} ps of hold without it; "
          f"shift: only shift mode needs it)")
    print(f"hold_buffers: {'class':<34} {'count':>5} {'share':>6} {'buf':>5} {'delay':>5} {'near':>4} "
          f"{'worst setup':>11} {'ends':>5} {'surplus':>7} {'shift':>5} {'skew':>6} {'hold':>6} {'data':>6} "
          f"{'st10':>5} {'st12':>5} {'st15':>5}")
    for name in CLASSES:
        members = by_class[name]
        if not members:
            continue
        delay_cells = sum(1 for row in members if DELAY_CELL.match(row["master"]))
        setups = [number(row, "setup_slack") for row in members if row["setup_slack"] != "-"]
        near = sum(1 for value in setups if value < NEAR_CRITICAL_PS)
        worst = f"{min(setups):.1f}" if setups else "-"
        timed = [row for row in members if row["scene"] != "-"]
        skews = [capture_skew(row) for row in timed]
        holds = [number(row, "hold_time") for row in timed]
        data = [number(row, "data_delay") - number(row, "buffer_delay") for row in timed]
        spare = sum(1 for row in members if row["buffer"] in surplus)
        shift = sum(1 for row in timed if shift_only(row, final_margin))
        stages = [sum(1 for row in members if added_at[row["buffer"]] == stage) for stage, _ in REPAIR_STAGES]
        print(f"hold_buffers: {name:<34} {len(members):>5} {100.0 * len(members) / len(rows):>5.1f}% "
              f"{len(members) - delay_cells:>5} {delay_cells:>5} {near:>4} {worst:>11} "
              f"{len({row['endpoint'] for row in members}):>5} {spare:>7} {shift:>5} {median(skews):>6} "
              f"{median(holds):>6} {median(data):>6} {stages[0]:>5} {stages[1]:>5} {stages[2]:>5}")
    print("hold_buffers: skew, hold and data are medians (ps) of the capture clock's lateness after the "
          "reconvergence credit, the hold time, and the path delay from the launch clock without the hold buffers")

    print("hold_buffers: surplus buffers by the stage that added them")
    for stage, _ in REPAIR_STAGES:
        total = sum(1 for name in added_at if added_at[name] == stage)
        spare = sum(1 for name in surplus if added_at[name] == stage)
        print(f"hold_buffers:   {stage:<16} {spare:>5} of {total:>5}")
    spare_area = sum(lefs[final_hold[name]].width * lefs[final_hold[name]].height for name in surplus)
    print(f"hold_buffers: surplus {len(surplus)} buffers, {spare_area:.1f} um2")

    print("hold_buffers: buffers that the path would still need with its capture clock earlier (estimate)")
    for name in ("macro inputs", "scan shift"):
        members = by_class[name]
        if not members:
            continue
        needed = [len(members) - len(surplus_buffers(members, added_at, final_margin, earlier))
                  for earlier in (0.0,) + EARLIER_CAPTURE_PS]
        listed = ", ".join(f"{earlier:.0f} ps {count}" for earlier, count in zip((0.0,) + EARLIER_CAPTURE_PS, needed))
        print(f"hold_buffers:   {name:<34} of {len(members)}: {listed}")

    print("hold_buffers: by class and scene of the worst hold path")
    for name in CLASSES:
        scenes = {}
        for row in by_class[name]:
            scenes[row["scene"]] = scenes.get(row["scene"], 0) + 1
        if scenes:
            listed = ", ".join(f"{scene} {count}" for scene, count in sorted(scenes.items()))
            print(f"hold_buffers:   {name:<34} {listed}")

    print("hold_buffers: by class and clock branch of launch and capture (ungated, unit, macro, inferred gate)")
    for name in CLASSES:
        pairs = {}
        for row in by_class[name]:
            pair = (f"{gate_kinds.get(row['launch_gate'], 'ungated')}>"
                    f"{gate_kinds.get(row['capture_gate'], 'ungated')}")
            pairs[pair] = pairs.get(pair, 0) + 1
        if pairs:
            listed = ", ".join(f"{pair} {count}" for pair, count in sorted(pairs.items()))
            print(f"hold_buffers:   {name:<34} {listed}")

    print("hold_buffers: by class and unit pair (launch > capture), the largest five")
    for name in CLASSES:
        pairs = {}
        for row in by_class[name]:
            pair = f"{row['startpoint'].split('.')[0].split('/')[0]}>{row['endpoint'].split('.')[0].split('/')[0]}"
            pairs[pair] = pairs.get(pair, 0) + 1
        if pairs:
            listed = ", ".join(f"{pair} {count}" for pair, count in sorted(pairs.items(), key=lambda item: -item[1])[:5])
            print(f"hold_buffers:   {name:<34} {listed}")

    scan = by_class["scan shift"]
    if scan:
        crossing = sum(1 for row in scan if row["launch_gate"] != row["capture_gate"])
        late = sum(1 for row in scan if capture_skew(row) > number(row, "hold_time") + number(row, "uncertainty") +
                   margins[added_at[row["buffer"]]])
        print(f"hold_buffers: scan shift: {crossing} of {len(scan)} buffers on links between two clock branches, "
              f"{late} where the skew exceeds the hold time, uncertainty and margin together")
        needed = [row for row in scan if row["buffer"] not in surplus]
        apart = [row for row in needed if row["launch_gate"] != row["capture_gate"]]
        within = [row for row in needed if row["launch_gate"] == row["capture_gate"]]
        print(f"hold_buffers: scan shift: {len(apart)} of {len(needed)} buffers that are not surplus on links "
              f"between two clock branches (median skew {median([capture_skew(row) for row in apart])} ps), "
              f"{len(within)} within one (median skew {median([capture_skew(row) for row in within])} ps)")

    near_rows = sorted((row for row in rows if row["setup_slack"] != "-" and
                        number(row, "setup_slack") < NEAR_CRITICAL_PS), key=lambda row: number(row, "setup_slack"))
    print(f"hold_buffers: {len(near_rows)} buffers on paths under {NEAR_CRITICAL_PS:.0f} ps of setup slack")
    for row in near_rows[:20]:
        print(f"hold_buffers:   {row['buffer']:<10} {row['class']:<34} setup {number(row, 'setup_slack'):>7.1f} "
              f"to {row['setup_endpoint']}, hold {number(row, 'hold_slack'):.1f} at {row['endpoint']}"
              f"{' (surplus)' if row['buffer'] in surplus else ''}")
    setups = sorted(number(row, "setup_slack") for row in rows if row["setup_slack"] != "-")
    bands = ", ".join(f"under {limit} ps {sum(1 for value in setups if value < limit)}" for limit in (150, 200, 300))
    print(f"hold_buffers: setup slack through the buffers: {bands}, no setup path {len(rows) - len(setups)}")

    # Gated branches
    print("hold_buffers: clock arrival of each branch against the ungated core registers' mean (ps)")
    for scene in ("wide_ss", "wide_ff"):
        reference = [branch for branch in branches if branch["scene"] == scene and branch["branch"] == "ungated"]
        if not reference or reference[0]["mean"] == "-":
            raise InputError(f"gated_branches.tsv has no ungated arrival in {scene}")
        base = float(reference[0]["mean"])
        print(f"hold_buffers:   {scene}: ungated mean {base:.1f} over {reference[0]['sinks']} sinks, "
              f"from {float(reference[0]['earliest']) - base:+.1f} to {float(reference[0]['latest']) - base:+.1f}")
        for branch in sorted((branch for branch in branches if branch["scene"] == scene and
                              branch["branch"] != "ungated"), key=lambda branch: (branch["kind"], branch["branch"])):
            if branch["mean"] == "-":
                continue
            print(f"hold_buffers:   {scene}: {branch['kind']:<8} {branch['branch']:<32} {branch['cell']:<18} "
                  f"sinks {int(branch['sinks']):>5} mean {float(branch['mean']) - base:>+6.1f} "
                  f"from {float(branch['earliest']) - base:>+6.1f} to {float(branch['latest']) - base:>+6.1f}")

    print("hold_buffers: worst slack at the macro pins (ps): setup into the inputs and out of the outputs at SS, "
          "hold out of the outputs")
    for macro in macros:
        print(f"hold_buffers:   {macro['macro']:<22} input setup {float(macro['input_setup']):>7.1f} "
              f"output setup {float(macro['output_setup']):>7.1f} output hold {float(macro['output_hold']):>7.1f}")

    with open(os.path.join(trace_dir, "hold_buffers_classes.tsv"), "w") as table:
        table.write("buffer\tclass\tstage\tsurplus\n")
        for row in rows:
            table.write(f"{row['buffer']}\t{row['class']}\t{added_at[row['buffer']]}\t"
                        f"{int(row['buffer'] in surplus)}\n")
    return 0


if __name__ == "__main__":
    run(main)
