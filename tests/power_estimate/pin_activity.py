#!/usr/bin/env python3
# ============================================================================
# pin_activity.py : net activity of a flat netlist onto its pins
# ============================================================================
"""Usage: pin_activity.py NETLIST NET_SAIF PIN_SAIF [SCOPE]

The simulation traces the nets of the flat netlist only. A bus pin joined
to a concatenation of nets (the macros' rd_out, wd_in and addr_in) is
written bit by bit, the first net being the highest bit. A trace of every
signal of every cell model had not finished the workload after 45 minutes
of simulation on the placed trial netlist. The router
reads activity by instance and pin, so each connected pin of each instance
is written here with the record of its net. In a zero-delay simulation a
pin toggles exactly as its net does. SCOPE is the design's instance in
NET_SAIF (default lychee_orx_tb/dut). Exits 1 when a connected pin has no
record of its net, and 2 on an input that cannot be read."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
RECORD = re.compile(r"^\s*\((\S+)\s+(\(T0 .*\))\)\s*$")
HEADER = re.compile(r"^\((SAIFVERSION|DIRECTION|DIVIDER|TIMESCALE|DURATION)\b")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule")


def fail(message, code=2):
    print(f"pin_activity: {message}", file=sys.stderr)
    sys.exit(code)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    try:
        with open(path) as text:
            body = text.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instances = []
    for statement in body.split(";"):
        found = INSTANCE.match(statement)
        if not found or found.group(1) in KEYWORDS:
            continue
        pins = []
        for pin, net in PIN.findall(found.group(3)):
            net = net.strip()
            if net.startswith("{") and net.endswith("}"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                pins += [(f"{pin}[{len(bits) - 1 - index}]", plain(bit)) for index, bit in enumerate(bits)]
            elif net:
                pins.append((pin, plain(net)))
        instances.append((plain(found.group(2)), pins))
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def read_activity(path, scope):
    """Header lines, and the records of the nets directly in SCOPE."""
    header, records = [], {}
    path_now = []
    in_net = False
    target = scope.split("/")
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with text:
        for line in text:
            stripped = line.strip()
            if HEADER.match(stripped):
                header.append(stripped)
            elif stripped.startswith("(INSTANCE "):
                path_now.append(plain(stripped.split(None, 1)[1]))
            elif stripped == "(NET":
                in_net = True
            elif stripped == ")":
                if in_net:
                    in_net = False
                elif path_now:
                    path_now.pop()
            elif in_net and path_now == target:
                found = RECORD.match(line)
                if not found:
                    fail(f"{path}: record not parsed: {stripped[:80]}")
                records[plain(found.group(1))] = found.group(2)
    if not any(line.startswith("(DURATION") for line in header):
        fail(f"{path} has no DURATION")
    if not records:
        fail(f"{path} has no net under {scope}")
    return header, records


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: pin_activity.py NETLIST NET_SAIF PIN_SAIF [SCOPE]")
    netlist, net_saif, pin_saif = sys.argv[1:4]
    scope = sys.argv[4] if len(sys.argv) == 5 else "lychee_orx_tb/dut"
    instances = read_netlist(netlist)
    header, records = read_activity(net_saif, scope)

    written = 0
    missing = []
    with open(pin_saif, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
            if line.startswith("(DIRECTION"):
                out.write('(PROGRAM_NAME "pin_activity.py")\n')
        parts = scope.split("/")
        for depth, name in enumerate(parts):
            out.write(" " * (depth + 1) + f"(INSTANCE {escaped(name)}\n")
        indent = " " * (len(parts) + 1)
        out.write(indent + "(NET\n")
        for net, attributes in records.items():
            out.write(indent + f" ({escaped(net)} {attributes})\n")
        out.write(indent + ")\n")
        for name, pins in instances:
            lines = []
            for pin, net in pins:
                if net in records:
                    lines.append(indent + f"  ({escaped(pin)} {records[net]})\n")
                elif not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    missing.append(f"{name}/{pin} ({net})")
            if lines:
                out.write(indent + f"(INSTANCE {escaped(name)}\n")
                out.write(indent + " (NET\n")
                out.writelines(lines)
                out.write(indent + " )\n")
                out.write(indent + ")\n")
                written += len(lines)
        for depth in reversed(range(len(parts))):
            out.write(" " * (depth + 1) + ")\n")
        out.write(")\n")

    print(f"pin_activity: {written} pins of {len(instances)} instances from {len(records)} nets into {pin_saif}")
    if missing:
        print(f"pin_activity: FAIL, {len(missing)} connected pins have no record of their net, "
              f"the first {', '.join(missing[:3])}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
