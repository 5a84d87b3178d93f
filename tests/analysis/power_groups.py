#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power by clock domain and cell group
# ============================================================================
"""Usage: power_groups.py DEF SIGNOFF_OUT SIGNOFF_CONFIG

Sums the power of each instance that sign-off's power check wrote
(SIGNOFF_OUT/power/instances.tsv, at the workload's activity) by clock
domain and by group: clock trees, registers, logic and macros. Domains are
found on the DEF's nets. Clock cells and registers take the domain of the
tree that reaches them from its clock pin, and logic takes the domains of
the registers and macros whose inputs it feeds. Sign-off adds the
configuration's macro_mw to each macro's own Liberty power, and that
estimate is listed apart. The total must equal sign-off's power_mw in
SIGNOFF_OUT/report.json. Exits 2 on a missing or unreadable input, or when
the two files are not of one layout."""

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measures"))

from layout import Design, InputError, PHYSICAL_ONLY, run, signoff_tables  # noqa: E402

# Clock pins, each domain's source port, and the test mux at its root
CLOCK_PINS = {"CLK", "clk"}
CLOCK_PORTS = {"core_clk": "core", "obs_w_clk": "capture", "obs_n_clk": "capture",
               "ring_clk": "ring", "scan_clk": "scan"}
TEST_MUXES = {"u_clkrst.u_test_mux_core": "core", "u_clkrst.u_test_mux_cap": "capture",
              "u_clkrst.u_test_mux_ring": "ring"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG|AND2|OR2|AO22)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
TOTAL_TOLERANCE = 0.001

DOMAINS = ("core", "capture", "ring", "scan", "shared", "none")
GROUPS = ("clock trees", "registers", "logic", "macros", "macro estimate", "fill and taps")


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"no instance power file {path}")
    power = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path} has columns {header}, not {expected}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path} line {number} is not parsed: {line[:80]}")
            try:
                power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                raise InputError(f"{path} line {number} holds no number: {line[:80]}")
    if not power:
        raise InputError(f"{path} lists no instance")
    return power


