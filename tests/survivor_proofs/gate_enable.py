#!/usr/bin/env python3
# ============================================================================
# gate_enable.py : unit clock gates rewritten as register enables
# ============================================================================
"""Usage: gate_enable.py OUT_DIR TOP FILE...

Writes a copy of each FILE to OUT_DIR for a proof on one clock. The unit
clock gate passes an edge when its enable or test enable was high in the
cycle that the edge ends, so every register block on a gated clock becomes a
block on clk that loads under (enable | test_enable), and the gate instance
is removed. Every module but TOP gets an input clock_open, which the parent
ties to the condition under which the module's clock pulses, and each of its
blocks on clk loads only under it. Exits 1 when a file does not have the
expected form, so that no register keeps a gated clock unseen."""

import os
import re
import sys

GATE = re.compile(r"orx_clock_gate\s+(\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)")
CLOCK_PIN = re.compile(r"\.clk\s*\(\s*(\w+)\s*\)")
CLOCK_PORT = re.compile(r"(input\s+wire\s+clk\s*,)")
BLOCK = re.compile(r"always @\(posedge (\w+)\) begin")
MODULE = re.compile(r"^module\s+(\w+)", re.M)


def fail(text):
    sys.exit(f"gate_enable: {text}")


def convert(text, top):
    names = MODULE.findall(text)
    if len(names) != 1:
        fail(f"{len(names)} modules in one file, 1 expected")
    name = names[0]
    own_open = "1'b1" if name == top else "clock_open"

    # gated nets and the condition under which each passes an edge
    opens = {"clk": own_open}
    for instance, body in GATE.findall(text):
        pins = dict(PIN.findall(body))
        if pins.get("clk") != "clk" or not pins.get("enable") or not pins.get("test_enable") \
                or not pins.get("gated_clk"):
            fail(f"{name}: the pins of {instance} are not as expected: {pins}")
        condition = f"({pins['enable']} | {pins['test_enable']})"
        opens[pins["gated_clk"]] = condition if own_open == "1'b1" else f"(clock_open & {condition})"
    text = GATE.sub("", text)

    def block(match):
        clock = match.group(1)
        if clock not in opens:
            fail(f"{name}: a block on {clock}, which is neither clk nor a gated clock")
        if opens[clock] == "1'b1":
            return match.group(0)
        return f"always @(posedge clk) if ({opens[clock]}) begin"

    text, blocks = BLOCK.subn(block, text)

    def instance_clock(match):
        clock = match.group(1)
        if clock not in opens:
            fail(f"{name}: an instance on {clock}, which is neither clk nor a gated clock")
        return f".clk (clk),\n        .clock_open ({opens[clock]})"

    text, instances = CLOCK_PIN.subn(instance_clock, text)

    if name != top:
        text, ports = CLOCK_PORT.subn(r"\1\n    input  wire clock_open,", text, count=1)
        if ports != 1:
            fail(f"{name}: no port 'input wire clk,' for clock_open")

    left = [line.strip() for line in text.splitlines()
            if any(re.search(rf"\b{clock}\b", line) for clock in opens if clock != "clk")
            and not re.match(r"\s*wire\s+\w+\s*;", line)
            and "always @(posedge clk)" not in line and ".clock_open" not in line]
    if left:
        fail(f"{name}: gated clock still named: {left}")
    return text, name, blocks, instances, len(opens) - 1


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: gate_enable.py OUT_DIR TOP FILE...")
    out_dir, top = sys.argv[1], sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)
    for path in sys.argv[3:]:
        text, name, blocks, instances, gates = convert(open(path).read(), top)
        with open(os.path.join(out_dir, os.path.basename(path)), "w") as handle:
            handle.write(text)
        print(f"gate_enable: {name}: {blocks} register blocks, {instances} instance clocks, {gates} gates")


if __name__ == "__main__":
    main()
