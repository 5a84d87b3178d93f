#!/usr/bin/env python3
# ============================================================================
# summary.py : what an equivalence run proved, and its verdict
# ============================================================================
"""Usage: summary.py REPORT_JSON EXIT_CODE

Prints the verdict, the compare points proved and not proved, the first
differences and the assumptions of one run of the equivalence checker,
from its JSON report and its exit code. Exits 0 only when the checker
exited 0, the report says EQUIVALENT and every compare point was compared
with none open or broken; exits 1 otherwise, and when the report is
missing or cannot be read."""

import json
import sys

SHOWN_DIFFERENCES = 8


class InputError(Exception):
    pass


def field(table, *keys):
    """table[key][key].., or InputError if a key is missing."""
    for key in keys:
        if not isinstance(table, dict) or key not in table:
            raise InputError(f"the report has no {'.'.join(keys)}")
        table = table[key]
    return table


def print_points(report, passed):
    comparable = field(report, "comparison", "compare_points_comparable")
    compared = field(report, "comparison", "compare_points_compared")
    golden = field(report, "designs")[0]
    kinds = [field(golden, "compare_points", kind) for kind in ("top_outputs", "sequential_inputs", "other")]
    box_pins = field(report, "counted", "box_pins_compared")
    proved = compared if passed else 0
    print(f"eqcheck: compare points: {comparable} ({kinds[0]} outputs, {kinds[1]} register inputs, "
          f"{kinds[2]} others, {box_pins} of them macro pins)")
    print(f"eqcheck: points proved: {proved}, not proved: {comparable - proved}")

    for design in field(report, "designs"):
        points = field(design, "compare_points")
        skipped = sum(field(points, "skipped").values())
        print(f"eqcheck: {field(design, 'role')}: {field(design, 'free_variables', 'sequential_outputs')} "
              f"register bits, points open {field(points, 'open')}, broken {field(points, 'broken')}, "
              f"one-sided {field(points, 'one_sided')}, skipped {skipped}")
    return comparable, compared


def print_differences(report):
    count = field(report, "comparison", "differences_found")
    print(f"eqcheck: differences found: {count}")
    for difference in field(report, "comparison", "differences")[:SHOWN_DIFFERENCES]:
        print(f"eqcheck:   {difference.get('golden')} / {difference.get('candidate')} "
              f"in frame {difference.get('frames')}")
    return count


def open_points(report):
    return sum(field(design, "compare_points", "open") + field(design, "compare_points", "broken")
               + field(design, "compare_points", "one_sided")
               for design in field(report, "designs"))


def main():
    if len(sys.argv) != 3:
        raise InputError("usage: summary.py REPORT_JSON EXIT_CODE")
    exit_code = int(sys.argv[2])
    try:
        with open(sys.argv[1]) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        raise InputError(f"no readable report ({error})")

    verdict = field(report, "verdict")
    passed = exit_code == 0 and verdict == "EQUIVALENT"
    print(f"eqcheck: verdict {verdict}, exit {exit_code}")
    if field(report, "why"):
        print(f"eqcheck: why: {field(report, 'why')}")
    for reason in field(report, "reasons"):
        print(f"eqcheck: reason: {reason.get('code')}: {reason.get('detail')}")

    comparable, compared = print_points(report, passed)
    differences = print_differences(report)
    for assumption in field(report, "assumes"):
        print(f"eqcheck: assumed: {assumption}")
    print(f"eqcheck: wall time {field(report, 'resources', 'wall_s'):.0f} s, "
          f"peak memory {field(report, 'resources', 'peak_rss_mb')} MB")

    complete = compared == comparable and comparable > 0
    if passed and complete and differences == 0 and open_points(report) == 0:
        print("eqcheck: PASS")
        return 0
    print("eqcheck: FAIL")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, ValueError, TypeError) as error:
        print(f"eqcheck: FAIL: cannot read the run: {error}")
        sys.exit(1)