def read_total(path):
    if not os.path.isfile(path):
        raise InputError(f"no sign-off report {path}")
    with open(path) as text:
        try:
            report = json.load(text)
        except json.JSONDecodeError as error:
            raise InputError(f"{path} is not readable: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise InputError(f"{path} has no figure power_mw")
    return figures


def macro_estimates(config_path):
    """macro_mw of the configuration and the files that it includes."""
    estimates = {}
    for table in signoff_tables(config_path):
        estimates.update(table.get("power", {}).get("macro_mw", {}))
    if not estimates:
        raise InputError(f"{config_path} and its includes give no macro_mw")
    return estimates


def clock_domains(design, connections):
    """Clock cells and registers with the domain of the tree that reaches them."""
    drivers = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance != "PIN" and is_output(design.components[instance][0], pin):
                drivers.setdefault(instance, []).append(net)

    clock_cells, registers = {}, {}
    for port, domain in CLOCK_PORTS.items():
        if port not in design.pins:
            raise InputError(f"no clock port {port}")
        front = [(design.pins[port]["net"], domain)]
        while front:
            net, current = front.pop()
            for instance, pin in design.nets.get(net, []):
                if instance == "PIN":
                    continue
                master = design.components[instance][0]
                if instance in TEST_MUXES:
                    if current == "scan":
                        clock_cells.setdefault(instance, TEST_MUXES[instance])
                        continue
                    current_next = TEST_MUXES[instance]
                else:
                    current_next = current
                if pin in CLOCK_PINS and (REGISTER.match(master) or master.startswith("fakeram")):
                    registers.setdefault(instance, current)
                elif CLOCK_CELL.match(master) and instance not in clock_cells and not is_output(master, pin):
                    clock_cells[instance] = current_next
                    front.extend((out_net, current_next) for out_net in drivers.get(instance, []))
    if not registers:
        raise InputError("no register is reached from a clock port")
    return clock_cells, registers, drivers


def data_domains(design, connections, clock_cells, registers, drivers):
    """Domains of the registers and macros whose data inputs each cell feeds."""
    driver_of = {}
    for instance, nets in drivers.items():
        for net in nets:
            driver_of[net] = instance
    reached = {}
    for register, domain in registers.items():
        front = [net for pin, net in connections.get(register, {}).items()
                 if pin not in CLOCK_PINS and not is_output(design.components[register][0], pin)]
        seen = set()
        while front:
            net = front.pop()
            instance = driver_of.get(net)
            if instance is None or instance in seen or instance in registers or instance in clock_cells:
                continue
            seen.add(instance)
            reached.setdefault(instance, set()).add(domain)
            master = design.components[instance][0]
            front.extend(net for pin, net in connections.get(instance, {}).items() if not is_output(master, pin))
    return {instance: (next(iter(domains)) if len(domains) == 1 else "shared")
            for instance, domains in reached.items()}


def main():
    if len(sys.argv) != 4:
        raise InputError("usage: power_groups.py DEF SIGNOFF_OUT SIGNOFF_CONFIG")
    out_dir = sys.argv[2]
    power = read_instances(os.path.join(out_dir, "power", "instances.tsv"))
    figures = read_total(os.path.join(out_dir, "report.json"))
    estimates = macro_estimates(sys.argv[3])
    design = Design(sys.argv[1])

    # The DEF escapes bus brackets in instance names; the power file does not.
    def_name = {name.replace("\\", ""): name for name in design.components}
    missing = [name for name in power if name not in def_name]
    if missing:
        raise InputError(f"{len(missing)} instances of the power run are not in {design.path}, "
                         f"the first {missing[0]}: not one layout")

    connections = design.pin_connections()
    clock_cells, registers, drivers = clock_domains(design, connections)
    logic = data_domains(design, connections, clock_cells, registers, drivers)

    # Sums by domain and group, in mW
    table = {}
    for power_name, (cell, internal, switching, leakage, total) in power.items():
        name = def_name[power_name]
        if PHYSICAL_ONLY.match(cell):
            domain, group = "none", "fill and taps"
        elif name in clock_cells:
            domain, group = clock_cells[name], "clock trees"
        elif cell.startswith("fakeram"):
            domain, group = registers.get(name, "none"), "macros"
        elif name in registers or REGISTER.match(cell):
            domain, group = registers.get(name, "none"), "registers"
        else:
            domain, group = logic.get(name, "none"), "logic"
        entry = table.setdefault((domain, group), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += 1000.0 * value
        if group == "macros":
            if cell not in estimates:
                raise InputError(f"the configuration gives no macro_mw for {cell}")
            entry = table.setdefault((domain, "macro estimate"), [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[4] += estimates[cell]

    total_mw = sum(entry[4] for entry in table.values())
    if abs(total_mw - figures["power_mw"]) > TOTAL_TOLERANCE * figures["power_mw"]:
        raise InputError(f"instances sum to {total_mw:.3f} mW, sign-off reports {figures['power_mw']:.3f} mW")

    print(f"power_groups: {out_dir}, {design.path}")
    print(f"power_groups: {len(power)} instances, {total_mw:.3f} mW (sign-off power_mw {figures['power_mw']:.3f})")
    for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if key in figures:
            print(f"power_groups:   sign-off {key} {figures[key]:.4g}")

    print(f"power_groups: {'domain':<8} {'group':<12} {'cells':>7} {'internal':>9} {'switching':>9} "
          f"{'leakage':>9} {'total mW':>9} {'share':>7}")
    for domain in DOMAINS:
        for group in GROUPS:
            if (domain, group) not in table:
                continue
            count, internal, switching, leakage, total = table[(domain, group)]
            print(f"power_groups: {domain:<8} {group:<12} {count:>7} {internal:>9.3f} {switching:>9.3f} "
                  f"{leakage:>9.4f} {total:>9.3f} {100.0 * total / total_mw:>6.1f}%")

    print("power_groups: by domain")
    for domain in DOMAINS:
        total = sum(entry[4] for (each, _), entry in table.items() if each == domain)
        if total or any(each == domain for each, _ in table):
            print(f"power_groups:   {domain:<8} {total:>9.3f} mW {100.0 * total / total_mw:>6.1f}%")
    print("power_groups: by group")
    for group in GROUPS:
        total = sum(entry[4] for (_, each), entry in table.items() if each == group)
        print(f"power_groups:   {group:<12} {total:>9.3f} mW {100.0 * total / total_mw:>6.1f}%")
    return 0


if __name__ == "__main__":
    run(main)
