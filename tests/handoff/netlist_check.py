#!/usr/bin/env python3
# ============================================================================
# netlist_check.py : hand-off netlist and its parasitics
# ============================================================================
"""Usage: netlist_check.py NETLIST DEF SPEF...

The netlist must link in the timer with the kit's cells and the two SRAM
macros alone, hold every logic cell of the DEF and the twelve scan chains'
ends, and each SPEF must annotate every net. Exits 0 on a pass, 1 on a miss
and 2 when a file or a run cannot be read."""

import os
import re
import sys

import timer

# Cells of the DEF that the netlist leaves out
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL)")
CHAINS = 12

MISSES = []


class InputError(Exception):
    pass


def judge(ok, text):
    print(f"netlist_check: {'pass' if ok else 'MISS'}: {text}")
    if not ok:
        MISSES.append(text)


def def_logic_cells(path):
    if not os.path.isfile(path):
        raise InputError(f"no DEF file {path}")
    with open(path) as source:
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n", source.read(), re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS")
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M)
    return sum(1 for master in masters if not PHYSICAL_ONLY.match(master))


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    netlist, def_file, spefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    for path in [netlist, *spefs]:
        if not os.path.isfile(path):
            raise InputError(f"no file {path}")
    with open(netlist) as source:
        modules = re.findall(r"^\s*module\s+(\S+)", source.read(), re.M)
    judge(modules == ["lychee_orx"], f"the netlist holds the modules {modules[:5]}")
    logic_cells = def_logic_cells(def_file)

    for index, spef in enumerate(spefs):
        log = os.path.join(os.path.dirname(os.path.abspath(spef)), "checks", f"netlist_{os.path.basename(spef)}.log")
        os.makedirs(os.path.dirname(log), exist_ok=True)
        result = timer.run("netlist_check.tcl", log, {"NETLIST": netlist, "SPEF": spef})
        judge(not result.alarms, f"{os.path.basename(spef)}: the timer read the netlist and parasitics without a "
                                 f"warning" + (f", but gave {len(result.alarms)}: {result.alarms[:3]}"
                                               if result.alarms else ""))
        if index == 0:
            instances = int(result.values("instances")[0][0])
            unbound = result.values("unbound")[0]
            judge(unbound[0] == "0", "every instance is a cell of the kit or an SRAM macro"
                  + (f", but {unbound[0]} are not: {unbound[1:]}" if unbound[0] != "0" else ""))
            judge(instances == logic_cells,
                  f"{instances} instances in the netlist, {logic_cells} cells in the DEF without fill and taps")
            scan_flops = int(result.values("scan_flops")[0][0])
            chains = result.values("chain")
            whole = [words[0] for words in chains if int(words[1]) >= 1 and int(words[2]) >= 1]
            judge(scan_flops > 0 and len(whole) == CHAINS,
                  f"{scan_flops} scan flops; {len(whole)} of {CHAINS} chains start at a scan input pin and end "
                  f"at a register")
        counts = {name: result.values(name) for name in ("unannotated", "partial", "unloaded", "missing")}
        if not all(counts.values()):
            raise InputError(f"no annotation summary for {spef} (see {log})")
        missing = counts["missing"][0]
        judge(missing[0] == "0" and counts["partial"][0][0] == "0",
              f"{os.path.basename(spef)} annotates every net with a load: {missing[0]} nets without parasitics "
              + (f"{missing[1:]} " if missing[1:] else "")
              + f"and {counts['partial'][0][0]} in part; {counts['unloaded'][0][0]} drivers without a load "
              f"have no wire")

    if MISSES:
        print(f"netlist_check: {len(MISSES)} misses")
        return 1
    print("netlist_check: the netlist and its parasitics read with the kit alone")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, timer.TimerError) as error:
        print(f"netlist_check: cannot check: {error}")
        sys.exit(2)
