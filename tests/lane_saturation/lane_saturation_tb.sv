// ============================================================================
// lane_saturation_tb.sv : Gram lane saturation flag and fold
// ============================================================================

`timescale 1ns/1ps

module lane_saturation_tb;

    // The two-lane design gives each lane LANES + 1 = 3 slots.
    localparam int SLOTS = 3;

    localparam longint ACC_MAX = (64'sd1 <<< 39) - 64'sd1;
    localparam longint ACC_MIN = -(64'sd1 <<< 39);

    // a ramp ends within this distance of both rails
    localparam longint RAIL_NEAR = 64'sd1 <<< 26;
    localparam int     RAMP_LIMIT = 400000;

    localparam int RAIL_RUN     = 48;
    localparam int HOVER_CYCLES = 3000;

    // Edges from the cycle that presents a sample to the one whose edge
    // accumulates it, and to the one that raises its flag
    localparam int ACC_EDGE  = 4;
    localparam int FLAG_EDGE = 5;

    // ------------------------------------------------------------------------
    // Clock and lane
    // ------------------------------------------------------------------------
    int seed = 1;

    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    reg  [24*SLOTS-1:0] phi          = '0;
    reg  [23:0]         eps          = 24'd0;
    reg  [2:0]          slot_a       = 3'd0;
    reg  [2:0]          slot_b       = 3'd0;
    reg                 use_error    = 1'b0;
    reg                 active       = 1'b0;
    reg                 stream_first = 1'b0;
    reg                 acc_valid    = 1'b0;
    reg                 acc_last     = 1'b0;
    wire [79:0]         fold;
    wire                saturated;

    orx_gram_lane #(
        .SLOTS (SLOTS)
    ) dut (
        .clk          (clk),
        .phi          (phi),
        .eps          (eps),
        .slot_a       (slot_a),
        .slot_b       (slot_b),
        .use_error    (use_error),
        .active       (active),
        .stream_first (stream_first),
        .acc_valid    (acc_valid),
        .acc_last     (acc_last),
        .fold         (fold),
        .saturated    (saturated)
    );

    // ------------------------------------------------------------------------
    // Random numbers and checks
    // ------------------------------------------------------------------------
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(next_random() % unsigned'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return random_range(0, 99) < percent;
    endfunction

    int    passed = 0;
    int    failed = 0;
    string context_name = "start";

    task automatic check(bit condition, string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40)
                $display("FAIL %s: %s", context_name, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------
    // The accumulators add a term in every cycle, valid or not, as the lane
    // has no enable. The flag counts only a valid accumulate of an active
    // lane that leaves the 40-bit range of I or Q.
    longint model_i;
    longint model_q;
    bit     model_known = 1'b0;

    // records of the samples in flight, by cycle
    localparam int RECORDS = 8;

    bit          record_valid   [RECORDS];
    bit          record_last    [RECORDS];
    bit          record_checked [RECORDS];
    bit          record_flag    [RECORDS];
    logic [79:0] record_fold    [RECORDS];
    longint      record_cycle   [RECORDS];
    bit          record_active  [RECORDS];
    bit          record_first   [RECORDS];
    int          record_term_i  [RECORDS];
    int          record_term_q  [RECORDS];
    longint      record_sum_i   [RECORDS];
    longint      record_sum_q   [RECORDS];

    logic [79:0] fold_expected;
    bit          fold_known = 1'b0;

    // coverage of the seed
    longint cycles            = 0;
    int     flags_expected    = 0;
    int     overflow_i_high   = 0;
    int     overflow_i_low    = 0;
    int     overflow_q_high   = 0;
    int     overflow_q_low    = 0;
    int     overflow_i_only   = 0;
    int     overflow_q_only   = 0;
    int     overflow_inactive = 0;
    int     overflow_invalid  = 0;
    int     restarts_at_rail  = 0;
    int     folds_checked     = 0;

    function automatic int half(logic [23:0] term, bit quadrature);
        return quadrature ? int'($signed(term[23:12])) : int'($signed(term[11:0]));
    endfunction

    function automatic bit near_rail(longint sum, int sign);
        return (sign > 0) ? (sum >= ACC_MAX - RAIL_NEAR) : (sum <= ACC_MIN + RAIL_NEAR);
    endfunction

    function automatic longint clamp(longint sum, output bit overflow);
        overflow = (sum > ACC_MAX) || (sum < ACC_MIN);
        if (sum > ACC_MAX)
            return ACC_MAX;
        if (sum < ACC_MIN)
            return ACC_MIN;
        return sum;
    endfunction

    // ------------------------------------------------------------------------
    // One cycle: check the sample of FLAG_EDGE cycles ago, present a new one
    // ------------------------------------------------------------------------
    task automatic step(logic [23:0] a, logic [23:0] b, bit lane_active, bit valid,
                        bit first, bit last);
        int     index;
        int     late;
        int     term_i;
        int     term_q;
        longint sum_i;
        longint sum_q;
        bit     over_i;
        bit     over_q;
        bit     flag;

        @(negedge clk);

        // outputs
        late = int'((cycles - FLAG_EDGE) % RECORDS);
        if (cycles >= FLAG_EDGE) begin
            if (record_checked[late])
                check(saturated === record_flag[late],
                      $sformatf("saturated %b, model %b, cycle %0d, active %b valid %b first %b, terms I %0d Q %0d, sums I %0d Q %0d",
                                saturated, record_flag[late], record_cycle[late], record_active[late],
                                record_valid[late], record_first[late], record_term_i[late],
                                record_term_q[late], record_sum_i[late], record_sum_q[late]));
            if (record_checked[late] && record_valid[late] && record_last[late]) begin
                fold_expected = record_fold[late];
                fold_known    = 1'b1;
                folds_checked++;
            end
            if (fold_known)
                check(fold === fold_expected,
                      $sformatf("fold Q %h I %h, model Q %h I %h", fold[79:40], fold[39:0],
                                fold_expected[79:40], fold_expected[39:0]));
        end

        // operands into the slots or eps
        index = int'(cycles % RECORDS);
        for (int slot = 0; slot < SLOTS; slot++)
            phi[24*slot +: 24] = 24'(next_random());
        eps       = 24'(next_random());
        slot_a    = 3'(random_range(0, SLOTS - 1));
        use_error = chance(25);
        phi[24*slot_a +: 24] = a;
        if (use_error) begin
            eps    = b;
            slot_b = 3'(random_range(0, SLOTS - 1));
        end else if ((a == b) && chance(50)) begin
            slot_b = slot_a;
        end else begin
            slot_b = 3'((slot_a + random_range(1, SLOTS - 1)) % SLOTS);
            phi[24*slot_b +: 24] = b;
        end
        active       = lane_active;
        stream_first = first;

        // model
        term_i = half(a, 0) * half(b, 0) + half(a, 1) * half(b, 1);
        term_q = half(a, 0) * half(b, 1) - half(a, 1) * half(b, 0);
        if (first) begin
            if (model_known && (near_rail(model_i, 1) || near_rail(model_i, -1) ||
                                near_rail(model_q, 1) || near_rail(model_q, -1)))
                restarts_at_rail++;
            model_i     = 0;
            model_q     = 0;
            model_known = 1'b1;
        end
        sum_i   = model_i + longint'(term_i);
        sum_q   = model_q + longint'(term_q);
        model_i = clamp(sum_i, over_i);
        model_q = clamp(sum_q, over_q);
        flag    = valid & lane_active & (over_i | over_q);

        record_valid[index]   = valid;
        record_last[index]    = last;
        record_checked[index] = model_known || !valid;
        record_flag[index]    = model_known ? flag : 1'b0;
        record_fold[index]    = {model_q[39:0], model_i[39:0]};
        record_cycle[index]   = cycles;
        record_active[index]  = lane_active;
        record_first[index]   = first;
        record_term_i[index]  = term_i;
        record_term_q[index]  = term_q;
        record_sum_i[index]   = sum_i;
        record_sum_q[index]   = sum_q;

        if (model_known) begin
            flags_expected    += flag;
            overflow_i_high   += flag & over_i & (sum_i > 0);
            overflow_i_low    += flag & over_i & (sum_i < 0);
            overflow_q_high   += flag & over_q & (sum_q > 0);
            overflow_q_low    += flag & over_q & (sum_q < 0);
            overflow_i_only   += flag & over_i & ~over_q;
            overflow_q_only   += flag & over_q & ~over_i;
            overflow_inactive += valid & ~lane_active & (over_i | over_q);
            overflow_invalid  += ~valid & (over_i | over_q);
        end

        // flags of the sample that reaches the accumulator at the next edge
        if (cycles >= ACC_EDGE - 1) begin
            late      = int'((cycles - (ACC_EDGE - 1)) % RECORDS);
            acc_valid = record_valid[late];
            acc_last  = record_valid[late] & record_last[late];
        end

        cycles++;
    endtask

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------
    // a = (x, 0) and b = (y, z) give conj(a) * b = x*y + j x*z, so the signs
    // of y and z against x set those of the I and Q terms. Turning both
    // operands by the same power of j leaves the product as it is.
    function automatic logic [23:0] pack(int in_phase, int quadrature);
        return {12'(quadrature), 12'(in_phase)};
    endfunction

    function automatic int random_magnitude(int low, int high);
        return random_range(low, high) * (chance(50) ? 1 : -1);
    endfunction

    task automatic directed(int sign_i, int sign_q, int low, int high,
                            output logic [23:0] a, output logic [23:0] b);
        int x;
        int y;
        int z;
        int a_i;
        int a_q;
        int b_i;
        int b_q;
        int swap;

        x   = random_magnitude(low, high);
        y   = sign_i * (x < 0 ? -1 : 1) * random_range(low, high);
        z   = sign_q * (x < 0 ? -1 : 1) * random_range(low, high);
        a_i = x;
        a_q = 0;
        b_i = y;
        b_q = z;
        repeat (random_range(0, 3)) begin
            swap = a_i; a_i = -a_q; a_q = swap;
            swap = b_i; b_i = -b_q; b_q = swap;
        end
        a = pack(a_i, a_q);
        b = pack(b_i, b_q);
    endtask

    function automatic logic [23:0] random_term();
        int width_i = random_range(2, 11);
        int width_q = random_range(2, 11);
        return pack(random_range(-(1 << width_i), (1 << width_i) - 1),
                    random_range(-(1 << width_q), (1 << width_q) - 1));
    endfunction

    // ------------------------------------------------------------------------
    // Sequences
    // ------------------------------------------------------------------------
    // Passes of up to 600 samples cannot overflow: 600 terms of at most 2^23
    // stay below 2^33.
    task automatic passes(int count);
        bit lane_active;
        bit valid;
        int length;

        for (int pass = 0; pass < count; pass++) begin
            lane_active = chance(70);
            length      = random_range(1, 600);
            for (int sample = 0; sample < length; sample++) begin
                valid = (sample == 0) || (sample == length - 1) || chance(95);
                step(random_term(), random_term(), lane_active, valid,
                     sample == 0, sample == length - 1);
            end
            repeat (random_range(0, 3))
                step(random_term(), random_term(), chance(50), 1'b0, 1'b0, 1'b0);
        end
    endtask

    // Full-scale terms push I and Q towards their rails, with a fold now and
    // then. The ramp takes about 2^39 / 2^22 cycles.
    task automatic ramp(int sign_i, int sign_q);
        logic [23:0] a;
        logic [23:0] b;
        int          count = 0;

        step(pack(0, 0), pack(0, 0), 1'b1, 1'b1, 1'b1, 1'b0);
        while (!(near_rail(model_i, sign_i) && near_rail(model_q, sign_q))) begin
            if (count >= RAMP_LIMIT) begin
                check(1'b0, $sformatf("ramp ends %0d cycles short of the rails, sums I %0d Q %0d",
                                      count, model_i, model_q));
                return;
            end
            directed(sign_i, sign_q, 1900, 2047, a, b);
            step(a, b, chance(50), chance(90), 1'b0, chance(1));
            count++;
        end
    endtask

    // At the rails: pushes while inactive, while not valid and with both set,
    // then pushes of I alone and of Q alone, and a step back.
    task automatic rails(int sign_i, int sign_q);
        logic [23:0] a;
        logic [23:0] b;

        repeat (RAIL_RUN) begin
            directed(sign_i, sign_q, 64, 2047, a, b);
            step(a, b, 1'b0, 1'b1, 1'b0, chance(5));
        end
        repeat (RAIL_RUN) begin
            directed(sign_i, sign_q, 64, 2047, a, b);
            step(a, b, 1'b1, 1'b0, 1'b0, 1'b0);
        end
        repeat (RAIL_RUN) begin
            directed(sign_i, sign_q, 64, 2047, a, b);
            step(a, b, 1'b1, 1'b1, 1'b0, chance(5));
        end
        repeat (RAIL_RUN) begin
            directed(sign_i, 0, 64, 2047, a, b);
            step(a, b, 1'b1, 1'b1, 1'b0, chance(5));
        end
        repeat (RAIL_RUN) begin
            directed(0, sign_q, 64, 2047, a, b);
            step(a, b, 1'b1, 1'b1, 1'b0, chance(5));
        end
        repeat (RAIL_RUN) begin
            directed(-sign_i, -sign_q, 64, 2047, a, b);
            step(a, b, 1'b1, 1'b1, 1'b0, chance(5));
        end
    endtask

    // Terms of random size keep the sums near the rails, so that
    // accumulates with and without overflow mix in every combination. Half
    // of them lean towards the rails of the corner, the others are free.
    task automatic hover(int sign_i, int sign_q, int count);
        logic [23:0] a;
        logic [23:0] b;
        int          width;

        repeat (count) begin
            if (chance(50)) begin
                a = random_term();
                b = random_term();
            end else begin
                width = random_range(1, 11);
                directed(chance(75) ? sign_i : -sign_i, chance(75) ? sign_q : -sign_q,
                         1 << (width - 1), (1 << width) - 1, a, b);
            end
            step(a, b, chance(75), chance(90), 1'b0, chance(2));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    int corner_i;
    int corner_q;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 1;

        // Odd seeds take the corners (+, +) and (-, -), even ones (+, -)
        // and (-, +), so that every seed overflows I and Q both ways.
        corner_i = 1;
        corner_q = (seed % 2 == 1) ? 1 : -1;

        context_name = "idle";
        repeat (6)
            step(random_term(), random_term(), 1'b0, 1'b0, 1'b0, 1'b0);

        context_name = "passes";
        passes(8);

        for (int corner = 0; corner < 2; corner++) begin
            context_name = $sformatf("ramp to I %s, Q %s", corner_i > 0 ? "+" : "-", corner_q > 0 ? "+" : "-");
            ramp(corner_i, corner_q);
            context_name = $sformatf("rails I %s, Q %s", corner_i > 0 ? "+" : "-", corner_q > 0 ? "+" : "-");
            rails(corner_i, corner_q);
            context_name = $sformatf("hover I %s, Q %s", corner_i > 0 ? "+" : "-", corner_q > 0 ? "+" : "-");
            hover(corner_i, corner_q, HOVER_CYCLES);
            context_name = "passes after the rails";
            passes(4);
            corner_i = -corner_i;
            corner_q = -corner_q;
        end

        // the last samples reach the outputs
        context_name = "drain";
        repeat (FLAG_EDGE + 1)
            step(random_term(), random_term(), 1'b0, 1'b0, 1'b0, 1'b0);

        context_name = "coverage";
        check(overflow_i_high > 0 && overflow_i_low > 0, "I did not overflow both ways on an active accumulate");
        check(overflow_q_high > 0 && overflow_q_low > 0, "Q did not overflow both ways on an active accumulate");
        check(overflow_i_only > 0 && overflow_q_only > 0, "no active overflow of I alone or of Q alone");
        check(overflow_inactive > 0 && overflow_invalid > 0, "no overflow while inactive or not valid");
        check(restarts_at_rail > 0, "no pass started with a sum at a rail");
        check(folds_checked > 0, "no fold checked");

        $display("seed %0d: %0d cycles, %0d flags expected, %0d folds checked", seed, cycles,
                 flags_expected, folds_checked);
        $display("seed %0d: active overflows I+ %0d, I- %0d, Q+ %0d, Q- %0d, I alone %0d, Q alone %0d",
                 seed, overflow_i_high, overflow_i_low, overflow_q_high, overflow_q_low,
                 overflow_i_only, overflow_q_only);
        $display("seed %0d: overflows without a flag, inactive %0d, not valid %0d; passes started at a rail %0d",
                 seed, overflow_inactive, overflow_invalid, restarts_at_rail);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $error("lane_saturation: %0d checks failed", failed);
        $finish;
    end

endmodule
