#!/usr/bin/env python3
# ============================================================================
# spoil_netlist.py : netlist copy with one gate's inputs swapped
# ============================================================================
"""Usage: spoil_netlist.py SOURCE COPY [CELL_PREFIX]

Copies a netlist and swaps the nets on pins A1 and B of the first
instance of an AND-OR cell (CELL_PREFIX, AO21x by default) whose two nets
differ. A1 & A2 | B then becomes B & A2 | A1, a different function.
Prints the instance and the nets. Exits 2 if no such instance is found."""

import re
import sys

DEFAULT_PREFIX = "AO21x"
FIRST_PIN = "A1"
SECOND_PIN = "B"


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: spoil_netlist.py SOURCE COPY [CELL_PREFIX]", file=sys.stderr)
        sys.exit(2)
    source, copy = sys.argv[1:3]
    prefix = sys.argv[3] if len(sys.argv) == 4 else DEFAULT_PREFIX
    with open(source) as netlist:
        text = netlist.read()

    instance = re.compile(r"^\s*(" + re.escape(prefix) + r"\S*)\s+(\S+)\s*\((.*?)\);",
                          re.MULTILINE | re.DOTALL)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    for found in instance.finditer(text):
        nets = dict(connection.findall(found.group(3)))
        first = nets.get(FIRST_PIN, "").strip()
        second = nets.get(SECOND_PIN, "").strip()
        if not first or not second or first == second:
            continue

        def swap(pin):
            name, net = pin.group(1), pin.group(2)
            if name == FIRST_PIN:
                return f".{name}({nets[SECOND_PIN]})"
            if name == SECOND_PIN:
                return f".{name}({nets[FIRST_PIN]})"
            return pin.group(0)

        pins = connection.sub(swap, found.group(3))
        start, end = found.span(3)
        with open(copy, "w") as netlist:
            netlist.write(text[:start] + pins + text[end:])
        print(f"spoil_netlist: {found.group(1)} {found.group(2)}: "
              f"{FIRST_PIN} ({first}) and {SECOND_PIN} ({second}) swapped")
        return

    print(f"spoil_netlist: no {prefix} instance with distinct nets on {FIRST_PIN} and {SECOND_PIN}",
          file=sys.stderr)
    sys.exit(2)


if __name__ == "__main__":
    main()
