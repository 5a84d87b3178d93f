// ============================================================================
// clock_gate_model.v : kit clock gate model for netlist runs
// ============================================================================

`timescale 1ns/1ps

module kit_clock_gate (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always_latch
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
