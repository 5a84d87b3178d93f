// ============================================================================
// icg_formal_model.v : clock gate cell as latch and AND, for proofs
// ============================================================================

module ICGx2_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
