// ============================================================================
// orx_gram.v : Gram engine, complex MAC lanes and fold
// ============================================================================

module orx_gram #(
    parameter LANES = 4                     // 2 to 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire         band,               // unused: the top selects the macro
    input  wire         abort,
    output wire         done,
    output wire         busy,
    output wire         sat,
    input  wire [3:0]   cfg_forget_k,
    output wire         bs_start,
    output wire [6:0]   bs_passes,
    output wire         bs_abort,
    input  wire         bs_busy,
    output wire [4*LANES+3:0] bs_slot_terms, // term of slot s at [4s+3:4s], next pass
    input  wire         st_valid,
    input  wire         st_first,
    input  wire         st_last,
    input  wire [24*LANES+23:0] st_phi,     // slot s at [24s+23:24s], Q high
    input  wire [23:0]  st_eps,
    output wire         sm_ce,
    output wire         sm_we,
    output wire [7:0]   sm_addr,
    output wire [127:0] sm_wdata,
    input  wire [127:0] sm_rdata
);

    localparam ENTRIES      = 152;
    localparam LAST_ENTRY   = ENTRIES - 1;
    localparam PASSES       = (ENTRIES + LANES - 1) / LANES;
    localparam LAST_LANE    = LANES - 1;
    localparam LANE_STAGES  = 3;            // operand, product, conj sum
    localparam READ_STAGES  = 4;            // fold read request to write decision
    localparam SLOTS        = LANES + 1;    // terms of one pass, see the entry walker
    localparam SELECT_BITS  = 8;            // slot a, slot b, use_error, active

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------
    reg       busy_reg;
    reg       aborting;
    reg       done_reg;
    reg [3:0] forget_k;
    reg       forget_off;

    reg [7:0] request_addr;
    reg       request_ce;
    reg       request_we;
    reg       token [1:READ_STAGES];

    wire      last_write;
    wire      fold_pending;

    // The last entry is written last in every lane count.
    assign last_write   = request_ce && request_we && (request_addr == LAST_ENTRY[7:0]);
    assign fold_pending = request_ce | token[1] | token[2] | token[3] | token[4];

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_reg   <= 1'b0;
            aborting   <= 1'b0;
            done_reg   <= 1'b0;
            forget_k   <= 4'd0;
            forget_off <= 1'b1;
        end else begin
            done_reg <= 1'b0;
            if (start) begin
                busy_reg   <= 1'b1;
                aborting   <= 1'b0;
                forget_k   <= cfg_forget_k;
                forget_off <= (cfg_forget_k == 4'd0);
            end else if (busy_reg && abort) begin
                aborting <= 1'b1;
            end else if (aborting) begin
                if (!fold_pending && !bs_busy) begin
                    busy_reg <= 1'b0;
                    aborting <= 1'b0;
                end
            end else if (busy_reg && last_write) begin
                busy_reg <= 1'b0;
                done_reg <= 1'b1;
            end
        end
    end

    assign busy      = busy_reg;
    assign done      = done_reg;
    assign bs_start  = start;
    assign bs_passes = PASSES[6:0];
    assign bs_abort  = abort;

    // ------------------------------------------------------------------------
    // Stream flags, aligned with the accumulators
    // ------------------------------------------------------------------------
    reg [1:0] lane_flags [1:LANE_STAGES];
    integer   flag_stage;

    always @(posedge clk) begin
        if (!rst_n || abort || aborting) begin
            for (flag_stage = 1; flag_stage <= LANE_STAGES; flag_stage = flag_stage + 1)
                lane_flags[flag_stage] <= 2'd0;
        end else begin
            lane_flags[1] <= {st_last & st_valid, st_valid};
            for (flag_stage = 2; flag_stage <= LANE_STAGES; flag_stage = flag_stage + 1)
                lane_flags[flag_stage] <= lane_flags[flag_stage-1];
        end
    end

    wire acc_valid;
    wire acc_last;
    wire pass_end;

    assign acc_valid = lane_flags[LANE_STAGES][0];
    assign acc_last  = lane_flags[LANE_STAGES][1];
    assign pass_end  = acc_valid & acc_last;

    // ------------------------------------------------------------------------
    // Entry walker and slot plan
    // ------------------------------------------------------------------------
    // Entries run in order, so the walker steps through the upper triangle
    // by rows, then through the correlation entries. At start the lanes take
    // entries 0 to LANES-1 (row 0), and the walker fills a shift chain with
    // the next pass's entries, which the lanes take at the end of each pass.
    //
    // The basis carries only the terms of the pass, in SLOTS slots. Each
    // entry brings one column term (or eps). Only the first row of a pass
    // brings a row term of its own: every later row of the pass begins at
    // its diagonal, and a correlation entry has no column term. So a pass
    // uses at most LANES + 1 distinct terms, as pass 1 does. The walker
    // gives each new term the next free slot and each lane the slots of its
    // two operands. Pass 0 uses terms 0 to LANES-1, which the basis puts in
    // slots 0 to LANES-1 by itself.
    reg [3:0] walk_row;
    reg [3:0] walk_column;
    reg       walk_error;
    reg       walk_end;
    reg [2:0] fill_left;

    reg [3:0] plan_term [0:SLOTS-1];
    reg [2:0] plan_count;

    reg [SELECT_BITS-1:0] lane_select [0:LANES-1];
    reg [SELECT_BITS-1:0] next_select [0:LANES-1];
    integer lane;
    integer slot;
    integer search_slot;

    wire switch_pass;

    assign switch_pass = st_valid & st_last;

    // slot search for both operands of the walker's entry
    reg [2:0] row_slot;
    reg [2:0] column_slot;
    reg       row_found;
    reg       column_found;
    reg       row_new;
    reg       column_new;

    always @(*) begin
        row_slot     = plan_count;
        column_slot  = 3'd0;
        row_found    = 1'b0;
        column_found = 1'b0;
        for (search_slot = 0; search_slot < SLOTS; search_slot = search_slot + 1) begin
            if ((search_slot < plan_count) && (plan_term[search_slot] == walk_row)) begin
                row_slot  = search_slot[2:0];
                row_found = 1'b1;
            end
            if ((search_slot < plan_count) && (plan_term[search_slot] == walk_column)) begin
                column_slot  = search_slot[2:0];
                column_found = 1'b1;
            end
        end

        // a diagonal entry's new term takes one slot for both operands
        row_new    = ~walk_end & ~row_found;
        column_new = ~walk_end & ~walk_error & ~column_found & (walk_column != walk_row);
        if (!column_found) begin
            if (walk_column == walk_row)
                column_slot = row_slot;
            else if (row_new)
                column_slot = plan_count + 3'd1;
            else
                column_slot = plan_count;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_row    <= 4'd0;
            walk_column <= 4'd0;
            walk_error  <= 1'b0;
            walk_end    <= 1'b1;
            fill_left   <= 3'd0;
            plan_count  <= 3'd0;
            for (slot = 0; slot < SLOTS; slot = slot + 1)
                plan_term[slot] <= 4'd0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                lane_select[lane] <= {SELECT_BITS{1'b0}};
                next_select[lane] <= {SELECT_BITS{1'b0}};
            end
        end else if (start) begin
            walk_row    <= 4'd0;
            walk_column <= LANES[3:0];
            walk_error  <= 1'b0;
            walk_end    <= 1'b0;
            fill_left   <= LANES[2:0];
            plan_count  <= 3'd0;
            for (lane = 0; lane < LANES; lane = lane + 1)
                lane_select[lane] <= {1'b1, 1'b0, lane[2:0], 3'd0};
        end else begin
            if (switch_pass) begin
                fill_left  <= LANES[2:0];
                plan_count <= 3'd0;
                for (lane = 0; lane < LANES; lane = lane + 1)
                    lane_select[lane] <= next_select[lane];
            end else if (fill_left != 3'd0) begin
                fill_left <= fill_left - 3'd1;
                next_select[LANES-1] <= {~walk_end, walk_error, column_slot, row_slot};
                for (lane = 0; lane < LANES - 1; lane = lane + 1)
                    next_select[lane] <= next_select[lane+1];

                // slot plan
                plan_count <= plan_count + {2'd0, row_new} + {2'd0, column_new};
                for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                    if (row_new && (slot[2:0] == plan_count))
                        plan_term[slot] <= walk_row;
                    else if (column_new && (slot[2:0] == column_slot))
                        plan_term[slot] <= walk_column;
                end

                if (walk_error) begin
                    if (walk_row == 4'd15)
                        walk_end <= 1'b1;
                    else
                        walk_row <= walk_row + 4'd1;
                end else if (walk_column == 4'd15) begin
                    if (walk_row == 4'd15) begin
                        walk_error <= 1'b1;
                        walk_row   <= 4'd0;
                    end else begin
                        walk_row    <= walk_row + 4'd1;
                        walk_column <= walk_row + 4'd1;
                    end
                end else begin
                    walk_column <= walk_column + 4'd1;
                end
            end
        end
    end

    // The basis loads the plan as the first sample of the next pass enters
    // its power select stage, 5 cycles before switch_pass, so the plan is
    // stable then.
    genvar t;
    generate
        for (t = 0; t < SLOTS; t = t + 1) begin : plan_port
            assign bs_slot_terms[4*t+3 : 4*t] = plan_term[t];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    wire lane_clk;

    orx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy_reg),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    wire [80*LANES-1:0] lane_fold;
    wire [LANES-1:0]    lane_saturated;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lanes
            orx_gram_lane #(
                .SLOTS (SLOTS)
            ) u_lane (
                .clk          (lane_clk),
                .phi          (st_phi),
                .eps          (st_eps),
                .slot_a       (lane_select[l][2:0]),
                .slot_b       (lane_select[l][5:3]),
                .use_error    (lane_select[l][6]),
                .active       (lane_select[l][7]),
                .stream_first (st_first),
                .acc_valid    (acc_valid),
                .acc_last     (acc_last),
                .fold         (lane_fold[80*l+79 : 80*l]),
                .saturated    (lane_saturated[l])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fold requests
    // ------------------------------------------------------------------------
    // Reads go out every second cycle and each write follows its read by 5
    // cycles, so reads and writes fall on cycles of opposite parity and never
    // meet on the port. Entries are folded in ascending order.
    reg       issue_active;
    reg       issue_gap;
    reg [2:0] issue_lane;
    reg [7:0] read_entry;
    reg [7:0] write_entry;
    reg [2:0] fold_lane;
    integer   read_stage;

    wire issue_read;

    assign issue_read = issue_active & ~issue_gap;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_gap    <= 1'b0;
            issue_lane   <= 3'd0;
            read_entry   <= 8'd0;
            write_entry  <= 8'd0;
            fold_lane    <= 3'd0;
            request_ce   <= 1'b0;
            request_we   <= 1'b0;
            request_addr <= 8'd0;
            for (read_stage = 1; read_stage <= READ_STAGES; read_stage = read_stage + 1)
                token[read_stage] <= 1'b0;
        end else begin
            token[1] <= request_ce & ~request_we;
            for (read_stage = 2; read_stage <= READ_STAGES; read_stage = read_stage + 1)
                token[read_stage] <= token[read_stage-1];

            // issue
            if (start || abort || aborting) begin
                issue_active <= 1'b0;
            end else if (pass_end) begin
                issue_active <= 1'b1;
                issue_gap    <= 1'b0;
                issue_lane   <= 3'd0;
                fold_lane    <= 3'd0;
            end else if (issue_active) begin
                issue_gap <= ~issue_gap;
                if (issue_read) begin
                    issue_lane <= issue_lane + 3'd1;
                    if ((issue_lane == LAST_LANE[2:0]) || (read_entry == LAST_ENTRY[7:0]))
                        issue_active <= 1'b0;
                end
            end

            if (start) begin
                read_entry  <= 8'd0;
                write_entry <= 8'd0;
            end

            // request registers
            if (token[READ_STAGES]) begin
                request_ce   <= 1'b1;
                request_we   <= 1'b1;
                request_addr <= write_entry;
                write_entry  <= write_entry + 8'd1;
            end else if (issue_read && !abort && !aborting) begin
                request_ce   <= 1'b1;
                request_we   <= 1'b0;
                request_addr <= read_entry;
                read_entry   <= read_entry + 8'd1;
            end else begin
                request_ce   <= 1'b0;
                request_we   <= 1'b0;
            end

            // lane of the read data
            if (token[3])
                fold_lane <= fold_lane + 3'd1;
        end
    end

    assign sm_ce   = request_ce;
    assign sm_we   = request_we;
    assign sm_addr = request_addr;

    // ------------------------------------------------------------------------
    // Fold datapath
    // ------------------------------------------------------------------------
    // Stage 0, the cycle before the read data: the lane's entry is chosen
    // into a register. fold_lane already holds the lane of the coming read
    // data then, and the fold register holds the entry from the cycle after
    // the pass end on.
    // Stage 1, with the read data: S + a and S >>> k side by side, so that
    // the shift by the forgetting factor never meets a carry chain. k = 0
    // turns forgetting off, so the decay is then zero and not S.
    // Stage 2: (S + a) - (S >>> k), saturated to 64 bits; the result is the
    // write data of the request that follows.
    reg [79:0] lane_entry_next;
    reg [79:0] lane_entry;
    integer    entry_lane;

    always @(*) begin
        lane_entry_next = 80'd0;
        for (entry_lane = 0; entry_lane < LANES; entry_lane = entry_lane + 1) begin
            if (fold_lane == entry_lane[2:0])
                lane_entry_next = lane_fold[80*entry_lane +: 80];
        end
    end

    always @(posedge lane_clk) begin
        lane_entry <= lane_entry_next;
    end

    wire signed [63:0] old_i;
    wire signed [63:0] old_q;

    assign old_i = sm_rdata[63:0];
    assign old_q = sm_rdata[127:64];

    reg [64:0]  raised_i;
    reg [64:0]  raised_q;
    reg [63:0]  decay_i;
    reg [63:0]  decay_q;
    reg [127:0] write_data;
    reg         fold_saturated;

    always @(posedge lane_clk) begin
        raised_i <= {old_i[63], old_i} + {{25{lane_entry[39]}}, lane_entry[39:0]};
        raised_q <= {old_q[63], old_q} + {{25{lane_entry[79]}}, lane_entry[79:40]};
        if (forget_off) begin
            decay_i <= 64'd0;
            decay_q <= 64'd0;
        end else begin
            decay_i <= old_i >>> forget_k;
            decay_q <= old_q >>> forget_k;
        end
    end

    // The exact result lies within 65 bits, so 65-bit arithmetic is exact.
    wire [64:0] new_i;
    wire [64:0] new_q;
    wire        new_i_overflow;
    wire        new_q_overflow;

    assign new_i = raised_i - {decay_i[63], decay_i};
    assign new_q = raised_q - {decay_q[63], decay_q};

    assign new_i_overflow = new_i[64] ^ new_i[63];
    assign new_q_overflow = new_q[64] ^ new_q[63];

    always @(posedge lane_clk) begin
        if (new_i_overflow)
            write_data[63:0] <= {new_i[64], {63{~new_i[64]}}};
        else
            write_data[63:0] <= new_i[63:0];
        if (new_q_overflow)
            write_data[127:64] <= {new_q[64], {63{~new_q[64]}}};
        else
            write_data[127:64] <= new_q[63:0];
    end

    assign sm_wdata = write_data;

    // ------------------------------------------------------------------------
    // Saturation pulse
    // ------------------------------------------------------------------------
    // The lane flags have no reset, so they count only two cycles after an
    // accumulate of a valid sample.
    reg [1:0] lane_flags_due;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_flags_due <= 2'd0;
            fold_saturated <= 1'b0;
        end else begin
            lane_flags_due[0] <= acc_valid & ~abort & ~aborting;
            lane_flags_due[1] <= lane_flags_due[0] & ~abort & ~aborting;
            fold_saturated    <= (lane_flags_due[1] & (|lane_saturated))
                                 | (token[READ_STAGES] & (new_i_overflow | new_q_overflow));
        end
    end

    assign sat = fold_saturated;

endmodule
