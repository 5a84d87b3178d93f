#!/usr/bin/env python3
# ============================================================================
# power_baseline.py : power baseline and planned figure of gated clocks
# ============================================================================
"""Usage: power_baseline.py SIGNOFF_OUT SIGNOFF_CONFIG KIT_LIB_DIR

SIGNOFF_OUT is a sign-off run of a release without gated macro and register
clocks, with its power, activity and layout folders. The script prints the
power of that release without the macros' IR estimate by group, the part
that the testbench's macro model adds on rd_out, and the planned figure
once the macros and the listed register banks are clocked through gates.
Exits 2 on a missing or unreadable input."""

import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measures"))

import liberty_energy  # noqa: E402
import power_groups  # noqa: E402
from layout import Design, InputError, PHYSICAL_ONLY, run  # noqa: E402

MACROS = ["u_cap0_ref0", "u_cap0_ref1", "u_cap0_obs", "u_cap1_ref0", "u_cap1_ref1", "u_cap1_obs",
          "u_sums0", "u_sums1"]
SETTING_BANKS = {"u_aligner": 40, "u_solver": 21}
MIN_BANK_BITS = 4

MACRO_GATE = "ICGx2_ASAP7_75t_SL"
BANK_GATE = "ICGx1_ASAP7_75t_R"
SUPPLY_V = 0.70

# Lookup point of the Liberty tables: a leaf clock slew, and the wire that
# each clock pin adds to a gate's output load.
CLOCK_SLEW_PS = 30.0
WIRE_FF_PER_PIN = 1.0
MACRO_WIRE_FF = 5.0

# Allowances of the planned figure, as stated in the specification
BUFFERS_PER_GATE = 2
TREE_REBUILD_SHARE = 0.10
LAYOUT_SHARE = 0.05

