// ============================================================================
// orx_divider.v : serial reciprocal of the scaled diagonal
// ============================================================================

module orx_divider (
    input  wire        clk,
    input  wire        clear,
    input  wire        load,
    input  wire [22:0] divisor_in,
    output reg  [39:0] reciprocal
);

    // ------------------------------------------------------------------------
    // min(floor(2^40 / divisor), 2^40 - 1), one quotient bit a cycle
    // ------------------------------------------------------------------------
    // Only a divisor of 1 reaches 2^40, so it clamps. From 2 up the quotient
    // has 40 bits and the partial remainder starts at 2^40 >> 40 = 1. The
    // result is written 41 cycles after load and held until the next result,
    // so a new load may follow 41 cycles after the last one.
    localparam [5:0] QUOTIENT_BITS = 6'd40;

    reg [22:0] divisor;
    reg [22:0] remainder;
    reg [38:0] quotient;
    reg [5:0]  count;
    reg        clamp;
    reg        active;

    wire [23:0] remainder_double = {remainder, 1'b0};
    wire        quotient_bit     = (remainder_double >= {1'b0, divisor});
    wire [23:0] remainder_next   = quotient_bit ? (remainder_double - {1'b0, divisor}) : remainder_double;

    always @(posedge clk) begin
        if (clear) begin
            active <= 1'b0;
        end else if (load) begin
            active    <= 1'b1;
            divisor   <= divisor_in;
            remainder <= 23'd1;
            quotient  <= 39'd0;
            count     <= QUOTIENT_BITS;
            clamp     <= (divisor_in == 23'd1);
        end else if (active) begin
            remainder <= remainder_next[22:0];
            quotient  <= {quotient[37:0], quotient_bit};
            count     <= count - 6'd1;
            if (count == 6'd1) begin
                active     <= 1'b0;
                reciprocal <= clamp ? {40{1'b1}} : {quotient, quotient_bit};
            end
        end
    end

endmodule
