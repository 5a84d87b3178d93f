// ============================================================================
// orx_aligner.v : integer delay, fractional-delay FIR, gain, error write
// ============================================================================

module orx_aligner (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // job handshake
    input  wire        start,
    input  wire        band,
    input  wire        abort,
    output reg         done,
    output reg         busy,

    // configuration
    input  wire [3:0]  cfg_lag_win,
    input  wire [2:0]  cfg_frac_sel,
    input  wire [15:0] cfg_gain0_i,
    input  wire [15:0] cfg_gain0_q,
    input  wire [15:0] cfg_gain1_i,
    input  wire [15:0] cfg_gain1_q,

    // reference stream of the band, read only
    output wire        ref_ce,
    output wire [7:0]  ref_addr,
    input  wire [63:0] ref_rdata,

    // observation stream, read then overwritten with the error
    output wire        obs_ce,
    output wire        obs_we,
    output wire [7:0]  obs_addr,
    output wire [63:0] obs_wdata,
    input  wire [63:0] obs_rdata,

    // results per band
    output reg  [5:0]  delay0,
    output reg  [5:0]  delay1,
    output reg  [8:0]  lo0,
    output reg  [8:0]  hi0,
    output reg  [8:0]  lo1,
    output reg  [8:0]  hi1
);

    // ------------------------------------------------------------------------
    // Phases and pipeline offsets
    // ------------------------------------------------------------------------
    localparam [2:0] PHASE_IDLE      = 3'd0;
    localparam [2:0] PHASE_INIT      = 3'd1;
    localparam [2:0] PHASE_CORRELATE = 3'd2;
    localparam [2:0] PHASE_SETUP     = 3'd3;
    localparam [2:0] PHASE_FILTER    = 3'd4;
    localparam [2:0] PHASE_DONE      = 3'd5;

    // A lag slot is 130 cycles: 65 observation reads at most, one every
    // other cycle, with the reference reads on the other port.
    localparam [7:0] SLOT_LAST   = 8'd129;
    localparam [7:0] SAMPLE_LAST = 8'd127;

    // In the filter phase the error of output position o reaches the error
    // register at step o + 19 + |d| (o + 18 + |d| when the observation is
    // read downwards). The reference reads start 6 steps and the output
    // counter 2 steps ahead of that.
    localparam [9:0] REF_LEAD    = 10'd13;
    localparam [9:0] OUTPUT_LEAD = 10'd17;

    // ------------------------------------------------------------------------
    // Control on the free-running clock
    // ------------------------------------------------------------------------
    reg  [2:0]  phase;
    reg         band_latched;
    reg  [3:0]  window_latched;
    reg  [2:0]  frac_latched;
    reg  [15:0] gain_i_latched;
    reg  [15:0] gain_q_latched;

    wire        compare_last;
    wire        last_request;
    reg  signed [5:0] best_lag;
    reg  [8:0]  window_lo;
    reg  [8:0]  window_hi;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            busy  <= 1'b0;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            if (abort && (phase != PHASE_IDLE)) begin
                phase <= PHASE_IDLE;
                busy  <= 1'b0;
            end else begin
                case (phase)
                    PHASE_IDLE: begin
                        if (start) begin
                            phase <= PHASE_INIT;
                            busy  <= 1'b1;
                        end
                    end
                    PHASE_INIT: begin
                        phase <= PHASE_CORRELATE;
                    end
                    PHASE_CORRELATE: begin
                        if (compare_last) begin
                            phase <= PHASE_SETUP;
                        end
                    end
                    PHASE_SETUP: begin
                        phase <= PHASE_FILTER;
                    end
                    PHASE_FILTER: begin
                        if (last_request) begin
                            phase <= PHASE_DONE;
                            done  <= 1'b1;
                        end
                    end
                    default: begin
                        phase <= PHASE_IDLE;
                        busy  <= 1'b0;
                    end
                endcase
            end
        end
    end

    // configuration latched at start
    always @(posedge clk) begin
        if (start && (phase == PHASE_IDLE)) begin
            band_latched   <= band;
            window_latched <= cfg_lag_win;
            frac_latched   <= cfg_frac_sel;
            gain_i_latched <= band ? cfg_gain1_i : cfg_gain0_i;
            gain_q_latched <= band ? cfg_gain1_q : cfg_gain0_q;
        end
    end

    // results, updated with done
    always @(posedge clk) begin
        if (!rst_n) begin
            delay0 <= 6'd0;
            delay1 <= 6'd0;
            lo0    <= 9'd0;
            hi0    <= 9'd0;
            lo1    <= 9'd0;
            hi1    <= 9'd0;
        end else if ((phase == PHASE_FILTER) && last_request && !abort) begin
            if (band_latched) begin
                delay1 <= best_lag;
                lo1    <= window_lo;
                hi1    <= window_hi;
            end else begin
                delay0 <= best_lag;
                lo0    <= window_lo;
                hi0    <= window_hi;
            end
        end
    end

    wire init_phase     = (phase == PHASE_INIT);
    wire setup_phase    = (phase == PHASE_SETUP);
    wire filter_phase   = (phase == PHASE_FILTER);
    wire memory_enable  = (phase == PHASE_CORRELATE) | filter_phase;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    wire gated_clk;

    orx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Memory request registers
    // ------------------------------------------------------------------------
    reg        ref_request_ce;
    reg [7:0]  ref_request_addr;
    reg        obs_request_ce;
    reg        obs_request_we;
    reg [7:0]  obs_request_addr;
    reg [63:0] obs_request_wdata;

    assign ref_ce    = ref_request_ce & memory_enable;
    assign ref_addr  = ref_request_addr;
    assign obs_ce    = obs_request_ce & memory_enable;
    assign obs_we    = obs_request_we & memory_enable;
    assign obs_addr  = obs_request_addr;
    assign obs_wdata = obs_request_wdata;

    // ------------------------------------------------------------------------
    // Correlation request generator
    // ------------------------------------------------------------------------
    // Lag d reads x words 8..71 and the y words that hold samples
    // 16 + d .. 143 + d. For an odd d the y stream starts on a high half, so
    // the y reads move one cycle earlier and both samples of index k meet in
    // cycle k + 6 of the slot.
    reg              generate_active;
    reg [7:0]        slot_count;
    reg signed [5:0] lag;

    wire signed [5:0] window_signed = {2'b00, window_latched};
    wire [5:0]        lag_plus_base = lag + 6'sd16;
    wire [4:0]        obs_base      = lag_plus_base[5:1];
    wire              lag_odd       = lag[0];
    wire              slot_end      = (slot_count == SLOT_LAST);
    wire              lag_last      = (lag == window_signed);

    wire correlate_ref_read = generate_active & slot_count[0] &
                              (slot_count <= SAMPLE_LAST);
    wire correlate_obs_read = generate_active & (slot_count[0] != lag_odd) &
                              (slot_count <= (SAMPLE_LAST + {7'd0, lag_odd}));

    always @(posedge gated_clk) begin
        if (init_phase) begin
            generate_active <= 1'b1;
            slot_count      <= 8'd0;
            lag             <= -window_signed;
        end else if (generate_active) begin
            if (slot_end) begin
                slot_count <= 8'd0;
                lag        <= lag + 6'sd1;
                if (lag_last) begin
                    generate_active <= 1'b0;
                end
            end else begin
                slot_count <= slot_count + 8'd1;
            end
        end
    end

    // sample tags: valid, first, last, x half, y half
    wire [4:0] sample_tag = {generate_active & (slot_count <= SAMPLE_LAST),
                             slot_count == 8'd0,
                             slot_count == SAMPLE_LAST,
                             slot_count[0],
                             slot_count[0] ^ lag_odd};

    // Six stages bring a tag to the cycle in which its two words are held.
    // tag_select_cross copies the half selects for the cross operands.
    reg [4:0] tag_delay0;
    reg [4:0] tag_delay1;
    reg [4:0] tag_delay2;
    reg [4:0] tag_delay3;
    reg [4:0] tag_delay4;
    reg [4:0] tag_select;
    reg [1:0] tag_select_cross;

    always @(posedge gated_clk) begin
        if (init_phase) begin
            tag_delay0       <= 5'd0;
            tag_delay1       <= 5'd0;
            tag_delay2       <= 5'd0;
            tag_delay3       <= 5'd0;
            tag_delay4       <= 5'd0;
            tag_select       <= 5'd0;
            tag_select_cross <= 2'd0;
        end else begin
            tag_delay0       <= sample_tag;
            tag_delay1       <= tag_delay0;
            tag_delay2       <= tag_delay1;
            tag_delay3       <= tag_delay2;
            tag_delay4       <= tag_delay3;
            tag_select       <= tag_delay4;
            tag_select_cross <= tag_delay4[1:0];
        end
    end

    // ------------------------------------------------------------------------
    // Filter phase counters and request choice
    // ------------------------------------------------------------------------
    reg        filter_mode;
    reg [5:0]  gain_select;
    reg        descending;
    reg [9:0]  step_count;
    reg [9:0]  ref_start;
    reg [9:0]  output_start;
    reg        ref_started;
    reg [8:0]  ref_count;

    wire       filter_read  = ~step_count[9] & ~step_count[0];
    wire [7:0] filter_word  = descending ? ~step_count[8:1] : step_count[8:1];
    wire       ref_at_start = (step_count == ref_start);
    wire       filter_ref   = (ref_started | ref_at_start) &
                              (step_count[0] == ref_start[0]) & ~ref_count[8];

    always @(posedge gated_clk) begin
        if (setup_phase) begin
            step_count  <= 10'd0;
            ref_started <= 1'b0;
            ref_count   <= 9'd0;
        end else if (filter_mode) begin
            step_count <= step_count + 10'd1;
            if (ref_at_start) begin
                ref_started <= 1'b1;
            end
            if (filter_ref) begin
                ref_count <= ref_count + 9'd1;
            end
        end
    end

    // error pairs and write slots
    wire        pair_complete;
    wire [63:0] pair_data;
    wire [7:0]  pair_addr;
    wire        pair_last;
    reg         pending_valid;
    reg  [7:0]  pending_addr;
    reg         pending_last;
    reg         last_write;

    // Reads take the even step counts and writes the odd ones, so a pair
    // that completes on an even count waits one cycle. Its data goes to the
    // request register at once, where a read ignores it.
    wire        write_slot  = step_count[0] & (pair_complete | pending_valid);
    wire [7:0]  write_addr  = pending_valid ? pending_addr : pair_addr;
    wire        write_final = pending_valid ? pending_last : pair_last;

    always @(posedge gated_clk) begin
        if (setup_phase) begin
            pending_valid <= 1'b0;
        end else if (filter_mode) begin
            if (pair_complete && !step_count[0]) begin
                pending_valid <= 1'b1;
                pending_addr  <= pair_addr;
                pending_last  <= pair_last;
            end else if (write_slot) begin
                pending_valid <= 1'b0;
            end
        end
    end

    assign last_request = last_write;

    // request registers
    always @(posedge gated_clk) begin
        if (init_phase || setup_phase) begin
            ref_request_ce <= 1'b0;
            obs_request_ce <= 1'b0;
            obs_request_we <= 1'b0;
            last_write     <= 1'b0;
        end else if (filter_mode) begin
            ref_request_ce   <= filter_ref;
            ref_request_addr <= descending ? ~ref_count[7:0] : ref_count[7:0];
            obs_request_ce   <= filter_read | write_slot;
            obs_request_we   <= write_slot;
            obs_request_addr <= write_slot ? write_addr : filter_word;
            last_write       <= write_slot & write_final;
            if (pair_complete) begin
                obs_request_wdata <= pair_data;
            end
        end else begin
            ref_request_ce   <= correlate_ref_read;
            ref_request_addr <= 8'd8 + {1'b0, slot_count[7:1]};
            obs_request_ce   <= correlate_obs_read;
            obs_request_we   <= 1'b0;
            obs_request_addr <= {3'd0, obs_base} + {1'b0, slot_count[7:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Read data words
    // ------------------------------------------------------------------------
    reg  [2:0]  ref_load;
    reg  [2:0]  obs_load;
    reg  [63:0] x_word;
    reg  [63:0] y_word;
    reg         y_fresh;

    always @(posedge gated_clk) begin
        if (init_phase) begin
            ref_load <= 3'd0;
            obs_load <= 3'd0;
            y_fresh  <= 1'b0;
        end else begin
            ref_load <= {ref_load[1:0], ref_request_ce};
            obs_load <= {obs_load[1:0], obs_request_ce & ~obs_request_we};
            y_fresh  <= obs_load[2];
        end
    end

    always @(posedge gated_clk) begin
        if (ref_load[2]) begin
            x_word <= ref_rdata;
        end
        if (obs_load[2]) begin
            y_word <= obs_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // FIR sample shift register
    // ------------------------------------------------------------------------
    // Position 0 holds the newest sample. Upwards it is y[n + d + 4] (tap 7),
    // downwards y[n + d - 3] (tap 0).
    reg [31:0] sample_0;
    reg [31:0] sample_1;
    reg [31:0] sample_2;
    reg [31:0] sample_3;
    reg [31:0] sample_4;
    reg [31:0] sample_5;
    reg [31:0] sample_6;
    reg [31:0] sample_7;

    wire [31:0] sample_in = (y_fresh ^ descending) ? y_word[31:0] : y_word[63:32];

    always @(posedge gated_clk) begin
        if (filter_mode) begin
            sample_0 <= sample_in;
            sample_1 <= sample_0;
            sample_2 <= sample_1;
            sample_3 <= sample_2;
            sample_4 <= sample_3;
            sample_5 <= sample_4;
            sample_6 <= sample_5;
            sample_7 <= sample_6;
        end
    end

    // ------------------------------------------------------------------------
    // FIR taps
    // ------------------------------------------------------------------------
    // Tap magnitudes of the Lychee-ORX block specification, section 3.2. The
    // signs are fixed by position (t = 0, 2, 5, 7 negative), and reversing
    // the taps keeps that pattern.
    function [10:0] tap_magnitude;
        input [2:0] frac;
        input [2:0] tap;
        begin
            case ({frac, tap})
                6'o03: tap_magnitude = 11'd1024;
                6'o10: tap_magnitude = 11'd9;
                6'o11: tap_magnitude = 11'd32;
                6'o12: tap_magnitude = 11'd95;
                6'o13: tap_magnitude = 11'd997;
                6'o14: tap_magnitude = 11'd130;
                6'o15: tap_magnitude = 11'd42;
                6'o16: tap_magnitude = 11'd13;
                6'o17: tap_magnitude = 11'd2;
                6'o20: tap_magnitude = 11'd13;
                6'o21: tap_magnitude = 11'd51;
                6'o22: tap_magnitude = 11'd151;
                6'o23: tap_magnitude = 11'd914;
                6'o24: tap_magnitude = 11'd287;
                6'o25: tap_magnitude = 11'd88;
                6'o26: tap_magnitude = 11'd28;
                6'o27: tap_magnitude = 11'd4;
                6'o30: tap_magnitude = 11'd13;
                6'o31: tap_magnitude = 11'd58;
                6'o32: tap_magnitude = 11'd172;
                6'o33: tap_magnitude = 11'd789;
                6'o34: tap_magnitude = 11'd459;
                6'o35: tap_magnitude = 11'd132;
                6'o36: tap_magnitude = 11'd43;
                6'o37: tap_magnitude = 11'd8;
                6'o40: tap_magnitude = 11'd11;
                6'o41: tap_magnitude = 11'd54;
                6'o42: tap_magnitude = 11'd163;
                6'o43: tap_magnitude = 11'd632;
                6'o44: tap_magnitude = 11'd632;
                6'o45: tap_magnitude = 11'd163;
                6'o46: tap_magnitude = 11'd54;
                6'o47: tap_magnitude = 11'd11;
                6'o50: tap_magnitude = 11'd8;
                6'o51: tap_magnitude = 11'd43;
                6'o52: tap_magnitude = 11'd132;
                6'o53: tap_magnitude = 11'd459;
                6'o54: tap_magnitude = 11'd789;
                6'o55: tap_magnitude = 11'd172;
                6'o56: tap_magnitude = 11'd58;
                6'o57: tap_magnitude = 11'd13;
                6'o60: tap_magnitude = 11'd4;
                6'o61: tap_magnitude = 11'd28;
                6'o62: tap_magnitude = 11'd88;
                6'o63: tap_magnitude = 11'd287;
                6'o64: tap_magnitude = 11'd914;
                6'o65: tap_magnitude = 11'd151;
                6'o66: tap_magnitude = 11'd51;
                6'o67: tap_magnitude = 11'd13;
                6'o70: tap_magnitude = 11'd2;
                6'o71: tap_magnitude = 11'd13;
                6'o72: tap_magnitude = 11'd42;
                6'o73: tap_magnitude = 11'd130;
                6'o74: tap_magnitude = 11'd997;
                6'o75: tap_magnitude = 11'd95;
                6'o76: tap_magnitude = 11'd32;
                6'o77: tap_magnitude = 11'd9;
                default: tap_magnitude = 11'd0;
            endcase
        end
    endfunction

    // Upwards position p carries tap 7 - p, downwards tap p.
    wire       setup_descending = best_lag[5];
    wire [2:0] tap_flip         = setup_descending ? 3'd0 : 3'd7;

    wire [10:0] magnitude_0 = tap_magnitude(frac_latched, tap_flip ^ 3'd0);
    wire [10:0] magnitude_1 = tap_magnitude(frac_latched, tap_flip ^ 3'd1);
    wire [10:0] magnitude_2 = tap_magnitude(frac_latched, tap_flip ^ 3'd2);
    wire [10:0] magnitude_3 = tap_magnitude(frac_latched, tap_flip ^ 3'd3);
    wire [10:0] magnitude_4 = tap_magnitude(frac_latched, tap_flip ^ 3'd4);
    wire [10:0] magnitude_5 = tap_magnitude(frac_latched, tap_flip ^ 3'd5);
    wire [10:0] magnitude_6 = tap_magnitude(frac_latched, tap_flip ^ 3'd6);
    wire [10:0] magnitude_7 = tap_magnitude(frac_latched, tap_flip ^ 3'd7);

    // Each coefficient is held twice, for the I and the Q product, so that
    // a coefficient bit drives one multiplier.
    reg [3:0]  coef_0_i;
    reg [5:0]  coef_1_i;
    reg [7:0]  coef_2_i;
    reg [10:0] coef_3_i;
    reg [10:0] coef_4_i;
    reg [7:0]  coef_5_i;
    reg [5:0]  coef_6_i;
    reg [3:0]  coef_7_i;
    reg [3:0]  coef_0_q;
    reg [5:0]  coef_1_q;
    reg [7:0]  coef_2_q;
    reg [10:0] coef_3_q;
    reg [10:0] coef_4_q;
    reg [7:0]  coef_5_q;
    reg [5:0]  coef_6_q;
    reg [3:0]  coef_7_q;

    // ------------------------------------------------------------------------
    // Filter set-up from the delay found
    // ------------------------------------------------------------------------
    wire [4:0] setup_magnitude = setup_descending ? (5'd0 - best_lag[4:0]) : best_lag[4:0];
    wire [9:0] setup_offset    = {5'd0, setup_magnitude} - {9'd0, setup_descending};

    // gain_select copies filter_mode for the operand and sum choices of the
    // shared multiplier, which would otherwise load one flag with 200 pins.
    always @(posedge gated_clk) begin
        if (init_phase) begin
            filter_mode <= 1'b0;
            gain_select <= 6'd0;
        end else if (setup_phase) begin
            filter_mode  <= 1'b1;
            gain_select  <= 6'h3f;
            descending   <= setup_descending;
            ref_start    <= REF_LEAD + setup_offset;
            output_start <= OUTPUT_LEAD + setup_offset;
            window_lo    <= (best_lag >= 6'sd3) ? 9'd0 : (9'd3 - {{3{best_lag[5]}}, best_lag});
            window_hi    <= (best_lag <= -6'sd4) ? 9'd511 : (9'd507 - {{3{best_lag[5]}}, best_lag});
            coef_0_i     <= magnitude_0[3:0];
            coef_1_i     <= magnitude_1[5:0];
            coef_2_i     <= magnitude_2[7:0];
            coef_3_i     <= magnitude_3;
            coef_4_i     <= magnitude_4;
            coef_5_i     <= magnitude_5[7:0];
            coef_6_i     <= magnitude_6[5:0];
            coef_7_i     <= magnitude_7[3:0];
            coef_0_q     <= magnitude_0[3:0];
            coef_1_q     <= magnitude_1[5:0];
            coef_2_q     <= magnitude_2[7:0];
            coef_3_q     <= magnitude_3;
            coef_4_q     <= magnitude_4;
            coef_5_q     <= magnitude_5[7:0];
            coef_6_q     <= magnitude_6[5:0];
            coef_7_q     <= magnitude_7[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // FIR products, sums, rounding
    // ------------------------------------------------------------------------
    // The coefficients have at most 11 bits, so each product closes in one
    // stage. Each half of the taps is then summed in one stage (four terms)
    // and the halves with the rounding constant in the next. The sum stays
    // below 32768 * 1674 in magnitude, so 28 bits hold it.
    reg signed [19:0] product_0_i;
    reg signed [19:0] product_0_q;
    reg signed [21:0] product_1_i;
    reg signed [21:0] product_1_q;
    reg signed [23:0] product_2_i;
    reg signed [23:0] product_2_q;
    reg signed [26:0] product_3_i;
    reg signed [26:0] product_3_q;
    reg signed [26:0] product_4_i;
    reg signed [26:0] product_4_q;
    reg signed [23:0] product_5_i;
    reg signed [23:0] product_5_q;
    reg signed [21:0] product_6_i;
    reg signed [21:0] product_6_q;
    reg signed [19:0] product_7_i;
    reg signed [19:0] product_7_q;

    always @(posedge gated_clk) begin
        product_0_i <= $signed(sample_0[15:0])  * $signed({1'b0, coef_0_i});
        product_0_q <= $signed(sample_0[31:16]) * $signed({1'b0, coef_0_q});
        product_1_i <= $signed(sample_1[15:0])  * $signed({1'b0, coef_1_i});
        product_1_q <= $signed(sample_1[31:16]) * $signed({1'b0, coef_1_q});
        product_2_i <= $signed(sample_2[15:0])  * $signed({1'b0, coef_2_i});
        product_2_q <= $signed(sample_2[31:16]) * $signed({1'b0, coef_2_q});
        product_3_i <= $signed(sample_3[15:0])  * $signed({1'b0, coef_3_i});
        product_3_q <= $signed(sample_3[31:16]) * $signed({1'b0, coef_3_q});
        product_4_i <= $signed(sample_4[15:0])  * $signed({1'b0, coef_4_i});
        product_4_q <= $signed(sample_4[31:16]) * $signed({1'b0, coef_4_q});
        product_5_i <= $signed(sample_5[15:0])  * $signed({1'b0, coef_5_i});
        product_5_q <= $signed(sample_5[31:16]) * $signed({1'b0, coef_5_q});
        product_6_i <= $signed(sample_6[15:0])  * $signed({1'b0, coef_6_i});
        product_6_q <= $signed(sample_6[31:16]) * $signed({1'b0, coef_6_q});
        product_7_i <= $signed(sample_7[15:0])  * $signed({1'b0, coef_7_i});
        product_7_q <= $signed(sample_7[31:16]) * $signed({1'b0, coef_7_q});
    end

    reg signed [27:0] half_lower_i;
    reg signed [27:0] half_lower_q;
    reg signed [27:0] half_upper_i;
    reg signed [27:0] half_upper_q;
    reg        [17:0] fir_sum_i;
    reg        [17:0] fir_sum_q;
    wire signed [27:0] fir_total_i = half_lower_i + half_upper_i + 28'sd512;
    wire signed [27:0] fir_total_q = half_lower_q + half_upper_q + 28'sd512;

    always @(posedge gated_clk) begin
        half_lower_i <= product_1_i - product_0_i + product_3_i - product_2_i;
        half_lower_q <= product_1_q - product_0_q + product_3_q - product_2_q;
        half_upper_i <= product_4_i - product_5_i + product_6_i - product_7_i;
        half_upper_q <= product_4_q - product_5_q + product_6_q - product_7_q;
        fir_sum_i    <= fir_total_i[27:10];
        fir_sum_q    <= fir_total_q[27:10];
    end

    // sat_16 of an 18-bit value
    function [15:0] saturate_18;
        input [17:0] value;
        begin
            if (value[17] && !(&value[16:15])) begin
                saturate_18 = 16'h8000;
            end else if (!value[17] && (|value[16:15])) begin
                saturate_18 = 16'h7fff;
            end else begin
                saturate_18 = value[15:0];
            end
        end
    endfunction

    wire [15:0] fir_out_i = saturate_18(fir_sum_i);
    wire [15:0] fir_out_q = saturate_18(fir_sum_q);

    // ------------------------------------------------------------------------
    // Shared complex multiplier: correlation, then gain
    // ------------------------------------------------------------------------
    // a * b as four real products. The correlation takes conj(x) * y and the
    // gain g * z, which differ only in the signs of the two sums. The
    // operands are held twice, for the products ii and qq and for the cross
    // products iq and qi, so that an operand bit drives one multiplier.
    reg [31:0] operand_a;
    reg [31:0] operand_b;
    reg [31:0] operand_a_cross;
    reg [31:0] operand_b_cross;
    reg [2:0]  operand_tag;

    wire [31:0] gain_word = {gain_q_latched, gain_i_latched};
    wire [31:0] fir_word  = {fir_out_q, fir_out_i};

    always @(posedge gated_clk) begin
        operand_a       <= gain_select[0] ? gain_word :
                           tag_select[1] ? x_word[63:32] : x_word[31:0];
        operand_b       <= gain_select[1] ? fir_word :
                           tag_select[0] ? y_word[63:32] : y_word[31:0];
        operand_a_cross <= gain_select[2] ? gain_word :
                           tag_select_cross[1] ? x_word[63:32] : x_word[31:0];
        operand_b_cross <= gain_select[3] ? fir_word :
                           tag_select_cross[0] ? y_word[63:32] : y_word[31:0];
    end

    always @(posedge gated_clk) begin
        if (init_phase || filter_mode) begin
            operand_tag <= 3'd0;
        end else begin
            operand_tag <= tag_select[4:2];
        end
    end

    wire [31:0] product_ii;
    wire [31:0] product_qq;
    wire [31:0] product_iq;
    wire [31:0] product_qi;

    orx_mult #(
        .A_WIDTH  (16),
        .B_WIDTH  (16),
        .A_SIGNED (1),
        .B_SIGNED (1)
    ) u_mult_ii (
        .clk (gated_clk),
        .a   (operand_a[15:0]),
        .b   (operand_b[15:0]),
        .p   (product_ii)
    );

    orx_mult #(
        .A_WIDTH  (16),
        .B_WIDTH  (16),
        .A_SIGNED (1),
        .B_SIGNED (1)
    ) u_mult_qq (
        .clk (gated_clk),
        .a   (operand_a[31:16]),
        .b   (operand_b[31:16]),
        .p   (product_qq)
    );

    orx_mult #(
        .A_WIDTH  (16),
        .B_WIDTH  (16),
        .A_SIGNED (1),
        .B_SIGNED (1)
    ) u_mult_iq (
        .clk (gated_clk),
        .a   (operand_a_cross[15:0]),
        .b   (operand_b_cross[31:16]),
        .p   (product_iq)
    );

    orx_mult #(
        .A_WIDTH  (16),
        .B_WIDTH  (16),
        .A_SIGNED (1),
        .B_SIGNED (1)
    ) u_mult_qi (
        .clk (gated_clk),
        .a   (operand_a_cross[31:16]),
        .b   (operand_b_cross[15:0]),
        .p   (product_qi)
    );

    reg [2:0] product_tag_0;
    reg [2:0] product_tag_1;
    reg [2:0] sum_tag;

    always @(posedge gated_clk) begin
        if (init_phase) begin
            product_tag_0 <= 3'd0;
            product_tag_1 <= 3'd0;
            sum_tag       <= 3'd0;
        end else begin
            product_tag_0 <= operand_tag;
            product_tag_1 <= product_tag_0;
            sum_tag       <= product_tag_1;
        end
    end

    reg signed [32:0] sum_re;
    reg signed [32:0] sum_im;

    always @(posedge gated_clk) begin
        if (gain_select[4]) begin
            sum_re <= $signed(product_ii) - $signed(product_qq);
        end else begin
            sum_re <= $signed(product_ii) + $signed(product_qq);
        end
        if (gain_select[5]) begin
            sum_im <= $signed(product_iq) + $signed(product_qi);
        end else begin
            sum_im <= $signed(product_iq) - $signed(product_qi);
        end
    end

    // ------------------------------------------------------------------------
    // Correlation sums and peak search
    // ------------------------------------------------------------------------
    // 128 products of at most 2^31 each: 40 bits hold the sums exactly.
    reg signed [39:0] corr_re;
    reg signed [39:0] corr_im;
    reg               corr_valid;

    wire signed [39:0] corr_base_re = sum_tag[1] ? 40'sd0 : corr_re;
    wire signed [39:0] corr_base_im = sum_tag[1] ? 40'sd0 : corr_im;

    always @(posedge gated_clk) begin
        if (sum_tag[2]) begin
            corr_re <= corr_base_re + sum_re;
            corr_im <= corr_base_im + sum_im;
        end
    end

    always @(posedge gated_clk) begin
        if (init_phase) begin
            corr_valid <= 1'b0;
        end else begin
            corr_valid <= sum_tag[2] & sum_tag[0];
        end
    end

    // M(d) = (Re C >>> 16)^2 + (Im C >>> 16)^2. A lag result arrives every
    // 130 cycles, so the squares are formed by shift and add, one bit a
    // cycle: 24 steps for Re, then 24 for Im.
    localparam [5:0] SQUARE_SWITCH = 6'd23;
    localparam [5:0] SQUARE_LAST   = 6'd47;

    wire [23:0] top_re       = corr_re[39:16];
    wire [23:0] top_im       = corr_im[39:16];
    wire [23:0] magnitude_re = top_re[23] ? (24'd0 - top_re) : top_re;
    wire [23:0] magnitude_im = top_im[23] ? (24'd0 - top_im) : top_im;

    reg [23:0]       square_bits;
    reg [46:0]       square_addend;
    reg [23:0]       square_waiting;
    reg [47:0]       square_sum;
    reg [5:0]        square_step;
    reg              square_active;
    reg              metric_valid;
    reg [47:0]       best_metric;
    reg signed [5:0] compare_lag;

    always @(posedge gated_clk) begin
        if (init_phase) begin
            square_active <= 1'b0;
            metric_valid  <= 1'b0;
        end else if (corr_valid) begin
            square_active  <= 1'b1;
            metric_valid   <= 1'b0;
            square_step    <= 6'd0;
            square_bits    <= magnitude_re;
            square_addend  <= {23'd0, magnitude_re};
            square_waiting <= magnitude_im;
            square_sum     <= 48'd0;
        end else begin
            metric_valid <= square_active & (square_step == SQUARE_LAST);
            if (square_active) begin
                square_step <= square_step + 6'd1;
                if (square_bits[0]) begin
                    square_sum <= square_sum + {1'b0, square_addend};
                end
                if (square_step == SQUARE_SWITCH) begin
                    square_bits   <= square_waiting;
                    square_addend <= {23'd0, square_waiting};
                end else begin
                    square_bits   <= {1'b0, square_bits[23:1]};
                    square_addend <= {square_addend[45:0], 1'b0};
                end
                if (square_step == SQUARE_LAST) begin
                    square_active <= 1'b0;
                end
            end
        end
    end

    assign compare_last = metric_valid & (compare_lag == window_signed);

    // A lag replaces the best one only if its metric is strictly greater.
    always @(posedge gated_clk) begin
        if (init_phase) begin
            best_metric <= 48'd0;
            best_lag    <= -window_signed;
            compare_lag <= -window_signed;
        end else if (metric_valid) begin
            compare_lag <= compare_lag + 6'sd1;
            if (square_sum > best_metric) begin
                best_metric <= square_sum;
                best_lag    <= compare_lag;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gain correction and error
    // ------------------------------------------------------------------------
    reg        [15:0] gained_i;
    reg        [15:0] gained_q;

    wire signed [32:0] rounded_re = sum_re + 33'sd8192;
    wire signed [32:0] rounded_im = sum_im + 33'sd8192;

    // sat_16 of a 19-bit value
    function [15:0] saturate_19;
        input [18:0] value;
        begin
            if (value[18] && !(&value[17:15])) begin
                saturate_19 = 16'h8000;
            end else if (!value[18] && (|value[17:15])) begin
                saturate_19 = 16'h7fff;
            end else begin
                saturate_19 = value[15:0];
            end
        end
    endfunction

    always @(posedge gated_clk) begin
        gained_i <= saturate_19(rounded_re[32:14]);
        gained_q <= saturate_19(rounded_im[32:14]);
    end

    // error stage: output position o, in order of the writes
    reg        output_valid;
    reg [8:0]  output_pos;

    always @(posedge gated_clk) begin
        if (setup_phase) begin
            output_valid <= 1'b0;
        end else if (filter_mode) begin
            if (step_count == output_start) begin
                output_valid <= 1'b1;
                output_pos   <= 9'd0;
            end else begin
                output_pos <= output_pos + 9'd1;
                if (output_pos == 9'd511) begin
                    output_valid <= 1'b0;
                end
            end
        end
    end

    wire [8:0]  output_sample = descending ? ~output_pos : output_pos;
    wire        in_window     = (output_sample >= window_lo) & (output_sample <= window_hi);
    wire [31:0] x_sample      = (output_pos[0] ^ descending) ? x_word[63:32] : x_word[31:0];

    wire [16:0] error_wide_i = {gained_i[15], gained_i} - {x_sample[15], x_sample[15:0]};
    wire [16:0] error_wide_q = {gained_q[15], gained_q} - {x_sample[31], x_sample[31:16]};

    function [15:0] saturate_17;
        input [16:0] value;
        begin
            if (value[16] != value[15]) begin
                saturate_17 = value[16] ? 16'h8000 : 16'h7fff;
            end else begin
                saturate_17 = value[15:0];
            end
        end
    endfunction

    reg  [31:0] error_sample;
    reg         error_valid;
    reg         error_odd;
    reg  [7:0]  error_word;
    reg  [31:0] error_first;

    always @(posedge gated_clk) begin
        if (setup_phase) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= output_valid;
        end
    end

    always @(posedge gated_clk) begin
        error_sample <= in_window ? {saturate_17(error_wide_q), saturate_17(error_wide_i)} : 32'd0;
        error_odd    <= output_pos[0];
        error_word   <= output_pos[8:1];
        if (error_valid && !error_odd) begin
            error_first <= error_sample;
        end
    end

    // Upwards the first sample of a pair is the low one, downwards the high.
    assign pair_complete = error_valid & error_odd;
    assign pair_data     = descending ? {error_first, error_sample} : {error_sample, error_first};
    assign pair_addr     = descending ? ~error_word : error_word;
    assign pair_last     = (error_word == 8'd255);

endmodule