GROUPS = ("macros", "registers", "clock trees", "logic", "capture and ring")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_activity(path):
    """Toggle rate (1/s) and static probability of every annotated pin."""
    if not os.path.isfile(path):
        raise InputError(f"no activity file {path}")
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = entry.match(line.rstrip("\n"))
            if not found:
                raise InputError(f"{path} line {number} is not parsed: {line[:80]}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            try:
                activity[name] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise InputError(f"{path} line {number} holds no number: {line[:80]}")
    if not activity:
        raise InputError(f"{path} holds no activity")
    return activity


def pin_activity(activity, pin):
    if pin not in activity:
        raise InputError(f"the activity file has no pin {pin}")
    return activity[pin]


def kit_file(directory, pattern):
    found = sorted(glob.glob(os.path.join(directory, pattern)))
    if len(found) != 1:
        raise InputError(f"{len(found)} files match {pattern} in {directory}, not one")
    return found[0]


class Library:
    """Internal power arcs of the cells that the estimate needs, by cell name."""

    def __init__(self, directory):
        self.directory = directory
        self.cells = {}
        self.units = {}
        self.caps = {}

    def arcs(self, cell):
        if cell not in self.cells:
            if cell.startswith("fakeram"):
                path = kit_file(self.directory, f"{cell}.lib")
            else:
                vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[cell.rsplit("_", 1)[1]]
                path = kit_file(self.directory, f"asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib")
            self.cells[cell] = liberty_energy.arcs(liberty_energy.read_cells(path, [cell])[cell])
            self.units[cell] = liberty_energy.energy_unit_fj(path)
        return self.cells[cell]

    def energy_fj(self, cell, pin, related, state, load_ff=0.0):
        arcs = self.arcs(cell)
        slew = CLOCK_SLEW_PS / 1000.0 if cell.startswith("fakeram") else CLOCK_SLEW_PS
        return self.units[cell] * liberty_energy.cycle_energy(arcs, pin, related, state, slew, load_ff)


def flop_clock_fj(library, cell):
    """Clock-pin energy of a scan flop per clock cycle, data held, scan off."""
    states = [dict(D=data, SE=0, SI=scan_in, QN=1 - data) for data in (0, 1) for scan_in in (0, 1)]
    energies = [library.energy_fj(cell, "CLK", "", state) for state in states]
    if min(energies) <= 0.0:
        raise InputError(f"{cell} has no clock-pin energy for a held bit")
    return sum(energies) / len(energies)


def gate_power_w(library, cell, clock_hz, share, enable_toggles, load_ff):
    """Internal power of a clock gate enabled in a share of cycles, and its output net's switching power."""
    enabled = library.energy_fj(cell, "CLK", "", dict(CLK=0, ENA=1, SE=0, GCLK=0)) \
        + library.energy_fj(cell, "GCLK", "CLK", dict(CLK=0, ENA=1, SE=0, GCLK=0), load_ff)
    disabled = library.energy_fj(cell, "CLK", "", dict(CLK=0, ENA=0, SE=0, GCLK=0))
    enable = sum(library.energy_fj(cell, "ENA", "", dict(CLK=clock, ENA=0, SE=0, GCLK=0))
                 for clock in (0, 1)) / 2.0
    if enabled <= 0.0 or disabled <= 0.0:
        raise InputError(f"{cell} gives no clock energy")
    internal = 1e-15 * (clock_hz * (share * enabled + (1.0 - share) * disabled) + enable_toggles / 2.0 * enable)
    switching = load_ff * 1e-15 * SUPPLY_V ** 2 * clock_hz * share
    return internal, switching


# ----------------------------------------------------------------------------
# Groups of the release's power
# ----------------------------------------------------------------------------
def group_power(design, power):
    """Power in W by group and by instance, as power_groups.py sums it."""
    def_name = {name.replace("\\", ""): name for name in design.components}
    missing = [name for name in power if name not in def_name]
    if missing:
        raise InputError(f"{len(missing)} instances of the power run are not in {design.path}, "
                         f"the first {missing[0]}: not one layout")
    connections = design.pin_connections()
    clock_cells, registers, drivers = power_groups.clock_domains(design, connections)
    logic = power_groups.data_domains(design, connections, clock_cells, registers, drivers)

    totals = dict.fromkeys(GROUPS, 0.0)
    group_of = {}
    for power_name, (cell, _, _, _, total) in power.items():
        name = def_name[power_name]
        if PHYSICAL_ONLY.match(cell):
            continue
        if name in clock_cells:
            domain, group = clock_cells[name], "clock trees"
        elif cell.startswith("fakeram"):
            domain, group = registers.get(name, "none"), "macros"
        elif name in registers or power_groups.REGISTER.match(cell):
            domain, group = registers.get(name, "none"), "registers"
        else:
            domain, group = logic.get(name, "none"), "logic"
        if domain != "core":
            group = "capture and ring"
        totals[group] += total
        group_of[power_name] = group
    return totals, group_of, connections, def_name


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 4:
        raise InputError("usage: power_baseline.py SIGNOFF_OUT SIGNOFF_CONFIG KIT_LIB_DIR")
    out_dir, config, kit_dir = sys.argv[1:]
    power = power_groups.read_instances(os.path.join(out_dir, "power", "instances.tsv"))
    figures = power_groups.read_total(os.path.join(out_dir, "report.json"))
    estimates = power_groups.macro_estimates(config)
    activity = read_activity(os.path.join(out_dir, "activity", "activity.tcl"))
    design = Design(os.path.join(out_dir, "layout", "final.def"))
    library = Library(kit_dir)

    clock_hz = pin_activity(activity, "core_clk")[0] / 2.0
    if not 8.9e8 < clock_hz < 9.1e8:
        raise InputError(f"core_clk runs at {clock_hz / 1e6:.1f} MHz in the activity, not 900 MHz")

    # Release figure without the IR estimate
    macro_names = [f"{wrapper}.u_macro" for wrapper in MACROS]
    for name in macro_names:
        if name not in power:
            raise InputError(f"the power table has no macro {name}")
    estimate_mw = sum(estimates[power[name][0]] for name in macro_names)
    totals, group_of, connections, def_name = group_power(design, power)
    release_mw = sum(totals.values()) * 1000.0
    if abs(release_mw + estimate_mw - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        raise InputError(f"groups sum to {release_mw + estimate_mw:.3f} mW with the estimate, "
                         f"sign-off reports {figures['power_mw']:.3f} mW")

    print(f"power_baseline: {out_dir}")
    print(f"power_baseline: core_clk {clock_hz / 1e6:.1f} MHz, power_mw {figures['power_mw']:.3f}, "
          f"IR estimate {estimate_mw:.3f} mW, without it {release_mw:.3f} mW")

    # Macros: clock-pin power now and once gated
    print("power_baseline: macros (mW)")
    print(f"power_baseline:   {'macro':<20} {'ce_in':>7} {'internal':>9} {'clock pin':>9} "
          f"{'gated':>7} {'gate':>7} {'saving':>7}")
    macro_saving = 0.0
    macro_gates = 0.0
    macro_clock = 0.0
    for wrapper, name in zip(MACROS, macro_names):
        cell, internal, _, _, _ = power[name]
        clock_toggles = pin_activity(activity, f"{name}.clk")[0]
        enable_toggles, share = pin_activity(activity, f"{name}.ce_in")
        clock_w = 1e-15 * library.energy_fj(cell, "clk", "", {}) * clock_toggles / 2.0
        if clock_w > internal * 1.001:
            raise InputError(f"{name} clock-pin power {clock_w:.4g} W exceeds its internal power {internal:.4g} W")
        load = liberty_pin_cap(library, cell, "clk") + MACRO_WIRE_FF
        gate_internal, gate_switching = gate_power_w(library, MACRO_GATE, clock_hz, share, enable_toggles, load)
        gated = clock_w * share
        saving = clock_w - gated - gate_internal - gate_switching
        macro_saving += clock_w - gated
        macro_gates += gate_internal + gate_switching
        macro_clock += clock_w
        print(f"power_baseline:   {wrapper:<20} {share:>7.4f} {1000 * internal:>9.4f} {1000 * clock_w:>9.4f} "
              f"{1000 * gated:>7.4f} {1000 * (gate_internal + gate_switching):>7.4f} {1000 * saving:>7.4f}")
    print(f"power_baseline:   total clock pins {1000 * macro_clock:.3f}, saved {1000 * macro_saving:.3f}, "
          f"gates ({MACRO_GATE}, {len(MACROS)}) {1000 * macro_gates:.4f}")

    # Register banks
    banks = {}
    for instance, (cell, *_) in power.items():
        found = re.match(r"^(u_\w+)\.rdata\[\d+\]", instance)
        if found and found.group(1) in MACROS:
            banks.setdefault(found.group(1), []).append(instance)
            continue
        found = re.match(r"^(u_aligner|u_solver)\.\w+_latched", instance)
        if found:
            banks.setdefault(found.group(1), []).append(instance)
    for bank in MACROS + list(SETTING_BANKS):
        if len(banks.get(bank, [])) < MIN_BANK_BITS:
            raise InputError(f"the power table has no gated bank of {bank}")
    for bank, bits in SETTING_BANKS.items():
        if len(banks[bank]) != bits:
            raise InputError(f"{bank} holds {len(banks[bank])} start-latched bits, not {bits}")

    sinks = driver_sinks(design, connections, def_name)
    print("power_baseline: register banks (mW)")
    print(f"power_baseline:   {'bank':<12} {'bits':>4} {'loads':>8} {'internal':>9} {'clock pin':>9} "
          f"{'gated':>7} {'gate':>7} {'saving':>7}  load share from")
    bank_saving = 0.0
    bank_gates = 0.0
    hold_cells = set()
    for bank in MACROS + list(SETTING_BANKS):
        flops = banks[bank]
        if bank in MACROS:
            ready = [pin for pin in activity if pin.startswith(f"{bank}.read_done") and pin.endswith((".Q", ".QN"))]
            if not ready:
                raise InputError(f"the activity file has no output pin of {bank}.read_done")
            toggles, probability = activity[ready[0]]
            share = 1.0 - probability if ready[0].endswith(".QN") else probability
            source = f"{ready[0].split('$')[0]} static probability"
            enable_toggles = toggles
        else:
            share, enable_toggles, source = setting_loads(flops, activity, connections, def_name, sinks)
        clock_w = 0.0
        internal_w = 0.0
        load = 0.0
        # A flop's clock-pin part is capped at its own internal power, because
        # the timer weighs the Liberty states by their probabilities.
        for flop in flops:
            cell, internal = power[flop][0], power[flop][1]
            clock_w += min(internal, 1e-15 * flop_clock_fj(library, cell) * pin_activity(activity, f"{flop}.CLK")[0] / 2.0)
            internal_w += internal
            load += liberty_pin_cap(library, cell, "CLK") + WIRE_FF_PER_PIN
            hold_cells.update(hold_muxes(flop, connections, def_name, sinks))
        gate_internal, gate_switching = gate_power_w(library, BANK_GATE, clock_hz, share, enable_toggles, load)
        gated = clock_w * share
        bank_saving += clock_w - gated
        bank_gates += gate_internal + gate_switching
        print(f"power_baseline:   {bank:<12} {len(flops):>4} {share:>8.6f} {1000 * internal_w:>9.4f} "
              f"{1000 * clock_w:>9.4f} {1000 * gated:>7.4f} {1000 * (gate_internal + gate_switching):>7.4f} "
              f"{1000 * (clock_w - gated - gate_internal - gate_switching):>7.4f}  {source}")
    bits = sum(len(flops) for flops in banks.values())
    hold_w = sum(power[cell][4] for cell in hold_cells)
    print(f"power_baseline:   total {bits} bits, clock pins saved {1000 * bank_saving:.3f}, "
          f"gates ({BANK_GATE}, {len(banks)}) {1000 * bank_gates:.4f}")
    print(f"power_baseline:   hold muxes in front of gated bits: {len(hold_cells)} cells, "
          f"{1000 * hold_w:.4f} mW (not credited)")

    # Noise of the macro model on rd_out
    noise_by_group, noise_lines = rd_out_noise(power, activity, macro_names, sinks, clock_hz, group_of)
    print("power_baseline: rd_out activity after edges without ce_in (estimate)")
    for line in noise_lines:
        print(f"power_baseline:   {line}")
    noise_mw = 1000.0 * sum(noise_by_group.values())

    # Baseline, planned figure, bar and goal
    baseline = {group: 1000.0 * (totals[group] - noise_by_group.get(group, 0.0)) for group in GROUPS}
    baseline_mw = sum(baseline.values())
    clock_cells = [name for name, group in group_of.items() if group == "clock trees"]
    mean_clock_cell_w = totals["clock trees"] / len(clock_cells)
    gates = len(MACROS) + len(banks)
    tree_allowance = 1000.0 * (gates * BUFFERS_PER_GATE * mean_clock_cell_w) + TREE_REBUILD_SHARE * baseline["clock trees"]
    planned = {
        "macros": baseline["macros"] - 1000.0 * macro_saving,
        "registers": (baseline["registers"] - 1000.0 * bank_saving) * (1.0 + LAYOUT_SHARE),
        "clock trees": baseline["clock trees"] + 1000.0 * (macro_gates + bank_gates) + tree_allowance,
        "logic": baseline["logic"] * (1.0 + LAYOUT_SHARE),
        "capture and ring": baseline["capture and ring"] * (1.0 + LAYOUT_SHARE),
    }
    planned_mw = sum(planned.values())
    bar_mw = 0.75 * baseline_mw
    goal_mw = math.ceil(100.0 * min(planned_mw, bar_mw)) / 100.0

    print("power_baseline: by group (mW)")
    print(f"power_baseline:   {'group':<18} {'release':>8} {'noise':>7} {'baseline':>8} {'planned':>8}")
    for group in GROUPS:
        print(f"power_baseline:   {group:<18} {1000 * totals[group]:>8.3f} {1000 * noise_by_group.get(group, 0.0):>7.3f} "
              f"{baseline[group]:>8.3f} {planned[group]:>8.3f}")
    print(f"power_baseline:   {'total':<18} {release_mw:>8.3f} {noise_mw:>7.3f} {baseline_mw:>8.3f} {planned_mw:>8.3f}")
    print(f"power_baseline: allowances: clock trees {tree_allowance:.3f} mW ({gates} gates x {BUFFERS_PER_GATE} buffers "
          f"at {1e6 * mean_clock_cell_w:.2f} uW, plus {100 * TREE_REBUILD_SHARE:.0f}% of the tree), "
          f"{100 * LAYOUT_SHARE:.0f}% on registers, logic, capture and ring")
    print(f"power_baseline: baseline {baseline_mw:.3f} mW, bar (75%) {bar_mw:.3f} mW, planned {planned_mw:.3f} mW, "
          f"goal {goal_mw:.2f} mW ({100 * (1 - goal_mw / baseline_mw):.1f}% below the baseline)")
    return 0


def liberty_pin_cap(library, cell, pin):
    """Input capacitance of a pin in fF."""
    library.arcs(cell)
    if cell.startswith("fakeram"):
        path = kit_file(library.directory, f"{cell}.lib")
    else:
        vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[cell.rsplit("_", 1)[1]]
        path = kit_file(library.directory, f"asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib")
    key = (cell, pin)
    if key not in library.caps:
        group = liberty_energy.read_cells(path, [cell])[cell]
        found = [each for each in group.find("pin", pin) if "capacitance" in each.attributes]
        if not found:
            raise InputError(f"{cell} pin {pin} has no capacitance")
        library.caps[key] = float(found[0].attributes["capacitance"]) * library.units[cell]
    return library.caps[key]


def driver_sinks(design, connections, def_name):
    """Per net: its driver (instance, pin) and its sinks, by power-table name."""
    nets = {}
    for net, pins in design.nets.items():
        driver, sinks = None, []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = design.components[instance][0]
            entry = (instance.replace("\\", ""), pin)
            if power_groups.is_output(master, pin):
                driver = entry
            else:
                sinks.append(entry)
        nets[net] = (driver, sinks)
    return nets


def hold_muxes(flop, connections, def_name, nets):
    """The cell that drives a flop's D pin, if it reads the flop's output or its inverse."""
    pins = connections.get(def_name[flop], {})
    if "D" not in pins:
        raise InputError(f"{flop} has no D pin in the layout")
    driver, _ = nets[pins["D"]]
    if driver is None:
        return []
    own = {net for pin, net in pins.items() if pin in ("Q", "QN")}
    for net in list(own):
        for instance, _ in nets[net][1]:
            cell_pins = connections.get(def_name[instance], {})
            if len(cell_pins) == 2 and "Y" in cell_pins:
                own.add(cell_pins["Y"])
    driver_pins = connections.get(def_name[driver[0]], {})
    return [driver[0]] if own & set(driver_pins.values()) else []


def setting_loads(flops, activity, connections, def_name, nets):
    """Load share of a start-latched bank from the select net shared by its hold muxes."""
    counts = {}
    for flop in flops:
        for cell in hold_muxes(flop, connections, def_name, nets):
            for pin, net in connections[def_name[cell]].items():
                if pin not in power_groups.OUTPUT_PINS:
                    counts[net] = counts.get(net, 0) + 1
    candidates = sorted(((count, net) for net, count in counts.items() if count > 1), reverse=True)
    if not candidates:
        raise InputError(f"no load enable found in front of {flops[0]}")
    _, net = candidates[0]
    driver, _ = nets[net]
    if driver is None:
        raise InputError(f"the enable net {net} has no driver")
    name = f"{driver[0]}.{driver[1]}"
    toggles, probability = pin_activity(activity, name)
    # The hold mux may select on the enable's inverse; a load is the rarer state.
    share = min(probability, 1.0 - probability)
    return share, toggles, f"enable net {net} ({name})"


def rd_out_noise(power, activity, macro_names, nets, clock_hz, group_of):
    """Power of rd_out toggles beyond those of reads alone, by group, in W."""
    by_group = {}
    lines = []
    by_instance = {}
    for key in activity:
        by_instance.setdefault(key.rsplit(".", 1)[0], []).append(key)
    for name in macro_names:
        share = pin_activity(activity, f"{name}.ce_in")[1]
        observed = 0.0
        reads_only = 0.0
        held_zero = 0.0
        bits = [pin for pin in activity if pin.startswith(f"{name}.rd_out[")]
        if not bits:
            raise InputError(f"the activity file has no rd_out pin of {name}")
        for pin in bits:
            toggles, probability = activity[pin]
            # In the activity run a bit rests at 0 after an edge without
            # ce_in, so its one-probability over read words is p / share.
            ones = min(1.0, probability / share) if share > 0 else 0.0
            observed += toggles
            reads_only += min(toggles, clock_hz * share * 2.0 * ones * (1.0 - ones))
            held_zero += 2.0 * clock_hz * probability
        noise_share = 1.0 - reads_only / observed if observed > 0 else 0.0

        macro_w = power[name][2] * noise_share
        by_group["macros"] = by_group.get("macros", 0.0) + macro_w
        sink_w = 0.0
        sink_count = 0
        for net, (driver, sinks) in nets.items():
            if driver is None or driver[0] != name:
                continue
            for instance, pin in sinks:
                total_toggles = sum(activity[key][0] for key in by_instance.get(instance, []))
                own_toggles = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
                if total_toggles <= 0:
                    continue
                part = power[instance][1] * noise_share * own_toggles / total_toggles
                sink_w += part
                sink_count += 1
                group = group_of.get(instance, "logic")
                by_group[group] = by_group.get(group, 0.0) + part
        lines.append(f"{name:<20} ce_in {share:.4f}, rd_out {observed / len(bits) / 1e6:7.2f} M/s a bit "
                     f"(reads alone {reads_only / len(bits) / 1e6:6.2f}, resting-at-0 check "
                     f"{held_zero / observed if observed else 0:.2f}), noise share {noise_share:.3f}: "
                     f"nets {1e6 * macro_w:.2f} uW, {sink_count} readers {1e6 * sink_w:.2f} uW")
    return by_group, lines


if __name__ == "__main__":
    run(main)
