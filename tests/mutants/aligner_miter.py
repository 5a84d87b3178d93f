#!/usr/bin/env python3
# ============================================================================
# aligner_miter.py : miter of the aligner and a changed copy
# ============================================================================
"""Usage: aligner_miter.py [--outputs-only] ALIGNER_V MULT_V CHANGED_MODULE OUTPUT_SV

Writes a miter that drives orx_aligner and CHANGED_MODULE from the same free
inputs and asserts in every cycle that all their outputs are equal. Both
start in one shared state with the phase idle. The state is taken from the
register declarations of ALIGNER_V and MULT_V, and bit 2 of frac_latched is
left free in the changed copy.

The assertions that make the claim inductive are asserted as well, so they
are proved and not assumed. Every shared register is equal in both copies,
and the exclusive OR of the two copies' bit 2 of frac_latched follows the
mark of the correlation's last sample, which makes it 0 in the set-up
cycle. With --outputs-only they are left out, for a bounded search of a
difference at the outputs. Exits 1 when a declaration cannot be read."""

import re
import sys

REGISTER = re.compile(r"^\s*(?:output\s+)?reg\s+(?:signed\s+)?(?:\[([^\]]+)\]\s*)?"
                      r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*[;,]?\s*(?://.*)?$")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire|reg)\s+(?:\[([^\]]+)\]\s*)?([A-Za-z_]\w*)\s*,?\s*(?://.*)?$")
FREE_REGISTER = "frac_latched"
FREE_BITS = "[1:0]"

# Parity of the difference bit while the original correlates, in the cycle
# n after the one in which the last sample of a lag is read (slot 127): 1 in
# even cycles. Each stage holds the last-sample mark of its tag one cycle
# later; valid and last are bits 4 and 2 of a sample tag and bits 2 and 0 of
# a word tag.
PARITY = [
    ("u_original.generate_active", "u_original.slot_count[0]"),
    ("u_original.tag_delay0[4] & u_original.tag_delay0[2]", "1'b0"),
    ("u_original.tag_delay1[4] & u_original.tag_delay1[2]", "1'b1"),
    ("u_original.tag_delay2[4] & u_original.tag_delay2[2]", "1'b0"),
    ("u_original.tag_delay3[4] & u_original.tag_delay3[2]", "1'b1"),
    ("u_original.tag_delay4[4] & u_original.tag_delay4[2]", "1'b0"),
    ("u_original.tag_select[4] & u_original.tag_select[2]", "1'b1"),
    ("u_original.operand_tag[2] & u_original.operand_tag[0]", "1'b0"),
    ("u_original.product_tag_0[2] & u_original.product_tag_0[0]", "1'b1"),
    ("u_original.product_tag_1[2] & u_original.product_tag_1[0]", "1'b0"),
    ("u_original.sum_tag[2] & u_original.sum_tag[0]", "1'b1"),
    ("u_original.corr_valid", "1'b0"),
    ("u_original.square_active", "~u_original.square_step[0]"),
    ("u_original.metric_valid", "1'b1"),
]


def module_body(path, name):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + name + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"aligner_miter: no module {name} in {path}")
    return match.group(1)


def registers(body):
    names = []
    for line in body.splitlines():
        match = REGISTER.match(line)
        if match:
            names += [name.strip() for name in match.group(2).split(",")]
    return names


def ports(body):
    header = body.split(");", 1)[0]
    found = []
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            found.append((match.group(1), match.group(2), match.group(3)))
    return found


def main():
    arguments = sys.argv[1:]
    outputs_only = arguments[:1] == ["--outputs-only"]
    if outputs_only:
        arguments = arguments[1:]
    if len(arguments) != 4:
        sys.exit("usage: aligner_miter.py [--outputs-only] ALIGNER_V MULT_V CHANGED_MODULE OUTPUT_SV")
    aligner_path, mult_path, changed, output = arguments

    aligner = module_body(aligner_path, "orx_aligner")
    mult = module_body(mult_path, "orx_mult")
    aligner_registers = registers(aligner)
    mult_registers = registers(mult)
    multipliers = re.findall(r"\borx_mult\s*#\s*\(.*?\)\s*([A-Za-z_]\w*)\s*\(", aligner, re.S)
    port_list = ports(aligner)

    if FREE_REGISTER not in aligner_registers or "phase" not in aligner_registers:
        sys.exit("aligner_miter: phase or frac_latched not found among the registers")
    if len(aligner_registers) < 100 or len(mult_registers) != 3 or len(multipliers) != 4:
        sys.exit(f"aligner_miter: {len(aligner_registers)} registers, {len(mult_registers)} multiplier "
                 f"registers and {len(multipliers)} multipliers read; 100 or more, 3 and 4 expected")
    inputs = [port for port in port_list if port[0] == "input"]
    outputs = [port for port in port_list if port[0] == "output"]
    if not inputs or not outputs or ("input", None, "clk") not in inputs:
        sys.exit("aligner_miter: the port list of orx_aligner could not be read")

    shared = [name for name in aligner_registers if name != FREE_REGISTER]
    shared.append(FREE_REGISTER + FREE_BITS)
    shared += [f"{instance}.{name}" for instance in multipliers for name in mult_registers]

    lines = ["module aligner_miter ("]
    lines.append(",\n".join(f"    input wire {'[' + width + '] ' if width else ''}{name}"
                            for _, width, name in inputs))
    lines.append(");")
    lines.append("")
    for _, width, name in outputs:
        declared = f"[{width}] " if width else ""
        lines.append(f"    wire {declared}original_{name};")
        lines.append(f"    wire {declared}changed_{name};")
    lines.append("")
    for module, instance, prefix in (("orx_aligner", "u_original", "original"),
                                     (changed, "u_changed", "changed")):
        connections = [f"        .{name} ({name})" for _, _, name in inputs]
        connections += [f"        .{name} ({prefix}_{name})" for _, _, name in outputs]
        lines.append(f"    {module} {instance} (")
        lines.append(",\n".join(connections))
        lines.append("    );")
        lines.append("")

    lines.append("    reg first = 1'b1;")
    lines.append("")
    lines.append("    always @(posedge clk) begin")
    lines.append("        first <= 1'b0;")
    lines.append("    end")
    lines.append("")
    lines.append("    always @* begin")
    lines.append("        if (first) begin")
    lines.append("            assume (u_original.phase == 3'd0);")
    for name in shared:
        lines.append(f"            assume (u_changed.{name} == u_original.{name});")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("    always @* begin")
    for _, _, name in outputs:
        lines.append(f"        assert (changed_{name} == original_{name});")
    lines.append("    end")
    lines.append("")
    if not outputs_only:
        lines.append("    // invariant of the induction")
        lines.append("    wire difference = u_original.frac_latched[2] ^ u_changed.frac_latched[2];")
        lines.append("    wire correlate  = (u_original.phase == 3'd2);")
        lines.append("")
        lines.append("    always @* begin")
        for name in shared:
            lines.append(f"        assert (u_changed.{name} == u_original.{name});")
        lines.append("        assert ((u_original.phase == 3'd0) || u_original.busy);")
        lines.append("        assert ((u_original.phase != 3'd1) || (difference == 1'b1));")
        lines.append("        assert ((u_original.phase != 3'd3) || (difference == 1'b0));")
        for condition, value in PARITY:
            lines.append(f"        assert (!(correlate && {condition}) || (difference == {value}));")
        lines.append("    end")
        lines.append("")
    lines.append("endmodule")

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"aligner_miter: {len(shared)} shared registers, {len(outputs)} outputs compared, "
          f"{len(inputs)} free inputs{', no invariant' if outputs_only else ''}")


if __name__ == "__main__":
    main()
