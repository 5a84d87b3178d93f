// ============================================================================
// orx_basis_term.v : complex sample times gain, rounded to 12 bits
// ============================================================================

module orx_basis_term (
    input  wire         clk,
    input  wire [31:0]  x,              // [31:16] Q, [15:0] I, signed Q1.15
    input  wire [15:0]  gain,           // unsigned
    output reg  [23:0]  phi             // [23:12] Q, [11:0] I, 2 cycles later
);

    // ------------------------------------------------------------------------
    // Stage 1: partial products of the halves of the gain
    // ------------------------------------------------------------------------
    wire signed [15:0] x_i;
    wire signed [15:0] x_q;
    wire signed [8:0]  gain_low;
    wire signed [8:0]  gain_high;

    assign x_i       = x[15:0];
    assign x_q       = x[31:16];
    assign gain_low  = {1'b0, gain[7:0]};
    assign gain_high = {1'b0, gain[15:8]};

    // Each product of a 16-bit signed value and an 8-bit unsigned one fits
    // in 24 bits, so the truncation to 24 bits is exact.
    wire signed [23:0] i_low;
    wire signed [23:0] i_high;
    wire signed [23:0] q_low;
    wire signed [23:0] q_high;

    assign i_low  = x_i * gain_low;
    assign i_high = x_i * gain_high;
    assign q_low  = x_q * gain_low;
    assign q_high = x_q * gain_high;

    reg [23:0] i_low_reg;
    reg [23:0] i_high_reg;
    reg [23:0] q_low_reg;
    reg [23:0] q_high_reg;

    always @(posedge clk) begin
        i_low_reg  <= i_low;
        i_high_reg <= i_high;
        q_low_reg  <= q_low;
        q_high_reg <= q_high;
    end

    // ------------------------------------------------------------------------
    // Stage 2: sum, round at bit 19, saturate to 12 bits
    // ------------------------------------------------------------------------
    wire [31:0] i_product;
    wire [31:0] q_product;

    assign i_product = {i_high_reg, 8'd0} + {{8{i_low_reg[23]}}, i_low_reg};
    assign q_product = {q_high_reg, 8'd0} + {{8{q_low_reg[23]}}, q_low_reg};

    // (product + 2^18) >>> 19 needs 14 bits: 32767 * 65535 rounds to 4096
    wire [13:0] i_rounded;
    wire [13:0] q_rounded;

    assign i_rounded = {i_product[31], i_product[31:19]} + {13'd0, i_product[18]};
    assign q_rounded = {q_product[31], q_product[31:19]} + {13'd0, q_product[18]};

    always @(posedge clk) begin
        phi[11:0]  <= saturate_12(i_rounded);
        phi[23:12] <= saturate_12(q_rounded);
    end

    // ------------------------------------------------------------------------
    // Signed saturation of 14 bits to 12
    // ------------------------------------------------------------------------
    function [11:0] saturate_12;
        input [13:0] value;
        begin
            if ((value[13:11] == 3'b000) || (value[13:11] == 3'b111))
                saturate_12 = value[11:0];
            else if (value[13])
                saturate_12 = 12'h800;
            else
                saturate_12 = 12'h7FF;
        end
    endfunction

endmodule
