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
    output reg  [79:0]  fold,               // finished entry, [79:40] Q, [39:0] I,
                                            // one cycle after the last accumulate
    output reg          saturated           // two cycles after the accumulate
);

    // ------------------------------------------------------------------------
    // Stage 1: operand select
    // ------------------------------------------------------------------------
    // Each of the four real products gets its own copy of its two operand
    // halves, so that an operand bit drives one multiplier and not four. The
    // first flag runs with the data in each lane, so that it drives the 80
    // accumulator bits of one lane only.
    reg [11:0] operand_ii_a;
    reg [11:0] operand_ii_b;
    reg [11:0] operand_qq_a;
    reg [11:0] operand_qq_b;
    reg [11:0] operand_iq_a;
    reg [11:0] operand_iq_b;
    reg [11:0] operand_qi_a;
    reg [11:0] operand_qi_b;
    reg        active_stage [1:3];
    reg        first_stage [1:2];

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

    wire [23:0] term_b = use_error ? eps : slot_b_term;

    always @(posedge clk) begin
        operand_ii_a    <= slot_a_term[11:0];
        operand_ii_b    <= term_b[11:0];
        operand_qq_a    <= slot_a_term[23:12];
        operand_qq_b    <= term_b[23:12];
        operand_iq_a    <= slot_a_term[11:0];
        operand_iq_b    <= term_b[23:12];
        operand_qi_a    <= slot_a_term[23:12];
        operand_qi_b    <= term_b[11:0];
        active_stage[1] <= active;
        first_stage[1]  <= stream_first;
    end

    // ------------------------------------------------------------------------
    // Stage 2: partial products of the halves of b
    // ------------------------------------------------------------------------
    // b is cut into an unsigned low half and a high half that carries its
    // sign. A 12-bit signed value times a 6-bit half fits in 18 bits.
    wire signed [6:0] ii_b_low  = {1'b0, operand_ii_b[5:0]};
    wire signed [6:0] ii_b_high = {operand_ii_b[11], operand_ii_b[11:6]};
    wire signed [6:0] qq_b_low  = {1'b0, operand_qq_b[5:0]};
    wire signed [6:0] qq_b_high = {operand_qq_b[11], operand_qq_b[11:6]};
    wire signed [6:0] iq_b_low  = {1'b0, operand_iq_b[5:0]};
    wire signed [6:0] iq_b_high = {operand_iq_b[11], operand_iq_b[11:6]};
    wire signed [6:0] qi_b_low  = {1'b0, operand_qi_b[5:0]};
    wire signed [6:0] qi_b_high = {operand_qi_b[11], operand_qi_b[11:6]};

    reg signed [17:0] partial_ii_low;
    reg signed [17:0] partial_ii_high;
    reg signed [17:0] partial_qq_low;
    reg signed [17:0] partial_qq_high;
    reg signed [17:0] partial_iq_low;
    reg signed [17:0] partial_iq_high;
    reg signed [17:0] partial_qi_low;
    reg signed [17:0] partial_qi_high;

    always @(posedge clk) begin
        partial_ii_low  <= $signed(operand_ii_a) * ii_b_low;
        partial_ii_high <= $signed(operand_ii_a) * ii_b_high;
        partial_qq_low  <= $signed(operand_qq_a) * qq_b_low;
        partial_qq_high <= $signed(operand_qq_a) * qq_b_high;
        partial_iq_low  <= $signed(operand_iq_a) * iq_b_low;
        partial_iq_high <= $signed(operand_iq_a) * iq_b_high;
        partial_qi_low  <= $signed(operand_qi_a) * qi_b_low;
        partial_qi_high <= $signed(operand_qi_a) * qi_b_high;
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

    // the first flag in four copies, one for each half of an accumulator
    reg first_i_low;
    reg first_i_high;
    reg first_q_low;
    reg first_q_high;

    always @(posedge clk) begin
        term_i          <= ii_high + ii_low + qq_high + qq_low;
        term_q          <= iq_high + iq_low - qi_high - qi_low;
        active_stage[3] <= active_stage[2];
        first_i_low     <= first_stage[2];
        first_i_high    <= first_stage[2];
        first_q_low     <= first_stage[2];
        first_q_high    <= first_stage[2];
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
    assign base_i[19:0]  = first_i_low  ? 20'd0 : accumulator_i[19:0];
    assign base_i[39:20] = first_i_high ? 20'd0 : accumulator_i[39:20];
    assign base_q[19:0]  = first_q_low  ? 20'd0 : accumulator_q[19:0];
    assign base_q[39:20] = first_q_high ? 20'd0 : accumulator_q[39:20];

    assign sum_i = {base_i[39], base_i} + {{16{term_i[24]}}, term_i};
    assign sum_q = {base_q[39], base_q} + {{16{term_q[24]}}, term_q};

    assign overflow_i = sum_i[40] ^ sum_i[39];
    assign overflow_q = sum_q[40] ^ sum_q[39];

    assign next_i = overflow_i ? {sum_i[40], {39{~sum_i[40]}}} : sum_i[39:0];
    assign next_q = overflow_q ? {sum_q[40], {39{~sum_q[40]}}} : sum_q[39:0];

    // The fold register copies the accumulators in the cycle after the
    // last accumulate, and the saturation flag is formed a cycle late from
    // registers of its own, so that neither loads the sum's late path.
    reg fold_due;
    reg overflow_seen;
    reg saturation_due;

    always @(posedge clk) begin
        accumulator_i  <= next_i;
        accumulator_q  <= next_q;
        fold_due       <= acc_valid & acc_last;
        if (fold_due) begin
            fold <= {accumulator_q, accumulator_i};
        end
        overflow_seen  <= overflow_i | overflow_q;
        saturation_due <= acc_valid & active_stage[3];
        saturated      <= saturation_due & overflow_seen;
    end

endmodule
