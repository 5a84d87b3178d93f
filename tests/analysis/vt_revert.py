#!/usr/bin/env python3
# ============================================================================
# vt_revert.py : routed DEF with the Vt recovery taken back
# ============================================================================
"""Write a copy of the routed DEF in which every cell that was SLVT in the
stage before the Vt recovery and is LVT now is SLVT again, so that power
can be estimated before and after the recovery on one netlist and one set of
parasitics. Exit 2 where a DEF cannot be read or nothing was recovered."""

import re
import sys

SLVT = "_ASAP7_75t_SL"
LVT = "_ASAP7_75t_L"
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
ENTRY = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$")


def fail(message):
    print(f"vt_revert: {message}", file=sys.stderr)
    sys.exit(2)


def masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    found = {}
    for line in section.group(2).splitlines():
        match = ENTRY.match(line)
        if match:
            found[match.group(2)] = match.group(4)
    if len(found) != int(section.group(1)):
        fail(f"{len(found)} components read of {section.group(1)} in {path}")
    return found


def main():
    if len(sys.argv) != 4:
        fail("usage: vt_revert.py BEFORE_DEF ROUTED_DEF OUT_DEF")
    before_def, routed_def, out_def = sys.argv[1:]
    before = masters(before_def)
    routed = masters(routed_def)
    reverted = {name for name, master in routed.items()
                if master.endswith(LVT) and before.get(name, "").endswith(SLVT)
                and before[name][:-len(SLVT)] == master[:-len(LVT)]}
    if not reverted:
        fail(f"no cell of {routed_def} went from SLVT to LVT since {before_def}")

    inside = False
    with open(routed_def) as source, open(out_def, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            match = ENTRY.match(line) if inside else None
            if match and match.group(2) in reverted:
                line = f"{match.group(1)}{match.group(2)}{match.group(3)}{match.group(4)[:-len(LVT)]}{SLVT}{match.group(5)}\n"
            target.write(line)
    slvt_routed = sum(master.endswith(SLVT) and not master.startswith(PHYSICAL) for master in routed.values())
    print(f"vt_revert: {len(reverted)} cells back to SLVT, {slvt_routed} SLVT routed, "
          f"{slvt_routed + len(reverted)} before the recovery, fill and taps left out")


if __name__ == "__main__":
    main()
