// ============================================================================
// orx_gram_lane.v : one complex MAC lane of the Gram engine
// ============================================================================

module orx_gram_lane #(
    parameter SLOTS = 5                     // 3 to 7, terms on the stream
) (
    input  wire         clk,                // gated lane clock
    input  wire [24*SLOTS-1:0] phi,         // stream terms, slot s at [24s+23:24s]
    input  wire [23:0]  eps,                // stream error term
    input  wire [2:0]   slot_a,             // slot of phi_i in conj(phi_i)
    input  wire [2:0]   slot_b,             // slot of phi_j
    input  wire         use_error,          // second operand is eps, not phi_j
    input  wire         active,             // lane has an entry in this pass
    input  wire         stream_first,       // first sample of a pass, with phi
    input  wire         acc_valid,          // flags of the sample at the accumulator
    input  wire         acc_last,
    output reg  [79:0]  fold,               // finished entry, [79:40] Q, [39:0] I
    output reg          saturated           // one cycle after the accumulate
);

    // ------------------------------------------------------------------------
    // Stage 1: operand select
    // ------------------------------------------------------------------------
    // The first flag runs with the data in each lane, so that it drives the
    // 80 accumulator bits of one lane only.
    reg [23:0] operand_a;
    reg [23:0] operand_b;
    reg        active_stage [1:3];
    reg        first_stage [1:3];

    // slot indices from SLOTS up never occur
    reg [23:0] slot_a_term;
    reg [23:0] slot_b_term;
    integer    slot;

    always @(*) begin
        slot_a_term = 24'd0;
        slot_b_term = 24'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            if (slot_a == slot[2:0])
                slot_a_term = phi[24*slot +: 24];
            if (slot_b == slot[2:0])
                slot_b_term = phi[24*slot +: 24];
        end
    end

    always @(posedge clk) begin
        operand_a       <= slot_a_term;
        operand_b       <= use_error ? eps : slot_b_term;
        active_stage[1] <= active;
        first_stage[1]  <= stream_first;
    end

    // ------------------------------------------------------------------------
    // Stage 2: partial products of the halves of b
    // ------------------------------------------------------------------------
    wire signed [11:0] a_i;
    wire signed [11:0] a_q;
    wire signed [6:0]  b_i_low;
    wire signed [6:0]  b_i_high;
    wire signed [6:0]  b_q_low;
    wire signed [6:0]  b_q_high;

    assign a_i      = operand_a[11:0];
    assign a_q      = operand_a[23:12];
    assign b_i_low  = {1'b0, operand_b[5:0]};
    assign b_i_high = {operand_b[11], operand_b[11:6]};
    assign b_q_low  = {1'b0, operand_b[17:12]};
    assign b_q_high = {operand_b[23], operand_b[23:18]};

    // A 12-bit signed value times a 6-bit half fits in 18 bits.
    reg signed [17:0] partial_ii_low;
    reg signed [17:0] partial_ii_high;
    reg signed [17:0] partial_qq_low;
    reg signed [17:0] partial_qq_high;
    reg signed [17:0] partial_iq_low;
    reg signed [17:0] partial_iq_high;
    reg signed [17:0] partial_qi_low;
    reg signed [17:0] partial_qi_high;

    always @(posedge clk) begin
        partial_ii_low  <= a_i * b_i_low;
        partial_ii_high <= a_i * b_i_high;
        partial_qq_low  <= a_q * b_q_low;
        partial_qq_high <= a_q * b_q_high;
        partial_iq_low  <= a_i * b_q_low;
        partial_iq_high <= a_i * b_q_high;
        partial_qi_low  <= a_q * b_i_low;
        partial_qi_high <= a_q * b_i_high;
        active_stage[2] <= active_stage[1];
        first_stage[2]  <= first_stage[1];
    end

    // ------------------------------------------------------------------------
    // Stage 3: conj(a) * b from the partial products
    // ------------------------------------------------------------------------
    // Every product is exact and the sums of two fit in 25 bits.
    wire [24:0] ii_high;
    wire [24:0] ii_low;
    wire [24:0] qq_high;
    wire [24:0] qq_low;
    wire [24:0] iq_high;
    wire [24:0] iq_low;
    wire [24:0] qi_high;
    wire [24:0] qi_low;

    assign ii_high = {partial_ii_high[17], partial_ii_high, 6'd0};
    assign ii_low  = {{7{partial_ii_low[17]}}, partial_ii_low};
    assign qq_high = {partial_qq_high[17], partial_qq_high, 6'd0};
    assign qq_low  = {{7{partial_qq_low[17]}}, partial_qq_low};
    assign iq_high = {partial_iq_high[17], partial_iq_high, 6'd0};
    assign iq_low  = {{7{partial_iq_low[17]}}, partial_iq_low};
    assign qi_high = {partial_qi_high[17], partial_qi_high, 6'd0};
    assign qi_low  = {{7{partial_qi_low[17]}}, partial_qi_low};

    reg [24:0] term_i;
    reg [24:0] term_q;

    always @(posedge clk) begin
        term_i          <= ii_high + ii_low + qq_high + qq_low;
        term_q          <= iq_high + iq_low - qi_high - qi_low;
        active_stage[3] <= active_stage[2];
        first_stage[3]  <= first_stage[2];
    end

    // ------------------------------------------------------------------------
    // Stage 4: 40-bit saturating accumulate
    // ------------------------------------------------------------------------
    reg  [39:0] accumulator_i;
    reg  [39:0] accumulator_q;

    wire [39:0] base_i;
    wire [39:0] base_q;
    wire [40:0] sum_i;
    wire [40:0] sum_q;
    wire        overflow_i;
    wire        overflow_q;
    wire [39:0] next_i;
    wire [39:0] next_q;

    // The first sample of a pass starts the sum afresh.
    assign base_i = first_stage[3] ? 40'd0 : accumulator_i;
    assign base_q = first_stage[3] ? 40'd0 : accumulator_q;

    assign sum_i = {base_i[39], base_i} + {{16{term_i[24]}}, term_i};
    assign sum_q = {base_q[39], base_q} + {{16{term_q[24]}}, term_q};

    assign overflow_i = sum_i[40] ^ sum_i[39];
    assign overflow_q = sum_q[40] ^ sum_q[39];

    assign next_i = overflow_i ? {sum_i[40], {39{~sum_i[40]}}} : sum_i[39:0];
    assign next_q = overflow_q ? {sum_q[40], {39{~sum_q[40]}}} : sum_q[39:0];

    always @(posedge clk) begin
        accumulator_i <= next_i;
        accumulator_q <= next_q;
        if (acc_valid && acc_last) begin
            fold <= {next_q, next_i};
        end
        saturated <= acc_valid & active_stage[3] & (overflow_i | overflow_q);
    end

endmodule
