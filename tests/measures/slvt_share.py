#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the placed standard cells
# ============================================================================
"""Usage: slvt_share.py DEF

Counts the logic cells of a placed DEF by threshold voltage (taps, fill,
decap and macros aside) and holds the SLVT share to at most 35%
(specification, section 12). Exits 1 over the limit, 2 on missing input."""

import re
import sys

from layout import Design, InputError, run

SLVT_LIMIT_PCT = 35.0


def main():
    if len(sys.argv) != 2:
        raise InputError("usage: slvt_share.py DEF")
    design = Design(sys.argv[1])
    counts = {"L": 0, "SL": 0, "R": 0}
    for name, master in design.standard_cells().items():
        if design.components[name][1] == "UNPLACED":
            raise InputError(f"cell {name} is not placed")
        counts[re.search(r"_ASAP7_75t_(L|SL|R)$", master).group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise InputError(f"no standard cell in {design.path}")

    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {design.path}: {total} standard cells, LVT {counts['L']}, "
          f"SLVT {counts['SL']}, RVT {counts['R']}")
    verdict = "pass" if share <= SLVT_LIMIT_PCT else "MISS"
    print(f"slvt_share: SLVT {share:.2f} % (limit {SLVT_LIMIT_PCT:.0f} %, {verdict})")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    run(main)
