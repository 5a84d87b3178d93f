#!/usr/bin/env python3
# ============================================================================
# clock_gates.py : clock gates of a DEF, by unit and level
# ============================================================================
"""Usage: clock_gates.py DEF

Lists every clock gate (ICG cell) of a placed or routed DEF with the clock
tree that feeds it, its kind and the sinks behind it, and holds them to the
specification (section 14):

- every gate hangs on the core tree, reached from u_clkrst.u_test_mux_core
  through buffers and inverters only, so there is one level of gating;
- every gate's SE pin is on scan_en, through buffers only;
- a unit gate (u_clock_gate) drives registers, a macro gate (u_macro_gate)
  drives exactly its wrapper's macro clock pin, and a gate that synthesis
  inferred drives registers of one bank, none of them a synchroniser stage;
- 4 unit gates, 8 macro gates and at least one inferred gate.

Exits 1 on a miss, 2 on missing input."""

import re
import sys
from collections import defaultdict

from layout import Design, InputError, run

CORE_ROOT = "u_clkrst.u_test_mux_core"
UNIT_GATES = 4
MACRO_GATES = 8
MIN_BANK_BITS = 4

GATE = re.compile(r"^ICGx")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
MACRO = re.compile(r"^fakeram_")


def main():
    if len(sys.argv) != 2:
        raise InputError("usage: clock_gates.py DEF")
    design = Design(sys.argv[1])
    pins = design.pin_connections()
    masters = {name: entry[0] for name, entry in design.components.items()}

    driver = {}
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if master is None:
                raise InputError(f"net {net} names an unknown instance {instance}")
            if pin in ("Y", "GCLK", "Q", "QN", "H", "L") or MACRO.match(master) and pin.startswith("rd_out"):
                driver[net] = instance
            else:
                loads[net].append((instance, pin))

    def source_of(net, through_gates):
        """Walks up from a net through repeaters (and gates if asked) to a cell that is neither."""
        for _ in range(64):
            instance = driver.get(net)
            if instance is None:
                return None, net
            master = masters[instance]
            if REPEATER.match(master):
                net = pins[instance].get("A")
            elif through_gates and GATE.match(master):
                net = pins[instance].get("CLK")
            else:
                return instance, net
        return None, net

    def sinks_of(net):
        """Cells behind a net, through repeaters."""
        found = []
        front = [net]
        seen = set()
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = masters[instance]
                if REPEATER.match(master):
                    output = pins[instance].get("Y")
                    if output:
                        front.append(output)
                else:
                    found.append((instance, pin, master))
        return found

    gates = sorted(name for name, master in masters.items() if GATE.match(master))
    if not gates:
        raise InputError(f"{design.path} holds no clock gate")

    misses = []
    rows = []
    counts = defaultdict(int)
    for gate in gates:
        connections = pins.get(gate, {})
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if pin not in connections:
                raise InputError(f"clock gate {gate} has no {pin} net")
        feeder, _ = source_of(connections["CLK"], through_gates=False)
        if feeder is None or GATE.match(masters[feeder]):
            misses.append(f"{gate}: clock comes from {feeder or 'no cell'}, not from the core tree alone")
        elif feeder != CORE_ROOT:
            misses.append(f"{gate}: clock comes from {feeder}, not from {CORE_ROOT}")
        enable_source, enable_net = source_of(connections["SE"], through_gates=False)
        if enable_source is not None or enable_net != "scan_en":
            misses.append(f"{gate}: SE is on {enable_net}, not on scan_en")

        sinks = sinks_of(connections["GCLK"])
        registers = [name for name, pin, master in sinks if REGISTER.match(master)]
        macros = [name for name, pin, master in sinks if MACRO.match(master)]
        others = [name for name, pin, master in sinks if not REGISTER.match(master) and not MACRO.match(master)]
        unit = gate.split(".")[0]
        if ".u_clock_gate." in gate:
            kind = "unit"
            if not registers or macros:
                misses.append(f"{gate}: unit gate drives {len(registers)} registers and {len(macros)} macros")
        elif ".u_macro_gate." in gate:
            kind = "macro"
            expected = f"{unit}.u_macro"
            if macros != [expected] or registers or others:
                misses.append(f"{gate}: macro gate drives {macros + registers + others}, not {expected} alone")
        else:
            kind = "inferred"
            units = sorted({name.split(".")[0] for name in registers})
            unit = ",".join(units) if units else unit
            if len(registers) < MIN_BANK_BITS or macros or others:
                misses.append(f"{gate}: inferred gate drives {len(registers)} registers, "
                              f"{len(macros)} macros and {len(others)} other cells")
            for register in registers:
                if re.search(r"(^|\.)stage[0-9]", register) or ".u_" in register and "sync" in register:
                    misses.append(f"{gate}: gates the synchroniser stage {register}")
        counts[kind] += 1
        banks = sorted({re.sub(r"\\?\[\d+\\?\].*$|\$.*$", "", name) for name in registers}) if kind == "inferred" else []
        rows.append((unit, kind, gate, masters[gate], len(registers), len(macros), ", ".join(banks)))

    print(f"clock_gates: {design.path}")
    print(f"clock_gates: {'unit':<12} {'kind':<9} {'cell':<20} {'registers':>9} {'macros':>6}  gate and banks")
    for unit, kind, gate, master, register_count, macro_count, banks in sorted(rows):
        print(f"clock_gates: {unit:<12} {kind:<9} {master:<20} {register_count:>9} {macro_count:>6}  {gate}: {banks}")
    print(f"clock_gates: {counts['unit']} unit gates, {counts['macro']} macro gates, {counts['inferred']} inferred gates, "
          f"{sum(row[4] for row in rows if row[1] == 'inferred')} bits behind inferred gates")

    if counts["unit"] != UNIT_GATES:
        misses.append(f"{counts['unit']} unit gates, not {UNIT_GATES}")
    if counts["macro"] != MACRO_GATES:
        misses.append(f"{counts['macro']} macro gates, not {MACRO_GATES}")
    if counts["inferred"] == 0:
        misses.append("no inferred gate")
    for miss in misses:
        print(f"clock_gates: MISS: {miss}")
    if misses:
        return 1
    print("clock_gates: one level of gating on the core tree, every SE on scan_en, every gate within its kind")
    return 0


if __name__ == "__main__":
    run(main)
