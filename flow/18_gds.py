# ============================================================================
# 18_gds.py : GDS of the routed block with the kit's cell layouts
# ============================================================================
"""Streams the final DEF to GDS with KLayout and merges the kit's cell GDS.

Standard cells stay instances of the kit's own layouts. The SRAM macros
have no layout in the kit and stay empty cells of their own name (black
boxes). Layers follow the platform's KLayout technology. Its LEF list is
replaced by absolute paths, because the technology names them relative to
the DEF's folder and a DEF read from elsewhere would lose its vias with
only a warning.

Usage: python3 flow/18_gds.py --platform DIR --def FILE --out FILE
"""

import argparse
import re
import sys

import klayout.db as db

TOP = "lychee_orx"

# Cells that may stay empty: the SRAM macros have no layout in the kit.
BLACK_BOXES = re.compile(r"^fakeram_256x(64|128)$")

LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram_256x128.lef",
]

CELL_GDS_FILES = [
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
    "gds/asap7sc7p5t_28_R_220121a.gds",
]

# A via use in a DEF route: a point, then the via's name
VIA_USE = re.compile(r"\)\s+([A-Za-z_][\w.\[\]]*)")


def load_options(platform):
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [f"{platform}/{name}" for name in LEF_FILES]
    options.lefdef_config.macro_resolution_mode = 1
    return options


def via_names(platform, def_file):
    names = set()
    with open(f"{platform}/{LEF_FILES[0]}") as lef:
        for line in lef:
            found = re.match(r"\s*VIA\s+(\S+)", line)
            if found:
                names.add(found.group(1))
    with open(def_file) as design:
        inside = False
        for line in design:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def def_via_uses(def_file, names):
    """Count of each via in the routes of NETS and SPECIALNETS."""
    uses = {}
    inside = False
    with open(def_file) as design:
        for line in design:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                inside = True
                continue
            if line.startswith(("END NETS", "END SPECIALNETS")):
                inside = False
                continue
            if inside and ")" in line:
                for name in VIA_USE.findall(line):
                    if name in names:
                        uses[name] = uses.get(name, 0) + 1
    return uses


def gds_via_uses(top, names):
    """Count of each via cell placed in the top cell, arrays by element."""
    uses = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") and name[4:] in names:
            count = instance.na * instance.nb if instance.is_regular_array() else 1
            uses[name[4:]] = uses.get(name[4:], 0) + count
    return uses


def stream(platform, def_file, out_file):
    layout = db.Layout()
    layout.read(def_file, load_options(platform))
    top_index = layout.cell(TOP).cell_index()

    # Cells from LEF views are emptied, so that only the kit's layouts fill
    # them; vias that the DEF reader drew are kept.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    for name in CELL_GDS_FILES:
        layout.read(f"{platform}/{name}")

    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(TOP)
    top.copy_tree(layout.cell(TOP))

    errors = 0
    black_boxes = []
    for cell in result.each_cell():
        if cell.is_empty():
            if BLACK_BOXES.match(cell.name):
                black_boxes.append(cell.name)
            else:
                print(f"gds: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != TOP and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed in {TOP}")
            errors += 1

    # Every via of the DEF's routes must be a via instance of the GDS: a
    # lost LEF drops the vias that it defines.
    names = via_names(platform, def_file)
    expected = def_via_uses(def_file, names)
    found = gds_via_uses(top, names)
    for name in sorted(set(expected) | set(found)):
        if expected.get(name, 0) != found.get(name, 0):
            print(f"gds: via {name}: {expected.get(name, 0)} in the DEF, {found.get(name, 0)} in the GDS")
            errors += 1
    print(f"gds: {sum(expected.values())} vias of {len(expected)} kinds in the DEF, {sum(found.values())} in the GDS")

    instances = sum(1 for _ in top.each_inst())
    print(f"gds: {instances} instances in {TOP}, black boxes: {' '.join(sorted(black_boxes)) or 'none'}")

    result.write(out_file)
    print(f"gds: wrote {out_file}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    errors = stream(arguments.platform, arguments.def_file, arguments.out)
    if errors:
        print(f"gds: {errors} errors")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
