#!/usr/bin/env python3
# ============================================================================
# write_job.py : job file of the equivalence checker
# ============================================================================
"""Usage: write_job.py --out JOB --top NAME --golden FILE... --candidate FILE...
        --liberty FILE... --clock NAME... [--constant NAME=VALUE...]
        [--ignored-cell NAME...] [--hints DIR] [--reference] --threads N --budget SECONDS

Writes the job that compares a candidate netlist with a golden design. The
golden is the reference written from the RTL (--reference: word-level
cells, guided by the synthesis stages as hints) or a netlist of library
cells. Paths are written as given; the checker reads them from the job's
own folder."""

import argparse

# Registers are free: each power-up of the candidate must act as one of the
# golden. Several clocks need the pulse rule off; glitches and crossings
# are then left to the timing and crossing checks.
MODE = "replace"
GOLDEN_X = "free"
CONTROL_RULE = "off"
REPORT = "report.json"
LOG = "eqcheck.log"


def quoted(name):
    return "'" + name.replace("'", "''") + "'"


def listed(names):
    return "[" + ", ".join(quoted(name) for name in names) + "]"


def constants(pairs):
    entries = []
    for pair in pairs:
        name, _, value = pair.partition("=")
        if value not in ("0", "1"):
            raise SystemExit(f"write_job: constant {pair} is not NAME=0 or NAME=1")
        entries.append(f"{name}: {value}")
    return "{" + ", ".join(entries) + "}"


def main():
    parser = argparse.ArgumentParser(description="job file of the equivalence checker")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", nargs="+", required=True)
    parser.add_argument("--candidate", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--ignored-cell", nargs="*", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--reference", action="store_true")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    options = parser.parse_args()

    lines = [
        "input_paths:",
        f"  - {listed(options.golden)}",
        f"  - {listed(options.candidate)}",
        f"verilog_design1_top: {quoted(options.top)}",
        f"verilog_design2_top: {quoted(options.top)}",
        f"liberty_files: {listed(options.liberty)}",
        f"mode: {MODE}",
        f"golden_x: {GOLDEN_X}",
        f"clock: {listed(options.clock)}",
        f"control_rule: {CONTROL_RULE}",
    ]

    if options.reference:
        lines.append("coarse_cells: true")
    if options.constant:
        lines.append(f"constants: {constants(options.constant)}")
    if options.ignored_cell:
        lines.append(f"ignored_cells: {listed(options.ignored_cell)}")
    if options.hints:
        lines.append(f"hints: {listed([options.hints])}")

    lines += [
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
        f"report_json: {quoted(REPORT)}",
        f"log_file: {quoted(LOG)}",
    ]

    with open(options.out, "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"write_job: {options.out}")


if __name__ == "__main__":
    main()
