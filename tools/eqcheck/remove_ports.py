#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : netlist copy with named outputs made internal
# ============================================================================
"""Usage: remove_ports.py TOP SOURCE COPY PORT...

Copies a netlist and turns each named output port of module TOP into an
internal wire: the name leaves the port list and its output declaration
becomes a wire declaration. The cells that drive it stay. Exits 2 when the
module, a port or its declaration is not found exactly once."""

import re
import sys


class InputError(Exception):
    pass


def header_span(text, top):
    """Start and end of the port list of module TOP (inside the brackets)."""
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if match is None:
        raise InputError(f"module {top} not found")
    if re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text[match.end():]):
        raise InputError(f"module {top} is defined more than once")
    end = text.find(");", match.end())
    if end < 0:
        raise InputError(f"the port list of {top} has no end")
    return match.end(), end


def remove_from_list(port_list, port):
    names = [name.strip() for name in port_list.split(",")]
    if any(re.search(r"\b(input|output|inout)\b", name) for name in names):
        raise InputError("port declarations inside the port list are not read")
    if names.count(port) != 1:
        raise InputError(f"port {port} is listed {names.count(port)} times")
    names.remove(port)
    return "\n    " + ",\n    ".join(names)


def make_internal(body, port):
    """Rewrites 'output [range] PORT;' as 'wire [range] PORT;'."""
    pattern = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                         re.MULTILINE)
    matches = pattern.findall(body)
    if len(matches) != 1:
        raise InputError(f"output {port} is declared {len(matches)} times")
    return pattern.sub(lambda found: f"{found.group(1)}wire{found.group(3) or ''} {port};", body)


def main():
    if len(sys.argv) < 5:
        raise InputError("usage: remove_ports.py TOP SOURCE COPY PORT...")
    top, source, copy = sys.argv[1:4]
    ports = sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()

    start, end = header_span(text, top)
    port_list = text[start:end]
    body = text[end:]
    for port in ports:
        port_list = remove_from_list(port_list, port)
        body = make_internal(body, port)

    with open(copy, "w") as netlist:
        netlist.write(text[:start] + port_list + body)
    print(f"remove_ports: {copy}: {' '.join(ports)} made internal")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"remove_ports: cannot copy: {error}", file=sys.stderr)
        sys.exit(2)
