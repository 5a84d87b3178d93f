// ============================================================================
// orx_mult.v : two-stage pipelined multiplier
// ============================================================================

module orx_mult #(
    parameter A_WIDTH  = 16,            // 2 to 40
    parameter B_WIDTH  = 16,            // 2 to 40
    parameter A_SIGNED = 1,             // 0 unsigned, 1 two's complement
    parameter B_SIGNED = 1              // 0 unsigned, 1 two's complement
) (
    input  wire                         clk,
    input  wire [A_WIDTH-1:0]           a,
    input  wire [B_WIDTH-1:0]           b,
    output reg  [A_WIDTH+B_WIDTH-1:0]   p
);

    // ------------------------------------------------------------------------
    // Operand split
    // ------------------------------------------------------------------------
    // b is cut into an unsigned low half and a high half that carries the
    // sign of b, so that each stage holds half of the partial-product rows.
    localparam LOW_WIDTH    = B_WIDTH / 2;
    localparam HIGH_WIDTH   = B_WIDTH - LOW_WIDTH;
    localparam P_WIDTH      = A_WIDTH + B_WIDTH;
    localparam LOW_P_WIDTH  = A_WIDTH + LOW_WIDTH;
    localparam HIGH_P_WIDTH = A_WIDTH + HIGH_WIDTH;

    wire signed [A_WIDTH:0]    a_ext;
    wire signed [LOW_WIDTH:0]  b_low_ext;
    wire signed [HIGH_WIDTH:0] b_high_ext;

    assign a_ext      = (A_SIGNED != 0) ? {a[A_WIDTH-1], a} : {1'b0, a};
    assign b_low_ext  = {1'b0, b[LOW_WIDTH-1:0]};
    assign b_high_ext = (B_SIGNED != 0) ? {b[B_WIDTH-1], b[B_WIDTH-1:LOW_WIDTH]} :
                                          {1'b0, b[B_WIDTH-1:LOW_WIDTH]};

    // ------------------------------------------------------------------------
    // Stage 1: partial products
    // ------------------------------------------------------------------------
    // Each product is exact in its register width, so the truncation of the
    // signed product to that width loses nothing.
    wire signed [LOW_P_WIDTH-1:0]  low_product;
    wire signed [HIGH_P_WIDTH-1:0] high_product;

    assign low_product  = a_ext * b_low_ext;
    assign high_product = a_ext * b_high_ext;

    reg [LOW_P_WIDTH-1:0]  low_product_reg;
    reg [HIGH_P_WIDTH-1:0] high_product_reg;

    always @(posedge clk) begin
        low_product_reg  <= low_product;
        high_product_reg <= high_product;
    end

    // ------------------------------------------------------------------------
    // Stage 2: sum
    // ------------------------------------------------------------------------
    wire [P_WIDTH-1:0] low_term;
    wire [P_WIDTH-1:0] high_term;

    assign low_term  = {{(P_WIDTH-LOW_P_WIDTH){(A_SIGNED != 0) & low_product_reg[LOW_P_WIDTH-1]}},
                        low_product_reg};
    assign high_term = {high_product_reg, {LOW_WIDTH{1'b0}}};

    always @(posedge clk) begin
        p <= high_term + low_term;
    end

endmodule
