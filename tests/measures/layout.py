# ============================================================================
# layout.py : DEF and LEF reading for the measurement scripts
# ============================================================================
"""Reads the parts of a DEF and of the kit's LEF files that the measurement
scripts need. A missing file, section or unparsed line raises InputError,
which every script turns into exit code 2."""

import os
import re

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef"]

# Cells that carry no logic: taps, row ends, fill and decap
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# DEF orientation names against the usual ones
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "FW": "MX90", "E": "R270", "FE": "MY90"}


class InputError(Exception):
    """A file or a part of it that a measurement needs is missing or unreadable."""


def run(main):
    """Runs a script's main(), with exit code 2 on missing or unreadable input."""
    import sys
    try:
        sys.exit(main())
    except InputError as error:
        print(f"{os.path.basename(sys.argv[0])}: cannot measure: {error}")
        sys.exit(2)


def signoff_tables(config_path):
    """A sign-off configuration and every file that it includes, parsed, the
    configuration first. Included paths are read from the project's root,
    where the scripts run."""
    import tomllib
    tables = []
    pending = [config_path]
    while pending:
        path = pending.pop(0)
        if not os.path.isfile(path):
            raise InputError(f"no sign-off configuration {path}")
        with open(path, "rb") as text:
            table = tomllib.load(text)
        tables.append(table)
        included = table.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
    return tables


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.pins = {}          # pin name -> list of (layer, x0, y0, x1, y1) in um


def read_lefs(paths=None):
    """Sizes and pin shapes of the LEF macros, by master name."""
    macros = {}
    for path in paths or [os.path.join(KIT_LEF_DIR, name) for name in KIT_LEFS]:
        if not os.path.isfile(path):
            raise InputError(f"no LEF file {path}")
        macro = pin = layer = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and line.startswith("MACRO"):
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = []
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macro.pins[pin].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = pin = None
    for macro in macros.values():
        if macro.width is None:
            raise InputError(f"LEF macro {macro.name} has no SIZE")
    return macros


class Design:
    """The parts of a DEF that the measurements read. Lengths in um."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"no DEF file {path}")
        self.path = path
        self.units = None
        self.die = None
        self.rows = []            # (x0, y0, x1, y1)
        self.components = {}      # name -> (master, status, x, y, orientation)
        self.pins = {}            # name -> dict(net, direction, layer, x, y)
        self.blockages = []       # (kind, soft, x0, y0, x1, y1)
        self.special_layers = {}  # net -> set of layers with wires
        self.nets = {}            # name -> list of (instance or "PIN", pin)
        self.net_layers = set()   # layers of regular wiring
        self._read()

    def _read(self):
        with open(self.path) as text:
            content = text.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", content, re.M)
        if not units or not die:
            raise InputError(f"{self.path} has no UNITS or DIEAREA")
        self.units = int(units.group(1))
        self.die = tuple(self._um(value) for value in die.groups())

        row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", re.M)
        for found in row.finditer(content):
            x, y, _, count_x, count_y, step_x, step_y = found.groups()
            x0, y0 = self._um(x), self._um(y)
            width = int(count_x) * int(step_x) / self.units
            self.rows.append((x0, y0, x0 + width, y0))
        if not self.rows:
            raise InputError(f"{self.path} has no ROW")
        heights = sorted({row[1] for row in self.rows})
        steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
        if not steps:
            raise InputError(f"{self.path} has a single row height")
        self.row_height = min(steps)

        self._read_components(self._section(content, "COMPONENTS"))
        self._read_pins(self._section(content, "PINS"))
        self._read_blockages(self._section(content, "BLOCKAGES", optional=True))
        self._read_special_nets(self._section(content, "SPECIALNETS", optional=True))
        self._read_nets(self._section(content, "NETS"))

    def _um(self, value):
        return int(value) / self.units

    @staticmethod
    def _section(content, name, optional=False):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", content, re.M | re.S)
        if not found:
            if optional:
                return ""
            raise InputError(f"no {name} section")
        return found.group(1)

    @staticmethod
    def _statements(section):
        return [statement.strip() for statement in section.split(";") if statement.strip()]

    def _read_components(self, section):
        place = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
        for statement in self._statements(section):
            words = statement.split()
            if words[0] != "-" or len(words) < 3:
                raise InputError(f"unparsed component: {statement[:80]}")
            found = place.search(statement)
            if found:
                status, x, y, orientation = found.groups()
                self.components[words[1]] = (words[2], status, self._um(x), self._um(y), orientation)
            else:
                self.components[words[1]] = (words[2], "UNPLACED", None, None, None)

    def _read_pins(self, section):
        for statement in self._statements(section):
            words = statement.split()
            if words[0] != "-":
                raise InputError(f"unparsed pin: {statement[:80]}")
            net = re.search(r"\+ NET (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            self.pins[words[1]] = {
                "net": net.group(1) if net else None,
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "x": self._um(place.group(1)) if place else None,
                "y": self._um(place.group(2)) if place else None,
                "special": "+ SPECIAL" in statement,
            }

    def _read_blockages(self, section):
        for statement in self._statements(section):
            words = statement.split()
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if words[0] != "-" or not rect:
                raise InputError(f"unparsed blockage: {statement[:80]}")
            kind = words[1]
            soft = "+ SOFT" in statement
            self.blockages.append((kind, soft, *(self._um(value) for value in rect.groups())))

    def _read_special_nets(self, section):
        for statement in self._statements(section):
            words = statement.split()
            if words[0] != "-":
                raise InputError(f"unparsed special net: {statement[:80]}")
            layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", statement))
            self.special_layers[words[1]] = layers

    def _read_nets(self, section):
        connection = re.compile(r"\( (\S+) (\S+) \)")
        for statement in self._statements(section):
            if not statement.startswith("- "):
                raise InputError(f"unparsed net: {statement[:80]}")
            name = statement.split()[1]
            head, _, wiring = statement.partition("+ ROUTED")
            self.nets[name] = connection.findall(head)
            if wiring:
                self.net_layers.update(re.findall(r"(?:^|NEW) (\w+) ", " " + wiring))

    # ------------------------------------------------------------------
    # Derived views
    # ------------------------------------------------------------------
    def core_box(self):
        """The rows' extent: the core of the floorplan."""
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + self.row_height)

    def standard_cells(self):
        """Names and masters of the logic cells: no taps, fill, decap or macros."""
        return {name: entry[0] for name, entry in self.components.items()
                if STANDARD_CELL.search(entry[0]) and not PHYSICAL_ONLY.match(entry[0])}

    def pin_connections(self):
        """instance -> {pin: net} for every connection of the nets."""
        table = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    table.setdefault(instance, {})[pin] = net
        return table

