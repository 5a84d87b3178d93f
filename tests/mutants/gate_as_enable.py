#!/usr/bin/env python3
# ============================================================================
# gate_as_enable.py : aligner clock gate written as a register enable
# ============================================================================
"""Usage: gate_as_enable.py ALIGNER_IN ALIGNER_OUT MULT_IN MULT_OUT

Writes copies of orx_aligner and orx_mult for a single-clock proof. The unit
gate passes the edges in which its enable or test enable was high in the
cycle before, so every register on gated_clk becomes a register on clk that
loads only when (enable | test_enable) of the gate instance, and the
multipliers get that enable as a port. Exits 1 when the text does not have
the expected form, so that no register keeps the gated clock unseen."""

import re
import sys


def fail(text):
    sys.exit(f"gate_as_enable: {text}")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: gate_as_enable.py ALIGNER_IN ALIGNER_OUT MULT_IN MULT_OUT")
    aligner_in, aligner_out, mult_in, mult_out = sys.argv[1:]
    aligner = open(aligner_in).read()
    mult = open(mult_in).read()

    # Gate instance and its enables
    gate = re.search(r"orx_clock_gate\s+u_clock_gate\s*\((.*?)\);", aligner, re.S)
    if not gate:
        fail("no orx_clock_gate u_clock_gate in the aligner")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", gate.group(1)))
    if pins.get("clk") != "clk" or pins.get("gated_clk") != "gated_clk" or not pins.get("enable") \
            or not pins.get("test_enable"):
        fail(f"the gate's pins are not as expected: {pins}")
    open_condition = f"({pins['enable']} | {pins['test_enable']})"

    # Registers on the gated clock
    blocks = aligner.count("always @(posedge gated_clk) begin")
    aligner = aligner.replace("always @(posedge gated_clk) begin",
                              f"always @(posedge clk) if {open_condition} begin")
    ports = len(re.findall(r"\.clk\s*\(gated_clk\)", aligner))
    aligner = re.sub(r"\.clk\s*\(gated_clk\)", f".clk (clk),\n        .enable {open_condition}", aligner)
    remaining = [line.strip() for line in aligner.splitlines()
                 if "gated_clk" in line and not re.match(r"\s*(wire gated_clk;|\.gated_clk\s*\(gated_clk\))", line)]
    if blocks == 0 or ports != 4 or remaining:
        fail(f"{blocks} gated blocks and {ports} multiplier clocks replaced; still named: {remaining}")

    # Multiplier enable
    mult_blocks = mult.count("always @(posedge clk) begin")
    mult = mult.replace("always @(posedge clk) begin", "always @(posedge clk) if (enable) begin")
    mult, port_count = re.subn(r"(input\s+wire\s+clk,)", r"\1\n    input  wire                         enable,", mult)
    if mult_blocks != 2 or port_count != 1:
        fail(f"{mult_blocks} multiplier blocks and {port_count} clock ports found, 2 and 1 expected")

    open(aligner_out, "w").write(aligner)
    open(mult_out, "w").write(mult)
    print(f"gate_as_enable: {blocks} register blocks and 4 multipliers load on {open_condition}")


if __name__ == "__main__":
    main()
