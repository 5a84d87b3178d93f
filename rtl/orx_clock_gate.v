// ============================================================================
// orx_clock_gate.v : integrated clock gate, kit cell
// ============================================================================

module orx_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // enable must come from a flop on clk; test_enable is scan_en
    ICGx2_ASAP7_75t_SL u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
