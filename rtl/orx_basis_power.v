// ============================================================================
// orx_basis_power.v : envelope power product, 15-bit scaled
// ============================================================================

module orx_basis_power (
    input  wire         clk,
    input  wire [15:0]  a,              // unsigned Q1.15
    input  wire [15:0]  b,              // unsigned Q1.15
    output reg  [15:0]  p               // min((a * b) >> 15, 65535), 2 cycles later
);

    // ------------------------------------------------------------------------
    // Stage 1: partial products of the halves of b
    // ------------------------------------------------------------------------
    reg [23:0] low_product;
    reg [23:0] high_product;

    always @(posedge clk) begin
        low_product  <= a * b[7:0];
        high_product <= a * b[15:8];
    end

    // ------------------------------------------------------------------------
    // Stage 2: sum, scale and saturate
    // ------------------------------------------------------------------------
    wire [31:0] product;

    assign product = {high_product, 8'd0} + {8'd0, low_product};

    always @(posedge clk) begin
        if (product[31])
            p <= 16'hFFFF;
        else
            p <= product[30:15];
    end

endmodule
