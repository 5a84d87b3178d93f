# ============================================================================
# liberty_energy.py : internal energy tables of Liberty cells
# ============================================================================
"""Reads the internal_power groups of chosen cells from Liberty files and
looks their energy up at a given input slew and output load. A missing file,
cell or table raises InputError."""

import gzip
import os
import re

import numpy

from layout import InputError

GROUP = re.compile(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*);')
# The macro views end some tables without a semicolon.
COMPLEX = re.compile(r'([A-Za-z_]\w*)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;?')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


def parse_group(text, start, kind, name):
    """The group whose body begins at text[start], and the index after its brace."""
    group = Group(kind, name)
    position = start
    while True:
        while position < len(text) and text[position] in " \t\r\n\\":
            position += 1
        if position >= len(text):
            raise InputError(f"Liberty group {kind} ({name}) is not closed")
        if text[position] == "}":
            return group, position + 1
        if text.startswith("/*", position):
            position = text.index("*/", position) + 2
            continue
        found = GROUP.match(text, position)
        if found:
            inner, position = parse_group(text, found.end(), found.group(1), found.group(2).strip().strip('"'))
            group.groups.append(inner)
            continue
        found = COMPLEX.match(text, position)
        if found:
            values = re.sub(r"\\\s*\n", " ", found.group(2))
            group.complex[found.group(1)] = re.findall(r'"([^"]*)"|([^,\s]+)', values)
            group.complex[found.group(1)] = [quoted or bare for quoted, bare in group.complex[found.group(1)]]
            position = found.end()
            continue
        found = ATTRIBUTE.match(text, position)
        if found:
            group.attributes[found.group(1)] = found.group(2).strip().strip('"')
            position = found.end()
            continue
        raise InputError(f"Liberty text not parsed near: {text[position:position + 60]!r}")


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"no Liberty file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        return text.read()


def read_cells(path, names):
    """The named cells of one Liberty file, as Group trees."""
    text = read_text(path)
    cells = {}
    for name in names:
        found = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
        if not found:
            raise InputError(f"{path} has no cell {name}")
        cells[name], _ = parse_group(text, found.end(), "cell", name)
    return cells


def energy_unit_fj(path):
    """Internal energy unit of a Liberty file in fJ: load unit times volts squared, as the timer reads it."""
    text = read_text(path)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
    farads = {"ff": 1.0, "pf": 1000.0}
    if not load or load.group(1).lower() not in farads or not volts:
        raise InputError(f"{path} has no usable capacitive_load_unit or voltage_unit")
    return farads[load.group(1).lower()]


class Table:
    """One rise_power or fall_power table, looked up by slew (ps) and load (fF)."""

    def __init__(self, group, time_ps, cap_ff):
        values = group.complex.get("values")
        if not values:
            raise InputError(f"Liberty table {group.kind} has no values")
        rows = [[float(value) for value in row.split(",")] for row in values]
        self.values = numpy.array(rows)
        self.index_1 = [float(value) * time_ps for value in group.complex["index_1"][0].split(",")] \
            if "index_1" in group.complex else None
        self.index_2 = [float(value) * cap_ff for value in group.complex["index_2"][0].split(",")] \
            if "index_2" in group.complex else None

    def at(self, slew_ps, load_ff):
        if self.index_1 is None:
            return float(self.values.flat[0])
        if self.index_2 is None:
            return float(numpy.interp(slew_ps, self.index_1, self.values.reshape(-1)))
        by_slew = [numpy.interp(load_ff, self.index_2, row) for row in self.values]
        return float(numpy.interp(slew_ps, self.index_1, by_slew))


def arcs(cell, time_ps=1.0, cap_ff=1.0):
    """Internal power arcs of a cell: (pin, related pin, when, pg pin, rise Table, fall Table)."""
    found = []
    for pin in cell.find("pin"):
        for power in pin.find("internal_power"):
            tables = {}
            for edge in ("rise_power", "fall_power"):
                groups = power.find(edge)
                tables[edge] = Table(groups[0], time_ps, cap_ff) if groups else None
            found.append((pin.name, power.attributes.get("related_pin", ""), power.attributes.get("when", ""),
                          power.attributes.get("related_pg_pin", ""), tables["rise_power"], tables["fall_power"]))
    if not found:
        raise InputError(f"cell {cell.name} has no internal power")
    return found


def holds(when, state):
    """Whether a Liberty 'when' expression holds in a state (pin name -> 0 or 1)."""
    if not when:
        return True
    expression = re.sub(r"[A-Za-z_]\w*", lambda name: str(bool(state[name.group(0)]))
                        if name.group(0) in state else "UNKNOWN", when)
    if "UNKNOWN" in expression:
        raise InputError(f"'when' expression {when!r} names a pin outside the state {sorted(state)}")
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(expression, {"__builtins__": {}})


def cycle_energy(cell_arcs, pin, related, state, slew_ps, load_ff):
    """Energy of one rise and one fall of a pin in a state, both supply pins summed, in table units."""
    total = 0.0
    for arc_pin, arc_related, when, _, rise, fall in cell_arcs:
        if arc_pin != pin or arc_related != related or not holds(when, state):
            continue
        total += sum(table.at(slew_ps, load_ff) for table in (rise, fall) if table is not None)
    return total
