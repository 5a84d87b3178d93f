// ============================================================================
// orx_solver.v : Gauss-Seidel solve, correlation update, coefficient port
// ============================================================================

module orx_solver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // job handshake
    input  wire         start,
    input  wire         band,
    input  wire         abort,
    output reg          done,
    output reg          busy,

    // configuration
    input  wire [3:0]   cfg_sweeps,
    input  wire [15:0]  cfg_diag_floor,

    // sums macro of the band
    output wire         sm_ce,
    output wire         sm_we,
    output wire [7:0]   sm_addr,
    output wire [127:0] sm_wdata,
    input  wire [127:0] sm_rdata,

    // coefficient port
    input  wire         coef_ready,
    output reg          coef_valid,
    output reg  [31:0]  coef_data,
    output reg  [3:0]   coef_index,
    output reg          coef_band
);

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------
    localparam [3:0] PHASE_IDLE       = 4'd0;
    localparam [3:0] PHASE_INIT       = 4'd1;
    localparam [3:0] PHASE_DIAGONAL   = 4'd2;
    localparam [3:0] PHASE_SCALE      = 4'd3;
    localparam [3:0] PHASE_SWEEP      = 4'd4;
    localparam [3:0] PHASE_UPDATE     = 4'd5;
    localparam [3:0] PHASE_TRANSFER   = 4'd6;
    localparam [3:0] PHASE_DRAIN      = 4'd7;
    localparam [3:0] PHASE_DONE       = 4'd8;

    // A sweep row is 17 read slots: the diagonal of row i + 3 for its
    // reciprocal, 15 matrix entries, then r_i. An update row is 18 slots:
    // 16 matrix entries, r_i, and the write of r_(i-1).
    localparam [4:0] SWEEP_SLOT_LAST  = 5'd16;
    localparam [4:0] UPDATE_SLOT_LAST = 5'd17;
    localparam [7:0] CORRELATION_BASE = 8'd136;

    // read tag fields
    localparam TAG_DIAGONAL   = 0;
    localparam TAG_DIVIDE     = 1;
    localparam TAG_MATRIX     = 2;
    localparam TAG_SCALED_R   = 3;
    localparam TAG_RAW_R      = 4;
    localparam TAG_UPDATE     = 5;
    localparam TAG_FIRST      = 6;
    localparam TAG_LAST       = 7;
    localparam TAG_CONJUGATE  = 8;
    localparam TAG_COLUMN     = 9;
    localparam TAG_ROW        = 13;
    localparam TAG_WIDTH      = 17;

    // ------------------------------------------------------------------------
    // Control on the free-running clock
    // ------------------------------------------------------------------------
    reg  [3:0]  phase;
    reg  [3:0]  phase_next;
    reg         clock_enable;
    reg         band_latched;
    reg  [3:0]  sweeps_latched;
    reg  [15:0] floor_latched;
    reg  [4:0]  transfer_next;
    reg         transfer_wait;

    wire diagonal_done;
    wire scale_done;
    wire sweep_done;
    wire update_done;

    wire transfer_accept = coef_valid & coef_ready;
    wire transfer_last   = transfer_accept & transfer_next[4];
    wire transfer_load   = (phase == PHASE_TRANSFER) & ~transfer_next[4] & ~transfer_wait &
                           (~coef_valid | coef_ready);

    always @(*) begin
        phase_next = phase;
        if (abort && (phase != PHASE_IDLE) && (phase != PHASE_DRAIN)) begin
            // a coefficient already on the port stays until it is taken
            if (coef_valid && !coef_ready) begin
                phase_next = PHASE_DRAIN;
            end else begin
                phase_next = PHASE_IDLE;
            end
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    // SWEEPS = 0 freezes adaptation: the solve ends at once,
                    // with no access to the sums and no increment.
                    if (start && (cfg_sweeps == 4'd0)) begin
                        phase_next = PHASE_DONE;
                    end else if (start) begin
                        phase_next = PHASE_INIT;
                    end
                end
                PHASE_INIT: begin
                    phase_next = PHASE_DIAGONAL;
                end
                PHASE_DIAGONAL: begin
                    if (diagonal_done) begin
                        phase_next = PHASE_SCALE;
                    end
                end
                PHASE_SCALE: begin
                    if (scale_done) begin
                        phase_next = PHASE_SWEEP;
                    end
                end
                PHASE_SWEEP: begin
                    if (sweep_done) begin
                        phase_next = PHASE_UPDATE;
                    end
                end
                PHASE_UPDATE: begin
                    if (update_done) begin
                        phase_next = PHASE_TRANSFER;
                    end
                end
                PHASE_TRANSFER: begin
                    if (transfer_last) begin
                        phase_next = PHASE_DONE;
                    end
                end
                PHASE_DRAIN: begin
                    if (coef_ready) begin
                        phase_next = PHASE_IDLE;
                    end
                end
                default: begin
                    phase_next = PHASE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            phase        <= PHASE_IDLE;
            busy         <= 1'b0;
            done         <= 1'b0;
            clock_enable <= 1'b0;
        end else begin
            phase        <= phase_next;
            busy         <= (phase_next != PHASE_IDLE);
            done         <= (phase_next == PHASE_DONE);
            clock_enable <= (phase_next != PHASE_IDLE) & (phase_next != PHASE_DRAIN);
        end
    end

    // configuration latched at start
    always @(posedge clk) begin
        if (start && (phase == PHASE_IDLE)) begin
            band_latched <= band;
            // SWEEPS = 0 never reaches a sweep (PHASE_IDLE ends the solve).
            if (cfg_sweeps > 4'd8) begin
                sweeps_latched <= 4'd8;
            end else begin
                sweeps_latched <= cfg_sweeps;
            end
            floor_latched <= (cfg_diag_floor == 16'd0) ? 16'd1 : cfg_diag_floor;
        end
    end

    wire init_phase       = (phase == PHASE_INIT);
    wire diagonal_phase   = (phase == PHASE_DIAGONAL);
    wire scale_phase      = (phase == PHASE_SCALE);
    wire sweep_phase      = (phase == PHASE_SWEEP);
    wire update_phase     = (phase == PHASE_UPDATE);
    wire memory_enable    = diagonal_phase | sweep_phase | update_phase;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    wire gated_clk;

    orx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Entry address
    // ------------------------------------------------------------------------
    // e(a, b) = 16a - a(a-1)/2 + (b - a) for a <= b, written as an offset
    // per row plus b.
    function [7:0] row_offset;
        input [3:0] row;
        begin
            case (row)
                4'd0:    row_offset = 8'd0;
                4'd1:    row_offset = 8'd15;
                4'd2:    row_offset = 8'd29;
                4'd3:    row_offset = 8'd42;
                4'd4:    row_offset = 8'd54;
                4'd5:    row_offset = 8'd65;
                4'd6:    row_offset = 8'd75;
                4'd7:    row_offset = 8'd84;
                4'd8:    row_offset = 8'd92;
                4'd9:    row_offset = 8'd99;
                4'd10:   row_offset = 8'd105;
                4'd11:   row_offset = 8'd110;
                4'd12:   row_offset = 8'd114;
                4'd13:   row_offset = 8'd117;
                4'd14:   row_offset = 8'd119;
                default: row_offset = 8'd120;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Request generator
    // ------------------------------------------------------------------------
    // The sweeps start with three rows that only read the diagonals of rows
    // 0 to 2, so that their reciprocals are ready when those rows end.
    localparam [4:0] PROLOGUE_ROW = 5'd13;

    reg  [4:0] gen_row;
    reg  [4:0] gen_slot;
    reg  [3:0] gen_column;
    reg  [3:0] sweeps_left;
    reg        prologue;
    reg  [4:0] diagonal_count;
    reg        update_finished;

    wire       column_below   = (gen_column < gen_row[3:0]);
    wire [3:0] entry_low      = column_below ? gen_column : gen_row[3:0];
    wire [3:0] entry_high     = column_below ? gen_row[3:0] : gen_column;
    wire [7:0] matrix_addr    = row_offset(entry_low) + {4'd0, entry_high};
    wire [3:0] diagonal_index = diagonal_phase ? diagonal_count[3:0] : (gen_row[3:0] + 4'd3);
    wire [7:0] diagonal_addr  = row_offset(diagonal_index) + {4'd0, diagonal_index};
    wire [7:0] r_addr         = CORRELATION_BASE + {4'd0, gen_row[3:0]};
    wire [7:0] r_write_addr   = CORRELATION_BASE + {3'd0, gen_row} - 8'd1;

    wire sweep_row_end  = (gen_slot == SWEEP_SLOT_LAST);
    wire update_row_end = (gen_slot == UPDATE_SLOT_LAST);
    wire sweep_last_row = (gen_row[3:0] == 4'd15);
    wire sweep_last     = sweep_phase & sweep_row_end & sweep_last_row & ~prologue &
                          (sweeps_left == 4'd1);
    wire update_last    = update_phase & update_row_end & gen_row[4];
    wire diagonal_issue = diagonal_phase & ~diagonal_count[4];

    assign sweep_done  = sweep_last;
    assign update_done = update_finished;

    always @(posedge gated_clk) begin
        if (init_phase) begin
            diagonal_count  <= 5'd0;
            update_finished <= 1'b0;
        end else begin
            if (diagonal_issue) begin
                diagonal_count <= diagonal_count + 5'd1;
            end
            update_finished <= update_last;
        end
    end

    // row, slot and column counters; in a sweep row the column runs from
    // row + 1 (slot 1) to row - 1 (slot 15)
    always @(posedge gated_clk) begin
        if (init_phase) begin
            sweeps_left <= sweeps_latched;
        end else if (scale_done) begin
            gen_row    <= PROLOGUE_ROW;
            gen_slot   <= 5'd0;
            gen_column <= PROLOGUE_ROW[3:0];
            prologue   <= 1'b1;
        end else if (sweep_phase) begin
            if (sweep_last) begin
                gen_row    <= 5'd0;
                gen_slot   <= 5'd0;
                gen_column <= 4'd0;
            end else if (sweep_row_end) begin
                gen_slot   <= 5'd0;
                gen_row    <= {1'b0, gen_row[3:0] + 4'd1};
                gen_column <= gen_row[3:0] + 4'd1;
                if (sweep_last_row) begin
                    prologue <= 1'b0;
                    if (!prologue) begin
                        sweeps_left <= sweeps_left - 4'd1;
                    end
                end
            end else begin
                gen_slot   <= gen_slot + 5'd1;
                gen_column <= gen_column + 4'd1;
            end
        end else if (update_phase) begin
            if (update_row_end) begin
                gen_slot   <= 5'd0;
                gen_row    <= gen_row + 5'd1;
                gen_column <= 4'd0;
            end else begin
                gen_slot   <= gen_slot + 5'd1;
                gen_column <= gen_column + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request registers
    // ------------------------------------------------------------------------
    reg                  request_ce;
    reg                  request_we;
    reg [7:0]            request_addr;
    reg [TAG_WIDTH-1:0]  request_tag;

    reg [TAG_WIDTH-1:0]  next_tag;
    reg                  next_ce;
    reg                  next_we;
    reg [7:0]            next_addr;

    always @(*) begin
        next_ce   = 1'b0;
        next_we   = 1'b0;
        next_addr = matrix_addr;
        next_tag  = {TAG_WIDTH{1'b0}};
        next_tag[TAG_COLUMN +: 4] = gen_column;
        next_tag[TAG_ROW +: 4]    = gen_row[3:0];
        next_tag[TAG_CONJUGATE]   = column_below;
        if (diagonal_phase) begin
            next_ce   = diagonal_issue;
            next_addr = diagonal_addr;
            next_tag[TAG_DIAGONAL] = diagonal_issue;
            next_tag[TAG_LAST]     = (diagonal_count == 5'd15);
        end else if (sweep_phase) begin
            if (gen_slot == 5'd0) begin
                next_ce   = 1'b1;
                next_addr = diagonal_addr;
                next_tag[TAG_DIVIDE] = 1'b1;
            end else if (sweep_row_end) begin
                next_ce   = ~prologue;
                next_addr = r_addr;
                next_tag[TAG_SCALED_R] = ~prologue;
            end else begin
                next_ce   = ~prologue;
                next_tag[TAG_MATRIX] = ~prologue;
                next_tag[TAG_FIRST]  = (gen_slot == 5'd1);
                next_tag[TAG_LAST]   = (gen_slot == 5'd15);
            end
        end else if (update_phase) begin
            next_tag[TAG_UPDATE] = 1'b1;
            if (update_row_end) begin
                next_ce   = (gen_row != 5'd0);
                next_we   = (gen_row != 5'd0);
                next_addr = r_write_addr;
            end else if (gen_slot == 5'd16) begin
                next_ce   = ~gen_row[4];
                next_addr = r_addr;
                next_tag[TAG_RAW_R] = ~gen_row[4];
            end else begin
                next_ce   = ~gen_row[4];
                next_tag[TAG_MATRIX] = ~gen_row[4];
                next_tag[TAG_FIRST]  = (gen_slot == 5'd0);
                next_tag[TAG_LAST]   = (gen_slot == 5'd15);
            end
        end
    end

    always @(posedge gated_clk) begin
        if (init_phase) begin
            request_ce  <= 1'b0;
            request_we  <= 1'b0;
            request_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            request_ce   <= next_ce;
            request_we   <= next_we;
            request_addr <= next_addr;
            request_tag  <= next_tag;
        end
    end

    reg [63:0] new_r_i;
    reg [63:0] new_r_q;

    assign sm_ce    = request_ce & memory_enable;
    assign sm_we    = request_we & memory_enable;
    assign sm_addr  = request_addr;
    assign sm_wdata = {new_r_q, new_r_i};

    // ------------------------------------------------------------------------
    // Read data pipeline: tag delay, read register, shift, saturation
    // ------------------------------------------------------------------------
    reg [TAG_WIDTH-1:0] tag_delay1;
    reg [TAG_WIDTH-1:0] tag_delay2;
    reg [TAG_WIDTH-1:0] tag_delay3;
    reg [TAG_WIDTH-1:0] read_tag;
    reg [TAG_WIDTH-1:0] shift_tag;
    reg [TAG_WIDTH-1:0] scaled_tag;

    always @(posedge gated_clk) begin
        if (init_phase) begin
            tag_delay1 <= {TAG_WIDTH{1'b0}};
            tag_delay2 <= {TAG_WIDTH{1'b0}};
            tag_delay3 <= {TAG_WIDTH{1'b0}};
            read_tag   <= {TAG_WIDTH{1'b0}};
            shift_tag  <= {TAG_WIDTH{1'b0}};
            scaled_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            tag_delay1 <= request_ce & ~request_we ? request_tag : {TAG_WIDTH{1'b0}};
            tag_delay2 <= tag_delay1;
            tag_delay3 <= tag_delay2;
            read_tag   <= tag_delay3;
            shift_tag  <= read_tag;
            scaled_tag <= shift_tag;
        end
    end

    reg [127:0] read_word;

    always @(posedge gated_clk) begin
        read_word <= sm_rdata;
    end

    // running maximum of the diagonal, negative values read as 0
    reg [62:0] diagonal_max;
    reg        diagonal_final;

    always @(posedge gated_clk) begin
        if (init_phase) begin
            diagonal_max   <= 63'd1;
            diagonal_final <= 1'b0;
        end else begin
            if (read_tag[TAG_DIAGONAL] && !read_word[63] && (read_word[62:0] > diagonal_max)) begin
                diagonal_max <= read_word[62:0];
            end
            diagonal_final <= read_tag[TAG_DIAGONAL] & read_tag[TAG_LAST];
        end
    end

    assign diagonal_done = diagonal_final;

    // scale: sh = max(0, msb(m) - 22)
    reg [5:0] max_msb;
    reg [5:0] shift_amount;
    reg       scale_step;

    integer bit_index;
    reg [5:0] msb_found;

    always @(*) begin
        msb_found = 6'd0;
        for (bit_index = 0; bit_index < 63; bit_index = bit_index + 1) begin
            if (diagonal_max[bit_index]) begin
                msb_found = bit_index[5:0];
            end
        end
    end

    wire [5:0] shift_next = (max_msb > 6'd22) ? (max_msb - 6'd22) : 6'd0;

    always @(posedge gated_clk) begin
        if (init_phase) begin
            scale_step <= 1'b0;
        end else if (scale_phase) begin
            scale_step <= 1'b1;
            if (!scale_step) begin
                max_msb <= msb_found;
            end else begin
                shift_amount <= shift_next;
            end
        end
    end

    assign scale_done = scale_phase & scale_step;

    // R' = sat_24(R >>> sh), per component. R >>> sh fits in 24 bits when
    // bits 63 .. 23 + sh of R all equal its sign, so a mask of those bits is
    // set once per solve and only 24 bits are shifted.
    reg [40:0] scale_mask;
    reg [23:0] window_i;
    reg [23:0] window_q;
    reg        overflow_i;
    reg        overflow_q;
    reg        sign_i;
    reg        sign_q;
    reg [23:0] scaled_i;
    reg [23:0] scaled_q;
    reg [23:0] scaled_i_iq;
    reg [23:0] scaled_q_qi;

    integer mask_index;

    always @(posedge gated_clk) begin
        if (scale_phase && scale_step) begin
            for (mask_index = 0; mask_index < 41; mask_index = mask_index + 1) begin
                scale_mask[mask_index] <= (mask_index[5:0] >= shift_next);
            end
        end
    end

    wire [63:0] read_i = read_word[63:0];
    wire [63:0] read_q = read_word[127:64];
    wire [63:0] down_i = read_i >> shift_amount;
    wire [63:0] down_q = read_q >> shift_amount;

    always @(posedge gated_clk) begin
        window_i   <= down_i[23:0];
        window_q   <= down_q[23:0];
        overflow_i <= |((read_i[63:23] ^ {41{read_i[63]}}) & scale_mask);
        overflow_q <= |((read_q[63:23] ^ {41{read_q[63]}}) & scale_mask);
        sign_i     <= read_i[63];
        sign_q     <= read_q[63];
        scaled_i   <= overflow_i ? (sign_i ? 24'h800000 : 24'h7fffff) : window_i;
        scaled_q   <= overflow_q ? (sign_q ? 24'h800000 : 24'h7fffff) : window_q;

        // copies for the iq and qi multipliers
        scaled_i_iq <= overflow_i ? (sign_i ? 24'h800000 : 24'h7fffff) : window_i;
        scaled_q_qi <= overflow_q ? (sign_q ? 24'h800000 : 24'h7fffff) : window_q;
    end

    // ------------------------------------------------------------------------
    // Increment store
    // ------------------------------------------------------------------------
    reg [23:0] increment_i [0:15];
    reg [23:0] increment_q [0:15];

    // ------------------------------------------------------------------------
    // Reciprocals: den_i = max(R'_ii, F), three dividers in turn
    // ------------------------------------------------------------------------
    // Row i reads the diagonal of row i + 3 in its first slot. A division
    // takes 41 cycles, more than two rows, so three dividers take the loads
    // in turn and the rows use their results in the same turn. The
    // reciprocal of row i is ready 29 cycles before row i uses it.
    wire [23:0] floor_extended = {8'd0, floor_latched};
    wire        scaled_above   = ~scaled_i[23] & (scaled_i > floor_extended);
    wire [23:0] divisor_next   = scaled_above ? scaled_i : floor_extended;
    wire [39:0] reciprocal_0;
    wire [39:0] reciprocal_1;
    wire [39:0] reciprocal_2;
    reg  [1:0]  load_turn;

    wire divide_load = scaled_tag[TAG_DIVIDE];

    always @(posedge gated_clk) begin
        if (scale_done) begin
            load_turn <= 2'd0;
        end else if (divide_load) begin
            load_turn <= (load_turn == 2'd2) ? 2'd0 : (load_turn + 2'd1);
        end
    end

    orx_divider u_divider_0 (
        .clk        (gated_clk),
        .clear      (init_phase),
        .load       (divide_load & (load_turn == 2'd0)),
        .divisor_in (divisor_next[22:0]),
        .reciprocal (reciprocal_0)
    );

    orx_divider u_divider_1 (
        .clk        (gated_clk),
        .clear      (init_phase),
        .load       (divide_load & (load_turn == 2'd1)),
        .divisor_in (divisor_next[22:0]),
        .reciprocal (reciprocal_1)
    );

    orx_divider u_divider_2 (
        .clk        (gated_clk),
        .clear      (init_phase),
        .load       (divide_load & (load_turn == 2'd2)),
        .divisor_in (divisor_next[22:0]),
        .reciprocal (reciprocal_2)
    );

    // ------------------------------------------------------------------------
    // Complex MAC: R'_ij * D_j
    // ------------------------------------------------------------------------
    // The iq and qi multipliers take copies of their operands, so that an
    // operand bit drives one multiplier.
    reg [23:0] operand_d_i;
    reg [23:0] operand_d_q;
    reg [23:0] operand_d_i_qi;
    reg [23:0] operand_d_q_iq;
    reg [23:0] r_hold_i;
    reg [23:0] r_hold_q;
    reg [63:0] r_raw_i;
    reg [63:0] r_raw_q;

    // The coefficient port reads the increments through the operand
    // register: from the last update cycle on it holds the next index to
    // send. It follows that index one cycle late, so the port loads at most
    // every other cycle, and coef_ready stays out of the select path.
    wire       transfer_select = (phase == PHASE_TRANSFER) | update_done;
    wire [3:0] operand_column  = transfer_select ? transfer_next[3:0] : shift_tag[TAG_COLUMN +: 4];

    always @(posedge gated_clk) begin
        operand_d_i    <= increment_i[operand_column];
        operand_d_q    <= increment_q[operand_column];
        operand_d_i_qi <= increment_i[operand_column];
        operand_d_q_iq <= increment_q[operand_column];
        if (scaled_tag[TAG_SCALED_R]) begin
            r_hold_i <= scaled_i;
            r_hold_q <= scaled_q;
        end
        if (read_tag[TAG_RAW_R]) begin
            r_raw_i <= read_word[63:0];
            r_raw_q <= read_word[127:64];
        end
    end

    wire [47:0] product_ii;
    wire [47:0] product_qq;
    wire [47:0] product_iq;
    wire [47:0] product_qi;

    orx_mult #(
        .A_WIDTH  (24),
        .B_WIDTH  (24),
        .A_SIGNED (1),
        .B_SIGNED (1)
    ) u_mult_ii (
        .clk (gated_clk),
        .a   (scaled_i),
        .b   (operand_d_i),
        .p   (product_ii)
    );

    orx_mult #(
        .A_WIDTH  (24),
        .B_WIDTH  (24),
        .A_SIGNED (1),
        .B_SIGNED (1)
    ) u_mult_qq (
        .clk (gated_clk),
        .a   (scaled_q),
        .b   (operand_d_q),
        .p   (product_qq)
    );

    orx_mult #(
        .A_WIDTH  (24),
        .B_WIDTH  (24),
        .A_SIGNED (1),
        .B_SIGNED (1)
    ) u_mult_iq (
        .clk (gated_clk),
        .a   (scaled_i_iq),
        .b   (operand_d_q_iq),
        .p   (product_iq)
    );

    orx_mult #(
        .A_WIDTH  (24),
        .B_WIDTH  (24),
        .A_SIGNED (1),
        .B_SIGNED (1)
    ) u_mult_qi (
        .clk (gated_clk),
        .a   (scaled_q_qi),
        .b   (operand_d_i_qi),
        .p   (product_qi)
    );

    // product tag: matrix, update, first, last, conjugate, row; the second
    // stage leaves out the conjugate flag, which goes to its copies
    reg [8:0] product_tag_0;
    reg [7:0] product_tag_1;
    reg [7:0] sum_tag;

    // the conjugate flag in two copies, one for each sum of 49 bits
    reg       conjugate_re;
    reg       conjugate_im;

    wire [8:0] scaled_mac_tag = {scaled_tag[TAG_ROW +: 4],
                                 scaled_tag[TAG_CONJUGATE],
                                 scaled_tag[TAG_LAST],
                                 scaled_tag[TAG_FIRST],
                                 scaled_tag[TAG_UPDATE],
                                 scaled_tag[TAG_MATRIX]};

    always @(posedge gated_clk) begin
        if (init_phase) begin
            product_tag_0 <= 9'd0;
            product_tag_1 <= 8'd0;
            sum_tag       <= 8'd0;
            conjugate_re  <= 1'b0;
            conjugate_im  <= 1'b0;
        end else begin
            product_tag_0 <= scaled_mac_tag;
            product_tag_1 <= {product_tag_0[8:5], product_tag_0[3:0]};
            sum_tag       <= product_tag_1;
            conjugate_re  <= product_tag_0[4];
            conjugate_im  <= product_tag_0[4];
        end
    end

    // R'_ij for j < i is the conjugate of e(j, i): the Q products change sign.
    reg signed [48:0] sum_re;
    reg signed [48:0] sum_im;

    always @(posedge gated_clk) begin
        if (conjugate_re) begin
            sum_re <= $signed(product_ii) + $signed(product_qq);
        end else begin
            sum_re <= $signed(product_ii) - $signed(product_qq);
        end
        if (conjugate_im) begin
            sum_im <= $signed(product_iq) - $signed(product_qi);
        end else begin
            sum_im <= $signed(product_iq) + $signed(product_qi);
        end
    end

    // 16 products of at most 2^47: 53 bits hold the row sum exactly.
    reg signed [52:0] row_sum_re;
    reg signed [52:0] row_sum_im;
    reg               row_done;
    reg               row_update;
    reg [3:0]         row_index;

    wire signed [52:0] row_base_re = sum_tag[2] ? 53'sd0 : row_sum_re;
    wire signed [52:0] row_base_im = sum_tag[2] ? 53'sd0 : row_sum_im;

    always @(posedge gated_clk) begin
        if (sum_tag[0]) begin
            row_sum_re <= row_base_re + sum_re;
            row_sum_im <= row_base_im + sum_im;
        end
    end

    always @(posedge gated_clk) begin
        if (init_phase) begin
            row_done <= 1'b0;
        end else begin
            row_done <= sum_tag[0] & sum_tag[3];
        end
        row_update <= sum_tag[1];
        row_index  <= sum_tag[7:4];
    end

    // ------------------------------------------------------------------------
    // Sweep: acc = sat_32(r' - (s >>> 16)); D = sat_24((acc * inv) >>> 24)
    // ------------------------------------------------------------------------
    wire signed [36:0] row_scaled_re = row_sum_re[52:16];
    wire signed [36:0] row_scaled_im = row_sum_im[52:16];
    wire signed [37:0] acc_wide_i    = $signed(r_hold_i) - row_scaled_re;
    wire signed [37:0] acc_wide_q    = $signed(r_hold_q) - row_scaled_im;

    // the rows take the reciprocals in the turn of the loads
    reg  [1:0] use_turn;

    wire divide_use = row_done & ~row_update;

    always @(posedge gated_clk) begin
        if (scale_done) begin
            use_turn <= 2'd0;
        end else if (divide_use) begin
            use_turn <= (use_turn == 2'd2) ? 2'd0 : (use_turn + 2'd1);
        end
    end

    wire [39:0] row_reciprocal_next = (use_turn == 2'd0) ? reciprocal_0 :
                                      (use_turn == 2'd1) ? reciprocal_1 :
                                                           reciprocal_2;

    function [31:0] saturate_38_to_32;
        input [37:0] value;
        begin
            if (value[37] && !(&value[36:31])) begin
                saturate_38_to_32 = 32'h80000000;
            end else if (!value[37] && (|value[36:31])) begin
                saturate_38_to_32 = 32'h7fffffff;
            end else begin
                saturate_38_to_32 = value[31:0];
            end
        end
    endfunction

    // One 32 x 20 multiplier takes four passes: I times the low 20 bits of
    // inv, I times its high 20 bits, then the same for Q. Each pair of
    // products is summed to the full product before the shift.
    reg [31:0] multiply_operand;
    reg [19:0] multiply_reciprocal;
    reg [31:0] acc_q_hold;
    reg [39:0] row_reciprocal;
    reg [3:0]  pass;
    reg [3:0]  increment_row;

    always @(posedge gated_clk) begin
        if (init_phase) begin
            pass <= 4'd0;
        end else begin
            pass <= {pass[2:0], row_done & ~row_update};
        end
        if (row_done && !row_update) begin
            multiply_operand    <= saturate_38_to_32(acc_wide_i);
            multiply_reciprocal <= row_reciprocal_next[19:0];
            acc_q_hold          <= saturate_38_to_32(acc_wide_q);
            row_reciprocal      <= row_reciprocal_next;
            increment_row       <= row_index;
        end else if (pass[0]) begin
            multiply_reciprocal <= row_reciprocal[39:20];
        end else if (pass[1]) begin
            multiply_operand    <= acc_q_hold;
            multiply_reciprocal <= row_reciprocal[19:0];
        end else if (pass[2]) begin
            multiply_reciprocal <= row_reciprocal[39:20];
        end
    end

    wire [51:0] pass_product;

    orx_mult #(
        .A_WIDTH  (32),
        .B_WIDTH  (20),
        .A_SIGNED (1),
        .B_SIGNED (0)
    ) u_mult_increment (
        .clk (gated_clk),
        .a   (multiply_operand),
        .b   (multiply_reciprocal),
        .p   (pass_product)
    );

    // Products leave the multiplier two cycles after their pass. The low
    // product's bits below 20 cannot reach bit 24 of the sum, so the sum is
    // formed from bit 20 up.
    wire [51:0] product_sum;

    reg [3:0]  product_pass_0;
    reg [3:0]  product_pass_1;
    reg [31:0] product_low;
    reg [47:0] full_product;
    reg        full_i;
    reg        full_q;

    assign product_sum = {{20{product_low[31]}}, product_low} + pass_product;

    always @(posedge gated_clk) begin
        if (init_phase) begin
            product_pass_0 <= 4'd0;
            product_pass_1 <= 4'd0;
            full_i         <= 1'b0;
            full_q         <= 1'b0;
        end else begin
            product_pass_0 <= pass;
            product_pass_1 <= product_pass_0;
            full_i         <= product_pass_1[1];
            full_q         <= product_pass_1[3];
        end
        if (product_pass_1[0] || product_pass_1[2]) begin
            product_low <= pass_product[51:20];
        end
        full_product <= product_sum[51:4];
    end

    // sat_24 of the product >>> 24
    wire [23:0] increment_next = (full_product[47] && !(&full_product[46:23])) ? 24'h800000 :
                                 (!full_product[47] && (|full_product[46:23])) ? 24'h7fffff :
                                 full_product[23:0];

    integer store_index;

    always @(posedge gated_clk) begin
        for (store_index = 0; store_index < 16; store_index = store_index + 1) begin
            if (init_phase) begin
                increment_i[store_index] <= 24'd0;
                increment_q[store_index] <= 24'd0;
            end else begin
                if (full_i && (increment_row == store_index[3:0])) begin
                    increment_i[store_index] <= increment_next;
                end
                if (full_q && (increment_row == store_index[3:0])) begin
                    increment_q[store_index] <= increment_next;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Correlation update: r = sat_64(r - (u << sh)), u = s >>> 16
    // ------------------------------------------------------------------------
    // u has 37 bits and sh is at most 40, so u << sh fits in 77 bits.
    reg  signed [76:0] update_shifted;
    reg  signed [36:0] update_q_hold;
    reg  signed [77:0] update_difference;
    reg         [2:0]  update_stage;
    reg  signed [63:0] update_r;

    // stage 0: Q shifted, I subtracted; stage 1: Q subtracted, I saturated;
    // stage 2: Q saturated. The r of each subtraction is chosen into
    // update_r one cycle ahead, so that the choice stays off the subtraction.
    wire signed [36:0] update_source = update_stage[0] ? update_q_hold : row_scaled_re;

    always @(posedge gated_clk) begin
        if (init_phase) begin
            update_stage <= 3'd0;
        end else begin
            update_stage <= {update_stage[1:0], row_done & row_update};
        end
        if (row_done && row_update) begin
            update_q_hold <= row_scaled_im;
        end
        update_shifted    <= {{40{update_source[36]}}, update_source} << shift_amount;
        update_r          <= update_stage[0] ? r_raw_q : r_raw_i;
        update_difference <= update_r - update_shifted;
    end

    function [63:0] saturate_78_to_64;
        input [77:0] value;
        begin
            if (value[77] && !(&value[76:63])) begin
                saturate_78_to_64 = {1'b1, 63'd0};
            end else if (!value[77] && (|value[76:63])) begin
                saturate_78_to_64 = {1'b0, {63{1'b1}}};
            end else begin
                saturate_78_to_64 = value[63:0];
            end
        end
    endfunction

    always @(posedge gated_clk) begin
        if (update_stage[1]) begin
            new_r_i <= saturate_78_to_64(update_difference);
        end
        if (update_stage[2]) begin
            new_r_q <= saturate_78_to_64(update_difference);
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient port, on the free-running clock
    // ------------------------------------------------------------------------
    // sat_16 of D >>> 4
    function [15:0] saturate_20_to_16;
        input [19:0] value;
        begin
            if (value[19] && !(&value[18:15])) begin
                saturate_20_to_16 = 16'h8000;
            end else if (!value[19] && (|value[18:15])) begin
                saturate_20_to_16 = 16'h7fff;
            end else begin
                saturate_20_to_16 = value[15:0];
            end
        end
    endfunction

    // coef_valid clears asynchronously so that it falls at once with the
    // reset, even with the core clock stopped, and no edge in reset is a
    // transfer.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_valid <= 1'b0;
        end else if (transfer_load && !abort) begin
            coef_valid <= 1'b1;
        end else if (transfer_accept) begin
            coef_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            coef_data     <= 32'd0;
            coef_index    <= 4'd0;
            coef_band     <= 1'b0;
            transfer_next <= 5'd0;
            transfer_wait <= 1'b0;
        end else begin
            transfer_wait <= transfer_load & ~abort;
            if (phase == PHASE_INIT) begin
                transfer_next <= 5'd0;
            end
            if (transfer_load && !abort) begin
                coef_data     <= {saturate_20_to_16(operand_d_q[23:4]), saturate_20_to_16(operand_d_i[23:4])};
                coef_index    <= transfer_next[3:0];
                coef_band     <= band_latched;
                transfer_next <= transfer_next + 5'd1;
            end
        end
    end

endmodule
